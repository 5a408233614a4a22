workload-01: the workload at write-queue depths 2 and 4, and the eviction regime
===============================================================================

``make check-workload`` on the frozen RTL (bd4ccae), in the simulator in four
states. It runs the testbench's ``+test=workload`` with seeds 1 to 8 and
``+test=evict_regime`` with seed 1, once with the package's
``WRITE_QUEUE_DEPTH`` at 2 (the design as built) and once at 4, the largest
depth that the specification accepts (review findings R5 and R6). The table
below is the command's ``summary.txt``, written by
``scripts/workload/summary.py``, as printed::

  depth  run                    bench  write_lines_pe read_lines_per consumer_updat read_hit_laten  goals
  depth2 evict_regime.seed1     pass              166            166              -              -  no goal (every write evicts)
  depth2 workload.seed1         pass              999           1000              0             12  missed: write_lines_per_kilocycle
  depth2 workload.seed2         pass              998           1000              0             12  missed: write_lines_per_kilocycle
  depth2 workload.seed3         pass             1000            999              0             12  missed: read_lines_per_kilocycle
  depth2 workload.seed4         pass              990            998              0             12  missed: write_lines_per_kilocycle, read_lines_per_kilocycle
  depth2 workload.seed5         pass              999           1000              0             12  missed: write_lines_per_kilocycle
  depth2 workload.seed6         pass              998            999              0             12  missed: write_lines_per_kilocycle, read_lines_per_kilocycle
  depth2 workload.seed7         pass              998           1000              0             12  missed: write_lines_per_kilocycle
  depth2 workload.seed8         pass              996            999              0             12  missed: write_lines_per_kilocycle, read_lines_per_kilocycle
  depth4 evict_regime.seed1     pass              167            167              -              -  no goal (every write evicts)
  depth4 workload.seed1         pass             1000            999              0             12  missed: read_lines_per_kilocycle
  depth4 workload.seed2         pass             1000           1000              0             12  met
  depth4 workload.seed3         pass             1000            999              0             12  missed: read_lines_per_kilocycle
  depth4 workload.seed4         pass             1000            999              0             12  missed: read_lines_per_kilocycle
  depth4 workload.seed5         pass             1000           1000              0             12  met
  depth4 workload.seed6         pass             1000           1000              0             12  met
  depth4 workload.seed7         pass             1000           1000              0             12  met
  depth4 workload.seed8         pass              997            999              0             12  missed: write_lines_per_kilocycle, read_lines_per_kilocycle
  workload: every run passed its checks

Every run passes the testbench's own checks. The goals (at least 1000 lines
written and 1000 read per 1000 cycles, no update stall, a read-hit latency of
at most 13 cycles) are met in 4 of the 16 workload runs, all at depth 4.
Update stalls and latency meet their goals everywhere.

- Writes: at depth 2 the stalls follow replays of writes whose partial tag
  matches another line of their set; each holds the write-queue head for
  about 7 cycles, and at full load the lines behind it never catch up. Seed 4
  loses 10 lines in a thousand. Depth 4 absorbs all but one seed's. With the
  fold by position that the partial tag used before bd4ccae, the same runs at
  depth 2 gave 990 to 998.
- Reads: the misses are one or two responses in a window of 4000 cycles at a
  saturated response port. The likely cause, not traced, is a writeback
  granted on a bank's return lane, which goes ahead of read responses for two
  beats.
- Eviction regime: with every write evicting, the block writes and reads 166
  lines per 1000 cycles at depth 2 and 167 at depth 4, limited by the one-line
  writeback buffer of each bank (specification, section "Budgets").

So the sustained rate does not yet hold across the accepted depths, and the
write goal stays open (``signoff/pending``).
