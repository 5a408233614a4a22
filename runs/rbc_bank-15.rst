rbc_bank-15: the partition of the release run of 1.2
====================================================

The partition was built from RTL by ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of 1ae4c0e, the release commit of 1.2, with an empty build
folder, six threads. Against rbc_bank-14 the bank RTL changed: a write that
could issue but for reads on the data SRAM port holds further reads back
(design review, D1). The flow, budgets and outline are those of release 1.1.
A build of the same inputs in the working tree (before the extra bench gained
``partial_updates``, which the layout does not read) gave the same figures at
every stage and in sign-off.

=========================== =========== =========== =========== ===========
Figure                      Placement   Clock tree  Routed      ECO
=========================== =========== =========== =========== ===========
WNS, SS                     +47.7 ps    +8.2 ps     +6.6 ps     +20.9 ps
Hold, SS                    +35.3 ps    +30.4 ps    +19.6 ps    +32.9 ps
Hold, FF                    +4.2 ps     +7.4 ps     +5.7 ps     +14.1 ps
Cells                       26,743      28,747      30,336      31,255
Cell area                   5,069 um2   5,295 um2   5,442 um2   5,522 um2
SLVT                        9.0%        12.8%       17.4%       17.2%
=========================== =========== =========== =========== ===========

Synthesis gave 23,608 cells (7,906 registers), 879 fewer than rbc_bank-12
for a change of a few gates. Detailed routing ended with no violation. The
ECO stage's first round placed 1,228 cells and routed 2,317 nets again; its
second round found nothing to repair.

Sign-off
--------

The whole run (six jobs, beside the top's layout) ended::

  PASS  coverage     3 of 3 items passed, 802 s
  PASS  drc          3 of 3 items passed, 983 s
          note: the deck ran on 45 of the die's 225 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1015 s
  PASS  mutants      2 of 2 items passed, 1107 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     +34.9   +32.6
func   TT     +135.8  +22.4
func   FF     +185.1  +13.8
shift  SS     +4591.0 +32.6
shift  TT     +5033.0 +22.4
shift  FF     +5276.2 +13.8
====== ====== ======= =======

The worst setup path at every corner is the input ``spine_return_credit``
into the return lane's credit count, and the worst hold path a scan shift
path into ``u_return.return_address[8]``. Drop 0.66% (VDD) and 0.68% (VSS,
4.74 mV) from the top's via stacks. Power 60.46 mW on the workload at TT.
Mutants 30 of 30 caught (one set aside) and 19 of 20 in control (one proved
equivalent), with the extra bench; the design's own bench alone reaches
83.3% and 80.0%. The survivor in control is mutant 104 in the pipeline's
``set_busy``, whose stage K copy passes every run (run record mutants-01).
Lines 99.7% and branches 99.6% with the extra bench (99.7% and 99.2% by the
design's own bench). The rtl check proves all outputs and 7,719 of 7,927
register next states and simulates the other compare points for 20,000
random cycles in 64 runs. The DRC deck ran on 45 of the die's 225 windows and
counted 25,139 markers in nine rules that stock blocks break.
