rbc_bank-10: the partition against its budgets as derived again
================================================================

The bank RTL of 21d086f was taken from synthesis to GDS and its views with the
flow of 9505fff and the budgets of 1fee485, and the whole sign-off command ran
on the result with ``--record`` at commit becd5e7. The views were written once
more at c1e23e6, with ``scan_enable`` free, from the same final database.
Against ``rbc_bank-09`` the run changes:

- the port budgets (Partition implementation, section "Port budgets"): inputs
  480 ps late and 10 ps early, outputs 440 ps late and held 60 ps, ``scan_in``
  480 ps and ``scan_out`` 500 ps in functional mode, and the same hold budgets
  in shift mode. Synthesis reads them, and gives 24,325 cells against 23,448;
- the routed repair: registers at the end of paths short of the setup margin
  take their clock through one more buffer where they can spare it, and a
  second round starts from the first one's extraction.

The first layout of the new budgets missed by 46.9 ps at routing, where
``rbc_bank-09`` had missed by 0.6 ps. The worst paths ran from
``u_data_sram3`` through the data decoder into the return's status
registers, which sit on a gated branch of the tree and were clocked 45 ps
before the SRAM (300.7 against 252.1 ps at SS)::

  300.7  300.7 ^ u_data_sram3.u_macro/clk (fakeram_256x128)
  239.8  540.5 v u_data_sram3.u_macro/rd_out[75] (fakeram_256x128)
  ...
   1.4 1140.1 ^ u_return.gen_slot[1].status[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                -1.5   slack (VIOLATED)

Two rounds of plain repair left it at -1.5 ps on the flow's extraction. A
skew bound of 20 ps for the tree builder made it worse (-12.5 ps, the SRAMs
then at 321 ps), and clocking the SRAMs one level earlier did too (-26.7 ps
after two rounds, their write paths lost what the read paths gained). Both
were taken back. The useful skew of the routed repair delayed 15 groups of
registers by one ``BUFx4f_ASAP7_75t_SL``, and the stage ended at +5.3 ps.

=========================== =========== =========== =========== =========== =========== ===========
Figure                      Placement,  Placement   Clock tree  Routed      Repair,     Repair,
                            no repair                                       round 1     round 2
=========================== =========== =========== =========== =========== =========== ===========
WNS, SS                     -111.9 ps   +17.3 ps    +14.3 ps    -46.9 ps    +4.7 ps     +5.3 ps
TNS                         -1,299 ps   0           0           -590.9 ps   0           0
Hold, FF                    -7.4 ps     +4.8 ps     +8.3 ps     +5.4 ps     +13.5 ps    +13.5 ps
Cells                       27,524      27,599      29,418      30,656      31,267      31,393
Cell area                   5,105 um2   5,127 um2   5,348 um2   5,448 um2   5,497 um2   5,508 um2
SLVT share                  9.4%        9.3%        13.1%       16.2%       16.0%       15.9%
=========================== =========== =========== =========== =========== =========== ===========

Placement columns have an ideal clock, the clock tree column estimated wires,
and the routed columns the flow's own extraction. The router ended with no
violation, and so did the repair's rerouting.

Sign-off
--------

The whole run took 33 minutes on six jobs::

  PASS  slack        36 of 36 items passed, 316 s
  PASS  drc          3 of 3 items passed, 1813 s
          note: the deck ran on 45 of the die's 225 windows; --seed draws others
  PASS  rtl          7 of 7 items passed, 1223 s
          note: not a full proof: 2980 of 24822 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 1923 s
  PASS  mutants      2 of 2 items passed, 2003 s
  SIGNOFF PASS rbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== =============== =============== ===============
Figure                      rbc_bank-09     rbc_bank-10     Limit
=========================== =============== =============== ===============
Setup, func SS              +21.6 ps        +0.8 ps         0
Setup, func TT / FF         +161.6 / +227.8 +135.3 / +200.7 0
Hold, SS / TT / FF          +36.2 / +23.4 / +33.5 / +21.1 / 0
                            +14.0 ps        +13.2 ps
Static drop, VSS            0.68%           0.68% (4.74 mV) 1%
Power, TT workload          60.7 mW         60.7 mW
Cells, synthesis / routed   23,448 / 30,635 24,325 / 31,393 50,000
Utilization, routed         57.3%           57.6%
Mutants, all / control      86.7% / 80%     86.7% / 80%     85% / 70%
Clock latency, SS                           276 ps
Port skew                   13.8 ps         34.0 ps
=========================== =============== =============== ===============

The setup margin at SS is thin: the five worst paths, all from
``u_data_sram3`` into the status registers, have 0.8 to 1.8 ps. The flow's
extraction read them 4.5 ps better than sign-off's. Hold and the typical
and fast corners are as before. The drop and power are the same as in
``rbc_bank-09`` to the tenth.

Not checked in this run: the DRC deck ran on 45 of 225 windows, and 25,935
markers in nine rules that stock blocks break too were not judged; the rtl
check took 2,980 of 24,822 compare points from random simulation.
