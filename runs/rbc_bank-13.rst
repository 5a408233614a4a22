rbc_bank-13: the partition of the second release run of 1.1
===========================================================

The partition was built again from RTL by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of 0041f55, the release commit of
1.1, with an empty build folder. Between 0b01e71 and 0041f55 nothing that the
partition's flow or sign-off reads changed: the commits hold the top's spine
width, the hand-off's timing models and the open-items list. The run repeated
rbc_bank-12 exactly. All 101 figures of the sign-off report are equal but the
RTL simulation's time (14.0 s against 9.3 s), and ``--record`` left the
partition's rows of ``runs/signoff.csv`` unchanged. The flow's figures,
the table of slack by mode and corner and the notes on the worst paths are
those of rbc_bank-12.

The whole sign-off run (six jobs, beside the top's layout) ended::

  PASS  mutants      2 of 2 items passed, 2306 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup on the sign-off extraction is +33.0 ps (SS), +139.7 ps (TT) and
+190.3 ps (FF) in ``func``, and hold +35.1, +21.3 and +14.0 ps in both modes.
