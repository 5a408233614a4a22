run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
rbc_bank-01,rbc_bank,detailed placement,-110.7,-2040.9,31.0,,,4703.5,cdf881f,first RTL (07f5274) in a 146.016 um outline; 58% at the floorplan
rbc_bank-02,rbc_bank,detailed placement,-68.1,-221.3,,,,4946.4,cb21cb5,157.032 um outline; M5 straps at 2.7 um; bank RTL of 4eb8163 with edits then in progress
rbc_bank-03,rbc_bank,detailed placement,-134.6,-7901.6,38.2,0.0993,,4940.8,a451f41,RTL 4b12ced; before setup repair; no barred cells
rbc_bank-03,rbc_bank,placement repair,35.8,0.0,38.6,0.0993,,4949.2,a451f41,RTL 4b12ced; after setup repair; SLVT 14.0%; static drop 0.45%
rbc_bank-04,rbc_bank,clock tree,32.0,0.0,10.1,,,5079.1,488d2db,bank RTL 525da70; stock tree from the east-edge clk pin; SRAMs on the register tree
rbc_bank-05,rbc_bank,clock tree,49.6,0.0,45.6,,,5111.6,988c6b1,bank RTL 9368e5f; soft blockages over both datapath channels; global route 2106 congested edges against 6594
crieff_rbc-01,crieff_rbc,detailed placement,-111.3,-767.9,33.5,,,11351.0,70db80a,spine RTL 13a47ce; partition views of a 157.032 um outline; die 812.106 um; no setup repair; 1062 slew violations
crieff_rbc-01,crieff_rbc,placement repair,53.7,0.0,28.6,,,11043.0,1456de2,same inputs; setup repair after detailed placement (with barred cells); scan inputs moved west; 1023 slew violations
crieff_rbc-02,crieff_rbc,placement repair,27.0,0.0,27.5,,,9669.3,1456de2,spine RTL 18a4852; 13338 barred cells from the repair; 1050 slew violations
crieff_rbc-02,crieff_rbc,placement repair,33.1,0.0,31.7,,,9845.7,7354de1,bars set before the repair; no barred cells; SLVT 3.9%; 1059 slew violations; uncommitted spine edits in the tree
crieff_rbc-03,crieff_rbc,placement repair,71.3,0.0,38.2,,,9837.2,71d2aa4,RTL 9368e5f with uncommitted spine edits; die 794.772 um; rst_n exceptions kept; 1042 slew violations on outer partitions' outputs; trial global route 23 overfull edges
rbc_bank-06,rbc_bank,global route,,,,1590,,,28465cd,handed-over placement (bank RTL 9368e5f); overflow edges against the adjusted capacity; 34 with the bands capped at 30%
rbc_bank-06,rbc_bank,global route,29.1,0.0,7.3,85,,5186.6,28465cd,bank RTL e358460 after the tree; bands capped at 30% and data SRAMs 2.16 um north (235 without the move); hold at the fast corner
rbc_bank-07,rbc_bank,clock tree,8.3,0.0,6.8,,,5185.9,c12fda6,bank RTL e358460; SLVT tree 254-274 ps; chains by leaf; propagated clock and estimated wires at both corners; hold at the fast corner
rbc_bank-07,rbc_bank,detailed route,37.1,0.0,3.5,162,0,5341.7,c12fda6,bank RTL e358460; SRAMs 0.54 um apart; own extraction at both corners; 60 overflow edges at the first global route and 162 after its repairs; no router violation; ECO found nothing to repair
crieff_rbc-04,crieff_rbc,clock tree,9.1,0.0,9.1,,,10202.7,e9ea45a,partition's routed views (rbc_bank-07); tree balanced to their insertion delay; chains by leaf; 1571 hold buffers; placement estimates at both corners
crieff_rbc-05,crieff_rbc,detailed route,32.1,0.0,10.0,,0,10432.4,e9ea45a,outer clk pins 154-178 ps against inner 206-234 ps (slow extracted); 520 slew violations on partition outputs
crieff_rbc-05,crieff_rbc,clock tree,19.6,0.0,9.1,,,10193.3,ad6df04,outer clk pins balanced on global routes (2 and 3 buffers); placement estimates
crieff_rbc-05,crieff_rbc,global route,35.4,0.0,9.7,3021,,10378.8,ad6df04,edges over the adjusted capacity (75% of tracks) and none over the real one
crieff_rbc-05,crieff_rbc,detailed route,47.0,0.0,10.2,,0,10380.4,ad6df04,outer clk pins 193-245 ps and inner 202-232 ps; 515 slew violations on partition outputs
crieff_rbc-06,crieff_rbc,placement repair,65.2,0.0,28.1,,,9721.0,c7de259,spine RTL c7b969b; M5-M8 stacks of seven rows; ideal clocks
crieff_rbc-06,crieff_rbc,clock tree,39.6,0.0,8.4,,,10177.2,c7de259,placement estimates at both corners; rst_n timed for hold in the layout
crieff_rbc-06,crieff_rbc,global route,30.6,0.0,10.9,2121,,10403.1,c7de259,edges over the adjusted capacity and none over the real one
crieff_rbc-06,crieff_rbc,detailed route,48.3,0.0,12.4,,0,10422.3,c7de259,outer clk pins balanced on extracted wires (2 and 2 buffers); all four within 8.2 ps; 477 slew violations on partition outputs; own extraction
rbc_bank-08,rbc_bank,placement repair,43.8,0.0,12.0,,,5061.3,3767b0d,frozen RTL bd4ccae; 160.92 um outline (53.8% at the floorplan); strong output drivers beside their pins
rbc_bank-08,rbc_bank,clock tree,21.3,0.0,9.7,,,5277.8,3767b0d,propagated clock and estimated wires at both corners; hold at the fast corner
rbc_bank-08,rbc_bank,detailed route,9.2,0.0,10.4,,0,5408.7,3767b0d,own extraction at both corners; no router violation
rbc_bank-08,rbc_bank,routed repair,20.5,0.0,14.4,,0,5460.1,3767b0d,repair to 20 ps setup and 8 ps hold margins on estimated wires; 878 cells placed and 1713 nets routed again
crieff_rbc-07,crieff_rbc,placement repair,-30.2,-587.3,32.0,,,10324.8,3767b0d,frozen RTL bd4ccae; die 817.128 um with 160.92 um partitions and a 133.488 um spine; partition views of rbc_bank-08; 0 slew violations
crieff_rbc-07,crieff_rbc,clock tree,-79.2,-1814.0,8.9,,,10796.0,3767b0d,placement estimates at both corners before the tree's repair; 0 slew violations
crieff_rbc-07,crieff_rbc,global route,-61.2,-61.2,10.7,,,11011.1,3767b0d,after the repairs on global routes
crieff_rbc-07,crieff_rbc,detailed route,6.9,0.0,11.1,,0,11011.6,3767b0d,own extraction; 63636 cells; no router violation and no slew violation
rbc_bank-09,rbc_bank,detailed placement,-143.3,-528.1,12.1,,,5067.8,0b59463,RTL 21d086f (frozen RTL bd4ccae with the bank change b523385); 144.504 x 147.42 um outline (54.0% at the floorplan); bands over the second pair and check column at 45%; before setup repair
rbc_bank-09,rbc_bank,placement repair,32.1,0.0,12.1,,,5065.8,0b59463,after setup repair; SLVT 12.1%; trials on bd4ccae at 45% and 30%: -103.6 and -349.3 ps before repair
rbc_bank-09,rbc_bank,clock tree,1.1,0.0,8.7,,,5262.2,0b59463,propagated clock and estimated wires at both corners; hold at the fast corner; trials on bd4ccae at 45% and 30%: +28.9 and +6.0 ps
rbc_bank-09,rbc_bank,detailed route,-0.6,-0.6,4.9,391,0,5380.5,0b59463,own extraction at both corners; 359 overflow edges at the first global route and 391 after its repairs; no router violation
rbc_bank-09,rbc_bank,routed repair,19.6,0.0,14.3,,0,5450.1,0b59463,repair to 20 ps setup and 8 ps hold margins on estimated wires; 1074 cells placed and 1845 nets routed again
crieff_rbc-08,crieff_rbc,placement repair,60.9,0.0,35.5,,,10332.8,0b59463,RTL 21d086f; die 738.126 x 147.42 um (5.01 to 1) with 144.504 um partitions and a 120.150 um spine; M8 pairs at 5.4 um and M9 4.0 um; partition views of rbc_bank-09; placed-grid drop 1.76% VDD and 2.00% VSS from the bumps
crieff_rbc-08,crieff_rbc,clock tree,21.2,0.0,7.1,,,10796.4,0b59463,placement estimates at both corners before the tree's repair; 1484 clock buffers; 0 slew violations
crieff_rbc-08,crieff_rbc,global route,24.7,0.0,12.4,2405,,10963.7,0b59463,after the repairs on global routes; edges over the adjusted capacity (2941 at the first routes) and none over the real one
crieff_rbc-08,crieff_rbc,detailed route,31.7,0.0,11.9,,0,10964.2,0b59463,own extraction; 62973 cells; two delay buffers ahead of each outer clk driver; no router violation and no slew violation
crieff_rbc-09,crieff_rbc,detailed route,31.6,0.0,20.5,,0,10999.9,8c4ad63,as crieff_rbc-08 with the routed repair keeping 18 ps of hold; 632 hold buffers; sign-off still reads 7 shift-mode hold paths from scan_enable at -3.9 ps (FF)
rbc_bank-10,rbc_bank,detailed placement,-111.9,-1299.2,-7.4,,,5105.2,9505fff,RTL 21d086f; budgets of 1fee485 (inputs 480/-10 ps; outputs 440/-60 ps; scan_in 480; scan_out 500); 24325 cells at synthesis; before setup repair
rbc_bank-10,rbc_bank,placement repair,17.3,0.0,4.8,,,5126.9,9505fff,after setup repair; ideal clock
rbc_bank-10,rbc_bank,clock tree,14.3,0.0,8.3,,,5348.3,9505fff,propagated clock and estimated wires at both corners
rbc_bank-10,rbc_bank,detailed route,-46.9,-590.9,5.4,,0,5448.2,9505fff,own extraction; u_data_sram3 clocked 45 ps after the gated status registers that read its decoder
rbc_bank-10,rbc_bank,routed repair,5.3,0.0,13.5,,0,5508.0,9505fff,useful skew on 15 register groups and two rounds of repair; sign-off read +0.8 ps setup at SS and +13.2 ps hold at FF (SIGNOFF PASS)
crieff_rbc-10,crieff_rbc,detailed placement,44.9,0.0,32.0,,,10357.4,fe5631f,views of rbc_bank-10 (written with scan_enable free); 58288 cells; flow of f324dbf with setup from scan_enable left out of the layout's constraints; ideal clock
crieff_rbc-10,crieff_rbc,clock tree,6.8,0.0,9.1,,,10727.8,fe5631f,propagated clock and estimated wires at both corners
crieff_rbc-10,crieff_rbc,global route,-3.2,-7.8,8.3,1719,,10926.4,fe5631f,1719 gcell edges over the adjusted capacity by 1759 tracks; none over the real one
crieff_rbc-10,crieff_rbc,detailed route,16.0,0.0,20.6,,0,10961.4,fe5631f,outer clk pins balanced to 229.3 and 227.8 ps against 225.2 ps at the inner ones (two delay buffers each); routed repair inserted 602 hold buffers; own extraction
crieff_rbc-10,crieff_rbc,hold ECO,16.0,0.0,20.6,,0,10964.2,fe5631f,ECO read hold -44.2 ps on 70 ends with the port budgets counted from the routed tree (SPEF read before the constraints); 37 hold buffers and 63 nets routed again; 63912 cells
crieff_rbc-11,crieff_rbc,detailed placement,53.2,0.0,32.6,,,10357.4,1325ced,as crieff_rbc-10 with the spine sized for 54% of its cells and taps: 121.068 um (was 120.258); die 739.044 x 147.42 um; 58381 cells; ideal clock
crieff_rbc-11,crieff_rbc,clock tree,5.6,0.0,8.8,,,10775.1,1325ced,propagated clock and estimated wires at both corners
crieff_rbc-11,crieff_rbc,global route,1.8,0.0,9.9,2522,,10926.2,1325ced,2522 gcell edges over the adjusted capacity by 2662 tracks; none over the real one
crieff_rbc-11,crieff_rbc,detailed route,7.9,0.0,20.6,,0,10965.9,1325ced,outer clk pins balanced to 225.6 and 222.3 ps against 219.6 ps at the inner ones (two delay buffers each); routed repair inserted 745 hold buffers; own extraction
crieff_rbc-11,crieff_rbc,hold ECO,7.6,0.0,20.6,,0,10978.8,1325ced,ECO read hold -7.7 ps on 18 ends with the port budgets counted from the routed tree; 191 cells placed and 374 nets routed again; 63795 cells
rbc_bank-11,rbc_bank,placement repair,-30.6,-2843.3,33.8,,,5098.6,0d1401e,RTL 0d1401e: return credit unregistered at the pin and selecting the 256 data flops of the return lane; the flow's own figures
rbc_bank-11,rbc_bank,hold ECO,-68.0,-14056.8,34.9,,,5492.7,0d1401e,worst path spine_return_credit to the return lane's data clock gate enable; the select was moved off the data (baa37d3)
rbc_bank-12,rbc_bank,placement repair,55.2,0.0,34.8,,,5152.2,0b01e71,release 1.1 (RTL baa37d3) by make signoff in a clean clone; the flow's figures; same as the trial build at baa37d3
rbc_bank-12,rbc_bank,clock tree,9.8,0.0,29.9,,,5394.4,0b01e71,
rbc_bank-12,rbc_bank,detailed route,9.2,0.0,32.6,,0,5504.2,0b01e71,
rbc_bank-12,rbc_bank,ECO stage,20.4,0.0,35.2,,0,5553.1,0b01e71,31657 cells; sign-off: setup +33.0 ps SS, hold +14.0 ps FF, SIGNOFF PASS
crieff_rbc-12,crieff_rbc,placement repair,67.3,0.0,30.8,,,10331.2,0b01e71,release 1.1 by make signoff in a clean clone; spine RTL of baa37d3 on the views of rbc_bank-12; 57818 cells
crieff_rbc-12,crieff_rbc,clock tree,0.7,0.0,3.2,,,10719.9,0b01e71,hold repair against the partitions' output budgets (1550 hold buffers); hold against the budgets +20.0 ps
crieff_rbc-12,crieff_rbc,global route,10.3,0.0,7.1,2771,,11056.6,0b01e71,2771 gcell edges over the adjusted capacity by 2846 tracks, none over the real one; 3488 hold buffers in the repair on the global routes
crieff_rbc-12,crieff_rbc,detailed route,12.5,0.0,20.5,,0,11108.2,0b01e71,routed repair 920 hold buffers; hold against the budgets +31.2 ps
crieff_rbc-12,crieff_rbc,hold ECO,12.5,0.0,20.5,,0,11112.4,0b01e71,60 cells placed and 117 nets routed again; 65201 cells
rbc_bank-13,rbc_bank,ECO,20.4,0.0,35.2,,0,,0041f55,second release run of 1.1 by make signoff in a clean clone; every stage and sign-off figure equal to rbc_bank-12
crieff_rbc-13,crieff_rbc,placement repair,52.5,0.0,30.9,,,10331.9,0041f55,second release run of 1.1 by make signoff in a clean clone; spine held at 121.068 um (die 739.044 x 147.42 um as released); 57859 cells
crieff_rbc-13,crieff_rbc,clock tree,21.2,0.0,8.5,,,10762.1,0041f55,1272 hold buffers; hold against the budgets +22.8 ps
crieff_rbc-13,crieff_rbc,global route,12.3,0.0,8.9,2804,,11038.4,0041f55,2804 gcell edges over the adjusted capacity by 2946 tracks, none over the real one; 2817 hold buffers
crieff_rbc-13,crieff_rbc,detailed route,21.2,0.0,20.4,,0,11081.2,0041f55,routed repair 793 hold buffers; hold against the budgets +28.3 ps
crieff_rbc-13,crieff_rbc,hold ECO,21.2,0.0,20.4,,0,11088.3,0041f55,104 cells placed and 189 nets routed again; 64557 cells; flat check: u_bank2/spine_write_data[179] 12.8 ps past its input budget
crieff_rbc-14,crieff_rbc,hold ECO,21.2,0.0,20.4,,0,11087.8,5b5f1b9,the routed top of crieff_rbc-13 with setup repaired against the partition input budgets (15 inputs up to 42.3 ps past them; 40 cells resized; budgets met by 11.5 ps); 142 cells placed and 255 nets routed again
rbc_bank-14,rbc_bank,ECO,20.4,0.0,35.2,,0,,3108a52,third release run of 1.1 by make signoff in a clean clone on a new machine; every stage and sign-off figure equal to rbc_bank-12
crieff_rbc-15,crieff_rbc,placement repair,52.5,0.0,30.9,,,10331.9,3108a52,third release run of 1.1 by make signoff in a clean clone on a new machine; every layout stage equal to crieff_rbc-13; 57859 cells
crieff_rbc-15,crieff_rbc,clock tree,21.2,0.0,8.5,,,10762.1,3108a52,hold against the budgets +22.8 ps
crieff_rbc-15,crieff_rbc,global route,12.3,0.0,8.9,,,11038.4,3108a52,hold against the budgets +10.2 ps
crieff_rbc-15,crieff_rbc,detailed route,21.2,0.0,20.4,,0,11081.2,3108a52,hold against the budgets +28.3 ps
crieff_rbc-15,crieff_rbc,hold ECO,21.2,0.0,20.4,,0,11087.8,3108a52,setup into the partitions repaired against their input budgets as in crieff_rbc-14 (15 inputs up to 42.3 ps past them); 142 cells placed and 255 nets routed again; 64557 cells
rbc_bank-15,rbc_bank,placement repair,47.7,0.0,35.3,,,5069.3,1ae4c0e,release 1.2 (issue control of D1) by make signoff in a clean clone; the flow's figures; same as a build in the working tree
rbc_bank-15,rbc_bank,clock tree,8.2,0.0,30.4,,,5295.4,1ae4c0e,
rbc_bank-15,rbc_bank,detailed route,6.6,0.0,19.6,,0,5442.3,1ae4c0e,
rbc_bank-15,rbc_bank,ECO stage,20.9,0.0,32.9,,0,5522.0,1ae4c0e,31255 cells; sign-off: setup +34.9 ps SS, hold +13.8 ps FF, SIGNOFF PASS
crieff_rbc-16,crieff_rbc,placement,57.4,0.0,32.4,,,10349.8,1ae4c0e,release 1.2 (writeback arbiter of D2) by make signoff in a clean clone; 739.044 x 147.42 um as released
crieff_rbc-16,crieff_rbc,clock tree,7.7,0.0,9.7,,,10761.3,1ae4c0e,hold against the budgets +26.5 ps
crieff_rbc-16,crieff_rbc,global route,31.0,0.0,13.4,,,11049.9,1ae4c0e,hold against the budgets +8.9 ps
crieff_rbc-16,crieff_rbc,detailed route,41.6,0.0,20.6,,0,11090.2,1ae4c0e,hold against the budgets +29.6 ps
crieff_rbc-16,crieff_rbc,ECO,26.8,0.0,20.6,,0,11096.5,1ae4c0e,inputs up to 31.0 ps past the partition budgets repaired; 116 cells placed and 215 nets routed again; 64761 cells; sign-off: setup +30.0 ps SS, hold +19.9 ps FF, SIGNOFF PASS
