crieff_rbc-06: the top's first sign-off runs
=============================================

The first whole sign-off run of the routed top, on the layout of ad6df04, was
stopped after 79 minutes, while the DRC deck was still working
through the die's 224 windows. Every check that reads the partition's timing
views stopped at once, since the configuration names a typical view of the
partition that its flow does not write::

  ERROR slack        0 of 1 items passed, 19 s
          error run: corner TT: there is no file build/rbc_bank/views/rbc_bank_typical.lib

The same error stopped size, crossings, corners, power, ir, parasitics,
clocks, electrical, sdc, exceptions, constrained, gatesim, rtl, structure and
equiv. Placement, grid, routing, lvs, design, bench and coverage passed, and
macros failed only on the missing view. In the windows that the deck had
finished, one rule that stock blocks do not break lay inside the windows,
M6.W.2 at every via stack from M5 to M8::

  VIA56_10_1_78_78 + RECT M6 ( -23 -378 ) ( 23 378 )

Ten rows of cuts under a whole M8 strap of 0.8 um leave an M6 pad 0.756 um
tall, where the deck allows 0.640 um. The stacks now keep to seven rows
(``-max_rows 7``), whose pads are 0.522 um tall. Markers of GCUT.AUX.1,
M4.W.5 and M2.A.1 lay at the windows' edges only. The deck, run by hand on an
8 um clip of the whole GDS around them, found none of them inside the clip.

To see the timing checks, the layout of 0c48a08 was then signed off with a
copy of the configuration whose typical view of the partition was written in the top's
build folder from the partition's final database, at TT, in the partition's
own way. That view is not the partition's, and the run was a trial::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 34 unread inputs not listed under [[allow]] ...
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 491 pins over; worst load_slew9653/A 0.7563 ns (at most 0.32)
  FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.020869 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_P_/D
          fail hold/shift/FF: -0.018329 ns, 7 of 50495 endpoints miss
  PASS  size, crossings, macros, parasitics, corners

Setup passed at every corner of both modes (+49.9 ps in ``func`` at the slow
corner), and hold in ``func`` (+10.9 ps at the fast corner). The unread inputs
are the reserved bits of ``ingress_sideband`` and ``consumer_update_data``,
now listed in the configuration. The hold misses were all in ``shift``:
``rst_n`` into the synchronizer's first flop, which the layout never timed for
hold because ``func`` holds it under an exception, and six scan-enable inputs
by up to 5.1 ps, which the router's own timing had seen 8 ps better. The
layout now gives ``rst_n`` a minimum input delay in place of the exception,
and the repair after routing keeps 10 ps of hold in hand (287 buffers more).
The slew violations are the partitions' outputs (crieff_rbc-05). The checks
clocks, sdc, constrained and exceptions were still running when the trial was
stopped for the layout's rebuild, and the logic proofs were not run in it.

The whole run on the layout of c7de259 took two hours. DRC now passes on 224
of the 1,120 windows, with 152,444 markers in 13 rules that stock blocks
break too, and the checks of the first run pass again::

  PASS  mutants      2 of 2 items passed, 4649 s
  PASS  drc          3 of 3 items passed, 7259 s
  FAIL  levels       0 of 1 items passed, 1 s
          fail rbc_bank: build/rbc_bank/signoff/report.json says OPEN, but changed since: rtl/bank/rbc_bank.sv, ...
  FAIL  goals        1 of 4 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL crieff_rbc (not signed off): 10 passed; failed: gatesim, size, equiv, rtl, structure,
  crossings, macros, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, levels, goals, record

=========================== =================== ===================
Check                       ad6df04 (stopped)   c7de259
=========================== =================== ===================
routing, lvs, grid          pass                pass
drc                         M6.W.2 found        pass
macros                      fail (typical)      fail (typical)
mutants                     not reached         pass (93.3%, 90%)
timing and logic checks     error               error
=========================== =================== ===================

A second trial with the top's typical view, on the layout of c7de259, found
the scan-enable misses unchanged (the 10 ps margin of the last repair did not
reach them, since the router's own timing shows them met) and the miss on
``rst_n`` as before::

  fail hold/shift/SS: -0.022706 ns, rst_n to u_reset_sync.stage1$_DFF_P_/D
  fail hold/shift/FF: -0.018642 ns, 8 of 50495 endpoints miss
      -0.005410 u_config.g_ring[22].base[35]$_DFF_P_/SE  scan_enable
  fail drop/VDD: 2.6846 % (at most 2), 18.8 mV at u_bank3 (679.926, 65.462)
  PASS  structure, macros, parasitics, corners, power

The first flop of the synchronizer is unused in test mode, so the shift
constraints now drop its hold check from ``rst_n``, as the functional ones
do. The scan-enable misses and the drop stay open. In this trial the spine's
cells saw 0.84% of drop and the partitions' terminals 2.67 to 2.68%.

Not run: the top's checks with the partition's own typical view, which does
not exist, the trial's clocks, sdc, constrained and exceptions checks, which
were stopped after 30 minutes, the logic proofs with a typical view, and the
run with ``--record`` that the record check asks for.
