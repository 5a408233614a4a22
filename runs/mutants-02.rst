mutants-02: a test for the release engine's survivor on the RTL of 1.2
=====================================================================

In a build of the RTL of release 1.2 in the working tree (extra bench at
b890013), the top's mutants check left four survivors: 6 and 10 of all
mutants, and 94 and 100 in control (29 of 30 became 28 of 30). Mutants 10,
94 and 100 are those of release 1.1 (run record mutants-01). Mutant 6 is new
in the draw::

  survivor 6 (all): rtl/spine/rbc_release_engine.sv:139: '{1'b0, next_cursor[e][b][5:0], lane_offset[e][b]} < entry_count[e]' stuck at 1, in the logic of u_release_engine.more_here

With the compare stuck at 1, one update entry keeps launching invalidates in
one bank past the update's count, up to offset 255, and releases lines that
the host has not consumed. No run released part of a slot's lines, so
nothing saw it.

The sequence ``partial_updates`` (extra bench, 1ae4c0e) writes offsets 28 to
39 of eight slots, sends eight updates of 32 lines back to back so that all
eight update entries hold one at once, and reads every line, in two rounds.
The specification requires lines past an update's count to stay (interface,
section Release). Which entry and bank the check drew is not named, so the
stuck compare was applied by hand to a copy of the RTL for each of the 32
entry and bank pairs, and each copy ran the sequence in the simulator as
``make check-sequences SEQUENCE_RUNS=sequence=partial_updates`` runs it, with
the copy's file list in place of the RTL's. All 32 copies failed the sequence (the first at cycle 321: a read of offset
32 of slot 7200 missed while its line was held), and the RTL passes it at
write-queue depths 2 and 4 and from a random two-state start.

In the release run's mutants check (crieff_rbc-16) the sequence caught
mutant 6, and the top reached 29 of 30 and 18 of 20 in control, with
mutants 10, 94 and 100 surviving as in release 1.1. The partition's check
(rbc_bank-15) caught 30 of 30 and 19 of 20, mutant 104 surviving.
