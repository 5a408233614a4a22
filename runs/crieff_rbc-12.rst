crieff_rbc-12: the top of release 1.1
======================================

The top was built from RTL by ``make signoff`` in a clean clone of the
release commit 0b01e71, with an empty build folder, on the released floorplan
(the floorplan script sized the spine from the new netlist one site wider
than released, so the die is 739.098 x 147.42 um) and on the views and GDS of rbc_bank-12, four
threads. Two things changed against crieff_rbc-11: the spine's RTL (the merge's
aging of release 1.1) and the top's hold repairs, which now count every
partition output as changing as early as its budget allows (Top-level
implementation, section "Hold against the partition budgets").

=========================== =========== =========== =========== =========== ===========
Figure                      Placement   Clock tree  Global      Routed      Hold ECO
                                                    route
=========================== =========== =========== =========== =========== ===========
WNS, SS                     +67.3 ps    +0.7 ps     +10.3 ps    +12.5 ps    +12.5 ps
Hold, FF                    +30.8 ps    +3.2 ps     +7.1 ps     +20.5 ps    +20.5 ps
Hold against the budgets                +20.0 ps    +14.9 ps    +31.2 ps    +31.2 ps
Hold buffers inserted                   1,550       3,488       920
Cells                       57,818      60,705      64,223      65,147      65,201
Cell area                   10,331 um2  10,720 um2  11,057 um2  11,108 um2  11,112 um2
=========================== =========== =========== =========== =========== ===========

The repairs against the budgets cost about 1,400 cells over crieff_rbc-11
(63,795 cells). The global routes exceed the adjusted capacity on 2,771 gcell
edges by 2,846 tracks, none over the real one, and detailed routing ended with
no violation. The ECO stage placed 60 cells and routed 117 nets again.

Sign-off
--------

The top's whole run (eight jobs, ``--record``) started once the partition's
run had written its report, and gave::

  PASS  slack        36 of 36 items passed, 1235 s
  PASS  power        3 of 3 items passed, 2116 s
  PASS  ir           2 of 2 items passed, 2586 s
  PASS  sdc          20 of 20 items passed, 4505 s
  PASS  drc          3 of 3 items passed, 4937 s
          note: the deck ran on 222 of the die's 1110 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 5098 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS crieff_rbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The read goal, open in release 1.0 at 999, reads 1000 on the sign-off seed.

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     +16.3   +43.6
func   TT     +145.0  +30.3
func   FF     +204.3  +19.6
shift  SS     +1500.3 +43.6
shift  TT     +1643.7 +30.3
shift  FF     +1718.8 +19.6
====== ====== ======= =======

The worst setup path runs from ``read_response_ready`` into the merge's owed
count (``u_response_merge.owed[14]``), and the worst hold path is a scan
shift path in ``u_read_issue``. Drop from the bumps: VDD 1.69% (11.8 mV),
VSS 1.78% (12.5 mV), within the top's 2%. Power 274.1 mW on the workload at
TT, each partition counted with the 60.47 mW of rbc_bank-12. Synthesized
cells 49,214 (16,757 registers), routed 65,201. Mutants 26 of 30 and 16 of 20
in control, lines 99.8% and branches 99.6%. DRC found no violation on its
windows and counted 231,668 markers of the rules that stock blocks break.

The project's flat check on rbc_bank-12 and crieff_rbc-12 met setup and hold
in both modes at SS and FF (func SS +21.3 / +35.1 ps, FF +261.2 / +14.0 ps)
and listed no partition port path outside the written budgets, where
crieff_rbc-11 listed 116.
