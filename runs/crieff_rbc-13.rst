crieff_rbc-13: the top of the second release run of 1.1
========================================================

The top was built from RTL by ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of 0041f55 with an empty build folder, on the views and GDS of
rbc_bank-13 (equal to rbc_bank-12), four threads. Against crieff_rbc-12 one
input of the flow changed: the spine is held at its released width of
121.068 um, so the die is 739.044 x 147.42 um (108,949.9 um\ :sup:`2`) as
released, where crieff_rbc-12 was one placement site wider. The partition,
the channels (9.990 um) and the pin plan are as in crieff_rbc-12, and the
floorplan script put every pin where it did.

=========================== =========== =========== =========== =========== ===========
Figure                      Placement   Clock tree  Global      Routed      Hold ECO
                                                    route
=========================== =========== =========== =========== =========== ===========
WNS, SS                     +52.5 ps    +21.2 ps    +12.3 ps    +21.2 ps    +21.2 ps
Hold, FF                    +30.9 ps    +8.5 ps     +8.9 ps     +20.4 ps    +20.4 ps
Hold against the budgets                +22.8 ps    +10.2 ps    +28.3 ps    +29.2 ps
Hold buffers inserted                   1,272       2,817       793
Cells                       57,859      60,882      63,667      64,464      64,557
Cell area                   10,332 um2  10,762 um2  11,038 um2  11,081 um2  11,088 um2
=========================== =========== =========== =========== =========== ===========

The global routes exceed the adjusted capacity on 2,804 gcell edges by 2,946
tracks, none over the real one, and detailed routing ended with no violation.
The ECO stage placed 104 cells and routed 189 nets again. The same flow in
another clone at 28e2d07 gave the same figures at every stage.

Sign-off
--------

The top's whole run (eight jobs, ``--record``) started once the partition's
run had written its report, and gave::

  PASS  slack        36 of 36 items passed, 1171 s
  PASS  ir           2 of 2 items passed, 2653 s
  PASS  sdc          20 of 20 items passed, 4477 s
  PASS  drc          3 of 3 items passed, 5004 s
          note: the deck ran on 222 of the die's 1110 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 5147 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS crieff_rbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     +25.6   +43.8
func   TT     +146.5  +29.3
func   FF     +206.0  +19.9
shift  SS     +1457.5 +43.8
shift  TT     +1619.5 +29.3
shift  FF     +1704.0 +19.9
====== ====== ======= =======

The worst setup path runs from ``config_response_ready`` into the
configuration queue (``u_config.queue[94]``), and the worst hold path is a
scan shift path in ``u_read_issue``. Drop from the bumps: VDD 1.69%, VSS
1.78% (12.5 mV), within the top's 2%. Power 274.6 mW on the workload at TT,
each partition counted with the 60.47 mW of rbc_bank-13. Synthesized cells
49,214 (16,757 registers), routed 64,557. Mutants 26 of 30 and 16 of 20 in
control with the extra bench as it stood, lines 99.8% and branches 99.6%.
DRC found no violation on its windows and counted 234,000 markers of the
rules that stock blocks break.

Own checks
----------

``make -k check-targets check-flat check-scan check-xprop check-workload``
ran after the sign-off runs. Utilization at the floorplan was 54.3%
(partition) and 54.1% (spine), channels 9.990 um, SLVT 15.3% (partition),
2.9% (top alone) and 11.1% (block), drop sums 2.36% (VDD) and 2.46% (VSS),
read-hit latency 12 cycles at each bank, and all eight scan chains shifted at
both levels. Four-state and workload passed. The flat check met setup and
hold in both modes at SS and FF (func SS +32.5 / +35.1 ps, FF +261.2 /
+14.0 ps), but failed at func SS on one partition input past its budget::

  FAIL flat func SS: setup 32.5 ps, TNS 0.0 ps, hold 35.1 ps, 1 port paths outside the budgets (extracted parasitics, propagated clocks)

  pin                                      dir    end   flat_ps budget_ps   over_ps
  u_bank2/spine_write_data[179]            input  max     492.8     480.0      12.8

``make signoff`` therefore ended with exit status 2 after 9,358 s
(2 hours 36 minutes), both levels at SIGNOFF PASS. The spine drives that
input from the lane's data register through an ``INVxp33`` and two buffers,
and its setup against the partition's view had 138.5 ps to spare, so no
repair of the flow looked at it. The top's ECO now repairs setup into the
partitions against their input budgets (Top-level implementation, section
"Setup against the partition input budgets"), with the result in
crieff_rbc-14.
