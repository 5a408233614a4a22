crieff_rbc-16: the top of the release run of 1.2
================================================

The top was built from RTL by ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of 1ae4c0e with an empty build folder, on the views and GDS of
rbc_bank-15, four threads. Against crieff_rbc-15 the spine's writeback
arbiter changed (design review, D2) and the partitions carry the issue
control of rbc_bank-15 (D1); the floorplan, pin plan, channels and flow are
those of release 1.1, and the die is 739.044 x 147.42 um as released. A build
of the same inputs in the working tree gave the same figures at every stage.

=========================== =========== =========== =========== =========== ===========
Figure                      Placement   Clock tree  Global      Routed      ECO
                                                    route
=========================== =========== =========== =========== =========== ===========
WNS, SS                     +57.4 ps    +7.7 ps     +31.0 ps    +41.6 ps    +26.8 ps
Hold, FF                    +32.4 ps    +9.7 ps     +13.4 ps    +20.6 ps    +20.6 ps
Hold against the budgets                +26.5 ps    +8.9 ps     +29.6 ps    +29.5 ps
Hold buffers inserted                   1,566       2,811       704
Cells                       58,155      60,966      63,965      64,673      64,761
Cell area                   10,350 um2  10,761 um2  11,050 um2  11,090 um2  11,097 um2
=========================== =========== =========== =========== =========== ===========

The global routes exceed the adjusted capacity on 915 gcell edges by 943
tracks, none over the real one, and detailed routing ended with no violation.
The ECO stage found partition inputs up to 31.0 ps past their budgets and
repaired them to +11.6 ps with estimated wires, placing 116 cells and routing
215 nets again; no hold end was left for its delay buffers.

Sign-off
--------

The top's whole run (eight jobs, ``--record``) started once the partition's
run had written its report, and gave::

  PASS  slack        36 of 36 items passed, 427 s
  PASS  ir           2 of 2 items passed, 1173 s
  PASS  sdc          20 of 20 items passed, 2005 s
  PASS  drc          3 of 3 items passed, 2183 s
          note: the deck ran on 222 of the die's 1110 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2332 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS crieff_rbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     +30.0   +43.9
func   TT     +156.0  +30.2
func   FF     +217.4  +19.9
shift  SS     +1463.6 +43.9
shift  TT     +1634.3 +30.2
shift  FF     +1724.4 +19.9
====== ====== ======= =======

The worst setup path runs from ``read_response_ready`` into the merge's age
count (``u_response_merge.age[18]``), and the worst hold path is a scan shift
path in ``u_read_issue``. Drop from the bumps: VDD 1.69%, VSS 1.78%
(12.5 mV), within the top's 2%. Power 274.3 mW on the workload at TT, each
partition counted with the 60.46 mW of rbc_bank-15. Synthesized cells 49,318
(16,757 registers), routed 64,761. Mutants 29 of 30 and 18 of 20 in control
(one proved equivalent) with the extra bench, 83.3% and 80.0% by the
design's own bench; ``partial_updates`` caught mutant 6 (run record
mutants-02). Lines 99.8% and branches 99.8%. DRC found no violation on its
windows and counted 233,924 markers of the rules that stock blocks break.

Own checks
----------

``make -k check-targets check-flat check-scan check-xprop check-workload``
ran after the sign-off runs. Utilization at the floorplan was 54.1%
(partition) and 54.1% (spine), channels 9.990 um, SLVT 17.2% (partition),
4.6% (top alone) and 12.9% (block), drop sums 2.36% (VDD) and 2.46% (VSS),
read-hit latency 12 cycles at each bank, cells 31,255, 64,761 and 189,781
(block), and all eight scan chains shifted at both levels. Four-state passed
on the RTL and the synthesized netlists. The flat check met setup and hold
in both modes at SS and FF with no partition port path outside the budgets::

  PASS flat func SS: setup 44.8 ps, TNS 0.0 ps, hold 32.6 ps, 0 port paths outside the budgets (extracted parasitics, propagated clocks)
  PASS flat func FF: setup 259.5 ps, TNS 0.0 ps, hold 13.8 ps, 0 port paths outside the budgets (extracted parasitics, propagated clocks)

The workload check failed on the rate goals::

  FAIL workload: 4 of 16 workload runs missed a goal: depth2 workload.seed3 (write_lines_per_kilocycle 994, read_lines_per_kilocycle 999); depth2 workload.seed4 (write_lines_per_kilocycle 993); depth4 workload.seed3 (write_lines_per_kilocycle 995, read_lines_per_kilocycle 999); depth4 workload.seed4 (write_lines_per_kilocycle 999)

Every workload run passed its own checks with 0 update stall cycles and a
read-hit latency of 12, and the eviction regime gave 163 lines per 1000
cycles at both depths. ``make signoff`` took 69 minutes 9 seconds and ended
with exit status 2, on this check alone.

Hand-off
--------

``make handoff`` in the same clone after ``make signoff`` took 7 minutes 45
seconds and ended with exit status 0: 39 check lines passed (GDS 5, LEF 12,
Liberty 9, netlists 3, SDC 10) and none failed. The timing models agree with
the routed top within 2 ps on every checked line at transitions of 0, 30 and
120 ps, for instance::

  PASS liberty crieff_rbc_slow.lib: 3672 of 3672 lines within 2 ps at a transition of 0 ps

``make integration-figures`` then wrote the integration notes' eight tables
from these views, for the die of 739.044 x 147.42 um.
