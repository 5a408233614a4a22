workload-06: the workload goals over 50,000 seeds at depth 2 and 20,000 at depth 4
=================================================================================

Run workload-05 gave the figures of the three missed workload goals as the
range over seeds 1 to 1000 a depth. Those are the extremes of one sample, and
other streams of the same host write and read fewer lines in a window and
refuse more updates. This run gives the figures over many more seeds of the
same testbench. It is ``make check-workload`` at cb1445e, whose RTL is that of
release 1.2 (1ae4c0e), with more seeds and otherwise as the check runs, in
three calls, each into a folder of its own, eight one-thread simulator runs at
a time::

    make check-workload WORKLOAD_SEED_COUNT=20000 THREADS=8 CHECK_WORKLOAD=FOLDER_A
    make check-workload WORKLOAD_DEPTHS=2 WORKLOAD_SEEDS="$(seq -s ' ' 20001 35000)" THREADS=8 CHECK_WORKLOAD=FOLDER_B
    make check-workload WORKLOAD_DEPTHS=2 WORKLOAD_SEEDS="$(seq -s ' ' 35001 50000)" THREADS=8 CHECK_WORKLOAD=FOLDER_C

They took 121, 52 and 46 minutes. Every run printed ``BENCH PASS``, every
call failed on the goals as the check does, and seeds 1 to 1000 gave exactly
the figures of run workload-05 at both depths. The figures below count the
runs of the three calls' ``runs.txt`` together.

Figures
-------

Per 1000 cycles of the 4000-cycle window after 1000 cycles of warm-up:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (goal)
     - Depth 2, seeds 1 to 50,000
     - Depth 4, seeds 1 to 20,000
   * - Lines written (at least 1000)
     - 987 to 1000; under 1000 on 11,605 runs, under 995 on 1,246, under 990 on 36 (987 on two)
     - 990 to 1000; under 1000 on 2,419 runs, under 995 on 113 (990 on seven)
   * - Lines read (at least 1000)
     - 997 to 1000; 999 on 19,361 runs, 998 on 47, 997 on three (seeds 31808, 36684, 48051)
     - 998 to 1000; 999 on 7,903 runs, 998 on 13
   * - Update stall cycles (0)
     - 0 to 7; 1 on 149 runs, 2 on 37, 3 on 10, 4 to 6 on six, 7 on seed 26121
     - 0 to 6; 1 on 67 runs, 2 on 16, 3 on four, 6 on seed 19499
   * - Longest run of refused update cycles
     - 3 cycles (three runs)
     - 3 cycles (one run)
   * - Read-hit latency (at most 13)
     - 12 on every run
     - 12 on every run
   * - Runs that meet every goal
     - 24,219
     - 10,783
   * - Eviction regime, written and read
     - 163 and 163
     - 163 and 163

The sign-off seed (1) meets every goal at both depths.

How far the figures hold
------------------------

The worst figures grow with the sample. Over seeds 1 to 1000 a depth the
worst were 992 lines written, 999 read and 1 refused update cycle; over seeds
1 to 20,000 they were 988 and 990 written, 998 read and 6 refused update
cycles at depths 2 and 4; seeds 20,001 to 50,000 at depth 2 add windows of 987
written, 997 read and 7 refused cycles. The shares of runs below each goal stay
close to those of workload-05 (at depth 2 about a quarter under 1000 written
and two fifths under 1000 read). So the figures above are the worst of these
samples, not bounds, and the design bounds none of the three: longer samples
of the same host can give fewer lines and more stall cycles than the table.

The stall windows of this run were not traced. In every run of it the refused
update cycles come in runs of at most three cycles. The cause of the refused
updates is the one that the simulation probe of workload-05 found (that record,
"Causes"): all eight update entries held after a run of one-line packets has
been read, since an entry frees only once its last invalidate has launched and
an invalidate launches only in a cycle in which its bank launches no read.

Outcome
-------

The three goals stay missed. The README's targets table, the specification's
Verification section, the pending list (``workload``) and the design review's
R10 evidence give the figures of this run, each as the worst of its sample and
not as a bound. ``make check-workload`` still runs seeds 1 to 1000 a depth, and
``make signoff`` its result. No limit, goal or seed count was changed.
