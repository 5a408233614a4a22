include = ["signoff/rbc_bank.limits.toml", "signoff/rbc_bank_sources.toml"]
design = "designs/rbc_bank.json"

[files]
synth = "build/rbc_bank/synth/rbc_bank.v"
def = "build/rbc_bank/final/rbc_bank.def"
gds = "build/rbc_bank/final/rbc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbc_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# The sign-off bench's request tags count up from 0 and never reach the upper bits in a run, so
# this bench starts them near the top of their range. Its sequences add what the sign-off runs leave
# out: pseudo-LRU victims in banks 1 and 2, injections in every bank and write-queue entry, release
# entries left by a reset, lines that keep moving under a stream of reads or releases or with every
# writeback credit held, the review run's writes behind older releases of their lines, an eviction
# under a read stream to other sets of its bank, a write-through lane among back-to-back evictions, and
# updates in all eight update entries that release only part of each slot.
[[extra_bench]]
top = "crieff_rbc_tags_tb"
files = [
  "rtl/spine/rbc_config.sv",
  "rtl/spine/rbc_ingress.sv",
  "rtl/spine/rbc_read_issue.sv",
  "rtl/spine/rbc_release_engine.sv",
  "rtl/spine/rbc_reset_sync.sv",
  "rtl/spine/rbc_response_merge.sv",
  "rtl/spine/rbc_return_buffer.sv",
  "rtl/spine/rbc_write_lane.sv",
  "rtl/spine/rbc_writeback.sv",
  "rtl/crieff_rbc.sv",
  "tb/rbc_tb_pkg.sv",
  "tb/rbc_writeback_receiver.sv",
  "tb/crieff_rbc_tb.sv",
  "tests/crieff_rbc_tags_tb.sv",
]
plusargs = [
  "+test=backpressure",
  "+test=random +seed=3",
  "+test=review",
  "+sequence=replacement",
  "+sequence=injections",
  "+sequence=stale_updates",
  "+sequence=read_stream",
  "+sequence=withheld_credits",
  "+sequence=release_stream",
  "+sequence=evict_under_reads",
  "+sequence=through_turn",
  "+sequence=partial_updates",
]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's own reset is a scanned register, so test mode needs no bypass inside it"

# Bounds that the SDC's budgets must keep: its -min at most the first figure, its -max at least the
# second. The budgets themselves (inputs 480 ps late and 10 ps early, outputs 440 ps late and held
# 60 ps, scan_in 480 ps, scan_out 500 ps) are derived in the partition's implementation notes.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["spine_*", "bank_*", "reset"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
