rebuild-01: make signoff and make handoff at 8cff6f9
====================================================

``make signoff`` (without ``--record``) and then ``make handoff`` ran in a
clean clone of 8cff6f9 with an empty build folder, on a machine that held no
earlier build. The RTL, constraints and flow are those of release 1.2
(1ae4c0e); from 2170d0d ``check-workload`` runs seeds 1 to 1000 at
write-queue depths 2 and 4. ``make ci`` ran beside it for its first 21
minutes.

Result
------

- ``make signoff`` ended with exit status 2 after 161 minutes::

    SIGNOFF PASS rbc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crieff_rbc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL workload: depth2: 507 of 1000 workload runs missed a goal: write_lines_per_kilocycle on 226, read_lines_per_kilocycle on 388, consumer_update_stall_cycles on 1
    FAIL workload: depth4: 474 of 1000 workload runs missed a goal: write_lines_per_kilocycle on 141, read_lines_per_kilocycle on 400, consumer_update_stall_cycles on 2

  Every other own check printed ``PASS``: utilization, channels, SLVT, the
  drop sums, read-hit latency, cells, flat timing, scan shift at both levels
  and the four-state check.
- ``make handoff`` ended with exit status 0 after 17 minutes, 39 check lines
  passed and none failed. ``make integration-figures`` on its views left the
  committed tables in ``doc/integration/`` unchanged.

Against the release run
-----------------------

Both levels' sign-off figures that ``runs/signoff.csv`` holds are those of
rbc_bank-15 and crieff_rbc-16, and so is the slack of both modes at every
corner (partition setup +34.9 ps SS, hold +13.8 ps FF; top setup +30.0 ps SS,
hold +19.9 ps FF). The own checks gave the figures of the release run (flat
func SS setup +44.8 ps, hold +32.6 ps; cells 31,255, 64,761 and 189,781), and
the workload figures are those of run workload-05. The DRC deck ran on 45 of
the partition's 225 windows and 222 of the top's 1,110, as in the release
run.

The run took 161 minutes against the release run's 69, most of the
difference in the top's sign-off run (its constraint checks ended at 4,111 s
against 2,005 s); the machine and the run beside it differ, the inputs do
not.
