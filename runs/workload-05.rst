workload-05: the goals of the workload run over 1000 seeds a depth
==================================================================

``make check-workload`` ran the workload at write-queue depths 2 and 4 with
seeds 1 to 8 up to release 1.2. Eight seeds a depth showed the rate misses of
seeds 3 and 4 and no update stall, and the targets table called the stall goal
met. The same host refuses updates and misses the rates on seeds further on.
From commit 2170d0d the check runs seeds 1 to 1000 at each depth, six runs at
a time, and its summary gives each goal's worst figure per depth and the number
of runs that miss it. This run is ``make check-workload`` at 2170d0d, whose RTL
is that of release 1.2 (1ae4c0e), about 9 minutes; the same command with
``WORKLOAD_TRACE=1`` gave the lost cycles by cause. Every run passed its own
checks.

Figures
-------

Per 1000 cycles of the 4000-cycle window, 1000 runs at each depth:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (goal)
     - Depth 2
     - Depth 4
   * - Lines written (at least 1000)
     - 992 to 1000; 1000 on 774 runs, 999 on 75, 995 to 998 on 132, 992 to 994 on 19
     - 992 to 1000; 1000 on 859 runs, 999 on 45, 995 to 998 on 92, 992 to 994 on 4
   * - Lines read (at least 1000)
     - 999 to 1000; 1000 on 612 runs
     - 999 to 1000; 1000 on 600 runs
   * - Update stall cycles (0)
     - 0 to 1; 1 on seed 454
     - 0 to 1; 1 on seeds 454 and 982
   * - Read-hit latency (at most 13)
     - 12 on every run
     - 12 on every run
   * - Runs that meet every goal
     - 493
     - 526
   * - Eviction regime, written and read
     - 163 and 163
     - 163 and 163

The sign-off seed (1) meets every goal at both depths.

Causes
------

Lost cycles summed over the 1000 runs of each depth (loss trace):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cause
     - Depth 2
     - Depth 4
   * - Ingress: eviction waits for the writeback buffer
     - 1739
     - 921
   * - Ingress: write waits for a read of its set
     - 259
     - 87
   * - Ingress: replay
     - 257
     - 89
   * - Ingress: write waits for a release of its set
     - 38
     - 6
   * - Ingress: other (write of its set, issue rate)
     - 11
     - 0
   * - Response: write issued first
     - 302
     - 308
   * - Response: read held behind a write of its set
     - 64
     - 65
   * - Response: response places all taken
     - 44
     - 38
   * - Response: other (return credit, writeback on the lane, unclassified)
     - 22
     - 29

A read that is delivered one cycle late costs one response of the window,
since the host offers one read every cycle and the port returns at most one:
a single late read in 4000 cycles gives 999.

The update stalls were looked at in a simulation probe that is not kept in the
tree. In each stall cycle (seed 454 at depths 2 and 4, cycle 1104; seed 982
at depth 4, cycle 1982) all eight update entries were held, seven by one-line
updates and one by a nine-line update, after a run of one-line packets had been
read. An entry frees only once its last invalidate has launched, and an
invalidate launches only in a cycle in which its bank launches no read.

Outcome
-------

The goals stay missed on about half the runs at each depth; the misses are
listed as ``workload`` in the pending list with these figures, and the README's
targets table marks the three goals missed. No limit, goal or seed count was
changed. The next steps are those of workload-04 for the rates (a second
writeback assembly register in the spine) and, for the update stalls, letting
an update entry free or an invalidate launch beside its bank's reads.
