rbc_bank-12: the partition of release 1.1
==========================================

The partition was built from RTL by ``make signoff`` in a clean clone of the
release commit, with an empty build folder, on the released floorplan and flow
(six threads). Its RTL is that of baa37d3, with the return path of release 1.1
(Specification, section "RTL freeze"). The layout and the sign-off figures are
the same as those of the trial build at baa37d3 and of the first release run,
which used the same inputs.

=========================== ============= ============= ============= =============
Figure                      Placement     Clock tree    Routed        ECO stage
=========================== ============= ============= ============= =============
WNS, SS (flow's figures)    +55.2 ps      +9.8 ps       +9.2 ps       +20.4 ps
Hold, SS / FF               +34.8 / +5.0  +29.9 / +2.3  +32.6 / +6.3  +35.2 / +14.0
Cells                       27,780        29,612        31,049        31,657
=========================== ============= ============= ============= =============

The whole sign-off run (six jobs, ``--record``) ended ``SIGNOFF PASS`` with 28
checks passed. Slack on the sign-off extraction:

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

Other figures: synthesized cells 24,487 (7,906 registers), routed cells
31,657, drop 0.68% (4.7 mV) from the top's via stacks, power 60.5 mW on the
workload at TT, port skew 16.0 ps, DRC 0 on the deck's windows (24,719 stock
markers counted), mutants 26 of 30 and 16 of 20 in control with the extra
bench (25 of 30 by the sign-off bench alone), lines 99.7% and branches 99.1%.

Before the change of baa37d3 the same flow had failed by 68.0 ps
(rbc_bank-11): the return credit, unregistered at the pin, selected the 256
data flops of the return lane and the enable of their clock gate. With the
beat chosen without the credit, the credit's worst path at SS is +46.8 ps
(``spine_return_credit`` through the queue count's adder to
``u_return.queued[2]``, an own query on the sign-off extraction and
constraints).

The worst setup paths of release 1.0 ran from ``u_data_sram3`` through the
SEC-DED decoder into the return's status registers (+0.8 ps). They are now at
+50.1 ps (to ``u_return.return_status[0]``) and +56.1 ps (to a response slot's
status), from the same query. The status register's load now waits only for
the choice of what a line boundary sends, no longer for the credit count, which
shortened the logic behind the decoder. The slot status registers' logic did
not change, and their gain comes from this run's placement. The decoder itself
is unchanged, so the SRAM's clock-to-output and one cycle's decode still bound
these paths. The worst path of the run is now ``command_address_q[3]`` to the
release credit count (+33.0 ps).
