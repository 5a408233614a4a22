rbc_bank-14: the partition of the third release run of 1.1
==========================================================

The partition was built again from RTL by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of 3108a52, the release commit of
1.1, with an empty build folder, on a newly set-up machine of the same kind.
Between 0041f55 and 3108a52 nothing that the partition's flow or sign-off
reads changed: the commits change the top's ECO, the hand-off's timing
models, tests of the mutants' survivors and documents. The run repeated
rbc_bank-12 and rbc_bank-13: the ECO stage ended at setup +20.4 ps, hold
+35.2 ps (slow) and +14.0 ps (fast), 31,657 cells, 5,553.1 um\ :sup:`2` of
cells and 15.3% SLVT, and the sign-off figures below are theirs. The flow's
table and the notes on the worst paths are those of rbc_bank-12.

The whole sign-off run (six jobs, beside the top's layout) ended::

  PASS  ir           2 of 2 items passed, 896 s
  PASS  mutants      2 of 2 items passed, 916 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     +33.0   +35.1
func   TT     +139.7  +21.3
func   FF     +190.3  +14.0
shift  SS     +4480.0 +35.1
shift  TT     +4955.8 +21.3
shift  FF     +5219.1 +14.0
====== ====== ======= =======

Mutants 30 of 30 caught (one set aside) and 19 of 20 in control (one proved
equivalent), with the extra bench; the design's own bench alone reaches
83.3% and 80.0%. The survivor in control is mutant 104 in the pipeline's
``set_busy`` (run record mutants-01). Lines 99.7% and branches 99.1% by the
design's own bench. Synthesized cells 24,487; power 60.47 mW on the
workload at TT. The rtl check proves 24,572 of 24,837 compare points and
simulates the other 265 for 20,000 random cycles. The DRC deck ran on 45 of
the die's 225 windows and counted 24,719 markers in nine rules that stock
blocks break.
