crieff_rbc-07: the top of the frozen RTL on the partition of rbc_bank-08
========================================================================

The top of the frozen RTL (bd4ccae) was taken from synthesis to GDS at
commit 3767b0d, against the views and GDS of ``rbc_bank-08``, and the whole
sign-off command ran on it with ``--record``. Against ``crieff_rbc-06`` the
run changes:

- the partitions are 160.92 um wide and the spine 133.488 um (the frozen
  netlist at 54%), so the die is 817.128 x 132.84 um;
- the partitions' outputs are driven by strong buffers beside their pins,
  which removed every slew violation on the links (477 in crieff_rbc-06);
- the sign-off configuration finds the partition's own typical view.

=========================== =============== =============== =============== ===============
Figure                      Placement       Clock tree      Global route    Routed
=========================== =============== =============== =============== ===============
WNS, SS                     -30.2 ps        -79.2 ps        -61.2 ps        +6.9 ps
Hold, FF                    +32.0 ps        +8.9 ps         +10.7 ps        +11.1 ps
Cells                       58,183          61,555          63,632          63,636
Cell area                   10,325 um2      10,796 um2      11,011 um2      11,012 um2
SLVT share                  3.5%            3.7%            6.7%            6.7%
Slew violations             0               0               0               0
=========================== =============== =============== =============== ===============

Each column is the stage's report before the repairs of the next stage; the
routed column is the flow's own extraction after the last repair. The router
left no violation.

Sign-off
--------

Excerpt of the whole run (four jobs)::

  FAIL  size         1 of 2 items passed, 79 s
          fail cells: 49302 cells (at most 48000), buffers and ties aside; 32000 planned
  PASS  crossings    6 of 6 items passed, 292 s
  PASS  equiv        6 of 6 items passed, 868 s
  PASS  rtl          6 of 6 items passed, 903 s
  PASS  routing      6 of 6 items passed, 1864 s
  PASS  power        3 of 3 items passed, 2180 s
  PASS  electrical   13 of 13 items passed, 2253 s
  PASS  slack        36 of 36 items passed, 2258 s
  FAIL  ir           1 of 2 items passed, 2988 s
          fail drop/VDD: 2.6363 % (at most 2), 18.5 mV at u_bank3 (701.081, 65.465)
  PASS  gatesim      22 of 22 items passed, 5077 s
  PASS  sdc          20 of 20 items passed, 5089 s
  PASS  mutants      2 of 2 items passed, 9087 s
  PASS  drc          3 of 3 items passed, 10338 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail bench_write_lines_per_kilocycle: 999 (at least 1000)
  SIGNOFF FAIL crieff_rbc (not signed off): 26 passed; failed: size, ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

The run took 2 hours 52 minutes on four jobs, 1 hour 26 minutes of it in the
DRC deck (230 windows). The three failed checks were put into
``signoff/pending`` while the run went; the run had read the list at its
start, so its verdict is FAIL and not OPEN. The figures went into
``runs/signoff.csv`` (``--record``): power 274.5 mW at TT on the workload,
clock latency 496 ps, skew 15.1 ps, port skew 8.2 ps, wire length 1,066.8 mm,
mutants 26 of 30 and 17 of 20 in control, VSS drop 1.51%.

Worst slack per mode and corner, in ps, from the command's timing reports
(``setup`` and ``hold`` between registers and from ports into registers,
``output`` at the top's outputs):

====== ====== ====== ====== ============= ============
Mode   Corner Setup  Hold   Output setup  Output hold
====== ====== ====== ====== ============= ============
func   SS     +5.1   +28.7  +87.0         +129.6
func   TT     +133.3 +17.2  +187.8        +84.7
func   FF     +197.1 +10.8  +242.0        +56.3
shift  SS     +2562  +26.6  +1447         +129.6
shift  TT     +3715  +14.4  +1606         +84.7
shift  FF     +4355  +7.3   +1687         +56.3
====== ====== ====== ====== ============= ============

The worst functional setup path starts at ``scan_in[0]`` and ends at
``u_bank0``'s ``scan_in[0]``; the worst between registers runs from the
release engine's entries to the ingress's update waits (+15.5 ps).

Own checks on this layout and ``rbc_bank-08`` (``make check-targets
check-flat check-scan``): utilization 53.8% and 54.4%, channels 9.990 um,
SLVT 16.1% (partition), 6.7% (top alone) and 12.9% (block), cells 30,320 and
63,636 routed (the top's over its ceiling), scan shift through all eight
chains of both levels, the IR sum of both levels (VDD 2.99%, VSS 1.86%, within 3% per rail) and a read-hit latency of 12 cycles at every bank. Flat timing on the sign-off extraction
meets setup and hold in both modes at SS and FF (func SS +14.7 ps setup,
+28.6 ps hold; FF +228.7 and +10.8 ps) and lists 515 partition port paths
(func SS) outside the partition's written budgets.
