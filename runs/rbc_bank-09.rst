rbc_bank-09: the bank change of b523385 in the outline of about 5 to 1
======================================================================

The bank RTL of commit 21d086f, which is the frozen RTL of bd4ccae with the
bank change of b523385, was taken from synthesis to GDS and its views at
commit 0b59463, and the whole sign-off command ran on the result with
``--record``. Against ``rbc_bank-08`` the run changes:

- the RTL: the checked allocation, the relaxed write wait and the return-lane
  order for writebacks of b523385. Synthesis gives 23,448 cells with 7,901
  flops, against 23,380 cells in ``rbc_bank-08``;
- the outline, 144.504 x 147.42 um (2676 sites by 546 rows) in place of
  160.92 x 132.84 um. The old outline made the top 6.15 to 1 against the
  requirements' 5 to 1. The new one has about the same area and makes the top
  5.01 to 1. The scan-inserted netlist fills 54.0% of the core at the
  floorplan;
- the SRAMs and pins follow the height. The data SRAMs stand at y = 33.75 um,
  so the south band is 33.75 um and the north band 29.43 um high, and every
  pin moved 7.248 um north, with ``clk`` at 73.692 um;
- the bands over the second pair and the check column are held to 45% cell
  density in place of 30%, so that the SEC-DED and return logic can stay near
  the SRAMs. Two trials on the frozen RTL gave the table below;
- the sign-off's IR analysis takes its sources at the 1,458 points per rail
  where the top's via stacks land on the partition's M5 straps
  (``signoff/rbc_bank_sources.toml``, written by ``flow/crieff_rbc/supply.py``)
  in place of every M5 pin shape.

=========================== ============ ============
Trial on bd4ccae, WNS at SS Cap at 30%   Cap at 45%
=========================== ============ ============
Placement, before repair    -349.3 ps    -103.6 ps
Placement, after repair     +3.9 ps      +12.4 ps
Clock tree                  +6.0 ps      +28.9 ps
=========================== ============ ============

The run's own stages:

=========================== =========== =========== =========== =========== ===========
Figure                      Placement,  Placement   Clock tree  Routed      Routed
                            no repair                                       repair
=========================== =========== =========== =========== =========== ===========
WNS, SS                     -143.3 ps   +32.1 ps    +1.1 ps     -0.6 ps     +19.6 ps
TNS                         -528.1 ps   0           0           -0.6 ps     0
Hold, FF                    +12.1 ps    +12.1 ps    +8.7 ps     +4.9 ps     +14.3 ps
Cells                       26,908      26,915      28,512      29,798      30,635
Cell area                   5,068 um2   5,066 um2   5,262 um2   5,381 um2   5,450 um2
Utilization                 55.5%       55.5%       56.4%       57.0%       57.3%
SLVT share                  12.1%       12.1%       13.7%       16.4%       16.0%
=========================== =========== =========== =========== =========== ===========

The placement columns have an ideal clock and the clock tree column estimated
wires; routed figures are the flow's own extraction. At placement the RTL of
b523385 starts 40 ps further from timing than the frozen RTL did in the trial
at the same cap (-143.3 against -103.6 ps), and the repair still closes it.
The first global routes left 359 gcell edges over the adjusted capacity (391
after the repairs at global route), none over the real one, and the router
ended with no violation. The worst path at global route ran from
``u_check_sram`` to ``bank_event[5]`` and missed by 20.2 ps on estimated wires.
On the extraction the routed partition missed by 0.6 ps, so the routed repair
did the work::

  eco: before repair, setup -0.6 ps, hold 4.9 ps
  eco: 1074 cells placed, 1845 nets routed again
  eco: after repair, setup 19.9 ps, hold 14.3 ps, with estimated wires on the new nets

Sign-off
--------

The whole run took 38 minutes and ended ``SIGNOFF PASS rbc_bank: 28
passed``. Excerpt::

  PASS  lvs          7 of 7 items passed, 287 s
  PASS  electrical   13 of 13 items passed, 681 s
  PASS  slack        36 of 36 items passed, 683 s
  PASS  equiv        6 of 6 items passed, 691 s
  PASS  routing      6 of 6 items passed, 1321 s
  PASS  rtl          7 of 7 items passed, 1786 s
          note: not a full proof: 2984 of 24822 compare points rest on 20000 random cycles (bank_event[5], bank_event[6], u_pipeline.k_tag_corrected[0] and 2981 more)
  PASS  drc          3 of 3 items passed, 2055 s
          note: the deck ran on 45 of the die's 225 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 2199 s
          note: static, with ideal supplies: VDD at the 1458 points of power.sources; VSS at the 1458 points of power.sources
  PASS  mutants      2 of 2 items passed, 2258 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ================================ ================================
Sign-off figure             rbc_bank-08                      rbc_bank-09
=========================== ================================ ================================
Setup slack, func           +21.8 ps SS, +159.9 ps TT,       +21.6 ps SS, +161.6 ps TT,
                            +228.8 ps FF                     +227.8 ps FF
Hold slack, func and shift  +33.8 ps SS, +22.9 ps TT,        +36.2 ps SS, +23.4 ps TT,
                            +14.3 ps FF                      +14.0 ps FF
Output setup, func SS       +66.4 ps                         +65.0 ps
Clock latency, SS           301 ps, skew 33.7 ps,            288 ps, skew 26.4 ps,
                            port skew 20.0 ps                port skew 13.8 ps
Static drop, VDD and VSS    2.48 mV (0.35%) each, fed over   4.64 mV (0.66%) and 4.74 mV
                            every M5 pin shape               (0.68%), fed at the top's stacks
Router and DRC violations   0 and 0                          0 and 0
Wire length                 414.1 mm                         402.3 mm
Power, TT, workload         60.5 mW                          60.7 mW
Mutants                     26 of 30, 16 of 20 in control    26 of 30, 16 of 20 in control
=========================== ================================ ================================

The drop nearly doubled with the sources at the 1,458 via stacks of each
rail in place of every pin shape. Both worst points lie on tag SRAMs in the
check column (``u_tag_sram3`` on VDD, ``u_tag_sram1`` on VSS), and the drop
stays within the partition's 1%. The
worst setup path runs, as in ``rbc_bank-08``, from the read data of
``u_data_sram3`` to the event register ``bank_event[5]``, and the worst hold
path is a scan path at FF, from ``command_address_q[2]`` to the next flop of
its chain. The partition's only goal is its die area (21,303 um2 against at
most 21,400). The bench wrote 1000 lines and read 999 per 1000 cycles. The run
wrote its figures to ``runs/signoff.csv`` (``--record``).

While the sign-off ran, a floorplan check in the same build folder (``make
check-floorplan``) synthesized the partition again and rebuilt its stages up
to placement. It left the final files and views alone, its placement
summaries came out the same, and the synthesized netlist it wrote has the
checksum that the sign-off report lists for its input.

Not checked in this run: the DRC deck ran on 45 of the 225 windows of the die,
as the command's default draws them, and 24,454 markers in 8 rules that stock
blocks also break were not judged. The SRAMs are black boxes in DRC and LVS,
and LVS traced metal and vias to the cells' pins without extracting devices.
The rtl check proved 21,838 of 24,822 compare points and took the other 2,984
on 20,000 random cycles. The SRAMs' timing and power rest on typical-only
views, so the slacks, power and drop are estimates.
