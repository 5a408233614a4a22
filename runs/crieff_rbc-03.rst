crieff_rbc-03: the rst_n exceptions in the flow, and the early checks
=====================================================================

The scan swap after the floorplan makes the two synchronizer flops anew, so
the timer dropped the constraints that name ``u_reset_sync.stage1``'s D pin.
The written constraints of the floorplan kept the bound on ``rst_n`` but lost
its hold exception::

  [WARNING STA-3139] write_sdc: 1 exception(s) are left out: all objects of one
  of their lists are gone. The first: set_false_path -hold -from {rst_n} -to
  {u_reset_sync.stage1$_DFF_P_/D}

The floorplan hook now reads the constraints again after the swap, and the
flow's constraints hold both exceptions. This run also took up a new netlist,
synthesized against the partition's rebuilt views from the working tree at
9368e5f, which held uncommitted edits of ``rtl/crieff_rbc.sv``,
``rbc_ingress.sv`` and ``rbc_read_issue.sv``. The before and after figures
therefore differ by more than this change, and the run cannot be rebuilt
exactly from a commit.

=================== ========== ==========
Figure              Before     After
=================== ========== ==========
Synthesized cells   44,759     46,634
Spine width         125.064 um 126.684 um
WNS                 +33.1 ps   +71.3 ps
TNS                 0          0
Hold (ideal clock)  31.7 ps    38.2 ps
Placed cells        54,702     55,192
Cell area           9,846 um2  9,837 um2
Slew violations     1,059      1,042
=================== ========== ==========

The worst path now runs from ``read_request_data[0]`` (400 ps of input delay)
through the bank select to ``u_read_issue.read_request_ready``, with +71.3 ps.
In ``shift`` the worst setup slack is +1,523.0 ps. A trial global routing of
the placed top, outside the flow, left 23 overfull gcell edges and used 54% of
M4.

The sign-off's early checks ran on a copy of this DEF, with a configuration
equal to the project's but for the partition's views, which were taken from
the top's copy, with the slow view standing in for the typical one::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  FAIL  sdc          18 of 20 items passed
          fail derate/func: u_bank0, u_bank1, u_bank2 and 1 more: derated 5%,
          with a typical view only (at least 10% each way)
  PASS  placement    2 of 2 items passed

The derate items were judged with the slow view in the typical view's place,
so whether they pass with a real typical view is not known. The project's own
configuration names a typical view of the partition that the
partition's flow does not write, and its early run stops at the first timing
corner. Not run: the clock tree, routing, extraction and hold repair.
