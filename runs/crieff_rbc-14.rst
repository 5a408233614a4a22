crieff_rbc-14: the ECO's setup repair against the partition input budgets
=========================================================================

A validation run, not a release run. The routed top of crieff_rbc-13 (in a
clone whose top layout gave the same figures as the release run's at every
stage) went through the ECO stage again at 5b5f1b9, whose ECO repairs setup
into the partitions against their input budgets (Top-level implementation,
section "Setup against the partition input budgets"), with a setup margin of
10 ps. Every earlier stage was taken from crieff_rbc-13 unchanged.

ECO stage
---------

The ECO checked 1,448 partition inputs against their budgets of 480 ps after
the partition's mean clock arrival; the routed top's estimate put 15 of them
up to 42.3 ps past their budgets. It resized 40 cells, after which the budgets
were met with 11.5 ps to spare, placed 142 cells and routed 255 nets again.

=========================== ==============
Figure                      After the ECO
=========================== ==============
WNS, SS                     +21.2 ps
Hold, FF                    +20.4 ps
Hold against the budgets    +29.2 ps
Cells                       64,557
Cell area                   11,087.8 um2
=========================== ==============

A first try with a setup margin of 0 ps downsized a cell on the path of a
primary input and left the top at +2.0 ps setup; the margin of 10 ps is the
one committed.

Sign-off
--------

The whole top run (``make top-signoff``, eight jobs, 4,798 s) ended SIGNOFF
FAIL with 28 checks passed; the two that failed were ``levels`` and
``record``. Both follow from how this validation build was put together, not
from the layout: its partition sign-off folder had been copied from the
second release run while its partition GDS came from an earlier clone, and
the two GDS files differ in their time stamps, so the top's run did not
count the partitions (power 32.75 mW and drop 0.56%, both without the
partitions), and the record check compared against the release run's
figures. With the release run's partition GDS put in place, a run of
``levels`` and ``power`` alone (``--only levels,power``, own output folder,
624 s) passed both: levels PASS, power 274.62 mW. The drop check was not run
again with the partitions counted; the figures of crieff_rbc-13 (VDD 1.69%,
VSS 1.78%) stand for a layout whose cells and wires differ only by the ECO.

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     +26.2   +43.8
func   TT     +147.7  +29.3
func   FF     +206.4  +19.9
shift  SS     +1457.9 +43.8
shift  TT     +1619.7 +29.3
shift  FF     +1704.2 +19.9
====== ====== ======= =======

Mutants 29 of 30 and 18 of 20 in control with the extra bench, branches
99.8%. DRC found no violation on its windows and counted 234,120 markers of
the rules that stock blocks break.

Own checks
----------

``make check-flat`` passed at every mode and corner with no port path outside
the budgets (func SS +32.5 / +35.1 ps, FF +261.2 / +14.0 ps); the input that
crieff_rbc-13 listed, ``u_bank2/spine_write_data[179]``, is within its
budget. ``make check-scan`` and ``make check-xprop`` passed.
``make check-targets`` and ``make check-workload`` were not run on this
layout. ``make handoff`` was started on it and did not finish: the machine
was replaced while it ran, so it gave no result.

The release run that follows (rbc_bank-14, crieff_rbc-15) builds both levels
from RTL with this ECO.
