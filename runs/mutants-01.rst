mutants-01: tests for the survivors of release 1.1
==================================================

The mutants check of the release run at 0b01e71 left eight survivors at each
level: top mutants 2, 5, 10, 26, 94, 100, 108 and 110, and partition mutants
10, 19, 23, 26, 91, 94, 97 and 104. The design is unchanged. The tags bench
now runs, besides its two sign-off runs, the bench's review run and six
sequences of its own. A sequence replaces the bench's test, drives the ports
through the bench's own tasks and is judged by the bench's model and by bounds
that the specification states. Rule numbers below are those of the
specification's section Pipeline.

=================== =====================================================================
Sequence            What the specification requires
=================== =====================================================================
replacement         pseudo-LRU victims in banks 1 and 2 (specification, Line states and
                    replacement)
injections          every check bit as second bit in every bank, and data pairs and tag
                    pairs beyond the tag word stored from both write-queue entries, with
                    the corrected-error counter at 0 (interface, Error injection)
stale_updates       nothing of an update cut short by a reset acts after it, for each of
                    the eight release entries (specification, Spine, Release engine)
read_stream         under a stream of hits on one set, an allocation passes the reads
                    (rule 2), an eviction holds the younger reads back (rule 6) and its
                    victim reaches the writeback port within 120 cycles, where rule 10
                    bounds the granted line's wait for the return lane to 9
withheld_credits    with every writeback credit held, a release passes an older evicting
                    write and frees a way for it, and a replay needs no writeback buffer
                    (rules 3, 4 and 6)
release_stream      younger releases that reach the pipeline by false partial-tag matches
                    wait for an older replay of their set (rule 6)
=================== =====================================================================

Each survivor was applied by hand to a copy of the RTL under the build folder.
Where the draw names one bank, the copy renames the modules on that
instance's path, so that only that bank carries it. Where the change sits in
one iteration of a loop (a bit number, an entry or a pipeline stage), the
iteration was read off the check's mutated netlist. The copies were run with::

  make check-sequences THREADS=1 SEQUENCE_NAME=T2 SEQUENCE_FILES=build/mut/T2/files.f \
      SEQUENCE_RUNS=sequence=injections
  make check-sequences THREADS=1 SEQUENCE_NAME=T110e7 SEQUENCE_FILES=build/mut/T110e7/files.f \
      SEQUENCE_RUNS=sequence=stale_updates SEQUENCE_START=random
  make check-sequences THREADS=1
  make check-sequences THREADS=1 SEQUENCE_NAME=rtl_random SEQUENCE_START=random

The last two, on the RTL, passed all nine runs from an unknown and from a
random two-state start, and so did four more random starts
(``SEQUENCE_SEED`` 1, 2, 4 and 5). Mutant 110 needs the random start: from an unknown
one its release entry's fields are unknown and the run hangs for that reason
alone.

Results
-------

"By hand" is the make run on the copy, which fails the named run while the
RTL passes it. "Check" is the level's mutants check, with the run that caught
it: ``signoff run signoff/crieff_rbc.toml --only mutants -j 5`` (folder
``so-crieff_rbc`` in the build folder, at 19096ab) and
``signoff run signoff/rbc_bank.toml --only mutants -j 4`` (folder
``so-rbc_bank``, at 8fafb99).

======== ==================================================== ================ ========== ================
Mutant   Change                                               Test             By hand    Check
======== ==================================================== ================ ========== ================
top 2    bank 1, check bit 35 as second bit never inverted    injections       caught     injections
top 5    bank 1, a granted writeback's wait never counts      read_stream      caught     read_stream
top 10   bank 2, read-queue entry 0 reloaded at tail 2        none             not caught survived
top 26   bank 1, pseudo-LRU victim way 1 never chosen         replacement      caught     replacement
top 94   return merge, bank 3 overdue after 8 cycles          none             not caught survived
top 100  bank 0, release command keeps the last read's tag    none             not caught survived
top 108  bank 2, a replay waits like an eviction              withheld_credits caught     withheld_credits
top 110  release entry 7, bank 2, eligible while free         stale_updates    caught     stale_updates
part 10  read-queue heads 2 and 3 take entries 0 and 1's ages read_stream      caught     read_stream
part 19  entry 1, data bit 313, tag target read as data       injections       caught     injections
part 23  entry 0, data bit 250, target of entry 1             injections       caught     injections
part 26  release held while the head evicts, not while it     withheld_credits caught     release_stream
         allocates                                            release_stream
part 91  release-queue address compare inverted, one entry    review run       caught     review run
part 94  write entry's valid inverted for the release hold    release_stream   caught     release_stream
part 97  release hold never raised                            release_stream   caught     release_stream
part 104 K stage, a read or release of the set counts as busy none             not caught survived
======== ==================================================== ================ ========== ================

Top mutant 110 was run for each of the eight entries with bank 2, and entry 7
with the other three banks; all twelve copies fail. Partition mutant 91 was
run for each of the four release-queue entries, and partition mutant 104 for
each pipeline stage: stages T and S fail the read stream, and stage K, which
the check drew, passes every run.

Both checks passed and agree with the runs by hand.

========= ============ ======== ================ ============ =====
Level     All, release All, now Control, release Control, now Time
========= ============ ======== ================ ============ =====
top       26 of 30     29 of 30 16 of 20         18 of 20     874 s
partition 26 of 30     30 of 30 16 of 20         19 of 20     526 s
========= ============ ======== ================ ============ =====

At the partition one mutant was set aside and one proved equivalent in
control, and at the top one was proved equivalent in control. Both checks
note that the design's own bench alone reaches 86.7% and 80.0% (top) and
83.3% and 80.0% (partition). Only that bench counts at a release, so the
release figures are unchanged.

What stays unkilled
-------------------

Top mutant 100 leaves the last read's tag in bank 0's command register while
a release is launched. The bank pushes that tag into its read queue only for
a read, and a release takes the queue's bypass path with its head invalid, so
the tag is never used. It is equivalent at the ports. Its proof did not
finish on the whole top.

Top mutant 10 overwrites the age vector of an older read in entry 0 with that
of a younger read, which holds every write-queue entry that the older one
held. The older read can only wait longer, behind a younger write of its set
that is next to issue, and reads that write's data, which the youngest-match
rule (rule 5) already allows. Top mutant 94 makes bank 3's responses overdue
after 8 cycles instead of 16. The port bounds of the return merge
(specification, Spine, Read-return merge) still hold for every bank. Partition mutant 104 delays an
allocation by one cycle for each release of its set in stage K, since a read
there already blocks it (rule 8). These three change only when things happen,
within every bound that the specification states. A test would need a
cycle-exact reference of the bank's issue order and of the return path,
which neither the specification nor the bench's model gives.

Not run: the review's assertion wrapper on the new sequences, and the
gate-level and coverage checks with the tags bench's new runs.

After the merge
---------------

At 848be7d, with the release's hand-off and outline changes merged in, the
landing checks' sign-off commands were run at each level
(``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants
-j 4``, side by side and beside the release run's sign-off of the top). Both
passed: the partition in 910 s (767 s at 0b01e71), with 30 of 30 and 19 of 20
mutants caught, and the top in 1,264 s (1,365 s), with 29 of 30 and 18 of 20.
The top's bench check counts 15 items, the partition's 14. With the new runs
branch coverage rose from 99.1% to 99.6% in the partition and from 99.6% to
99.8% at the top, and line coverage stayed at 99.7% and 99.8%. The checks note
that at a release only the design's own bench counts, which reaches 99.7% and
99.1% in the partition and 99.8% and 99.6% at the top, as before.
