include = ["signoff/crieff_rbc.limits.toml", "signoff/crieff_rbc_sources.toml"]
design = "design.json"
# The constraint audit of the top alone ran past its 60 minutes in crieff_rbc-10, so every time-out is doubled.
patience = 6

[files]
synth = "build/crieff_rbc/synth/crieff_rbc.v"
def = "build/crieff_rbc/final/crieff_rbc.def"
gds = "build/crieff_rbc/final/crieff_rbc.gds"

[[mode]]
name = "func"
sdc = ["constraints/crieff_rbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crieff_rbc_shift.sdc"]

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
files = ["tb/rbc_tb_pkg.sv", "tb/rbc_writeback_receiver.sv", "tb/crieff_rbc_tb.sv", "tests/crieff_rbc_tags_tb.sv"]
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

[[macro]]
name = "rbc_bank"
lef = "build/rbc_bank/views/rbc_bank.lef"
gds = "build/rbc_bank/final/rbc_bank.gds"
lib = { slow = "build/rbc_bank/views/rbc_bank_slow.lib", fast = "build/rbc_bank/views/rbc_bank_fast.lib", typical = "build/rbc_bank/views/rbc_bank_typical.lib" }
# the partition's own whole run
report = "build/rbc_bank/signoff/report.json"

# reserved fields of the host interface, which the block ignores
[[allow]]
what = "unread_input"
names = [
    "consumer_update_data[31]", "ingress_sideband[31]", "ingress_sideband[32]", "ingress_sideband[33]", "ingress_sideband[34]",
    "ingress_sideband[35]", "ingress_sideband[36]", "ingress_sideband[37]", "ingress_sideband[38]", "ingress_sideband[39]",
    "ingress_sideband[40]", "ingress_sideband[41]", "ingress_sideband[42]", "ingress_sideband[43]", "ingress_sideband[44]",
    "ingress_sideband[45]", "ingress_sideband[46]", "ingress_sideband[47]", "ingress_sideband[48]", "ingress_sideband[49]",
    "ingress_sideband[50]", "ingress_sideband[51]", "ingress_sideband[52]", "ingress_sideband[53]", "ingress_sideband[54]",
    "ingress_sideband[55]", "ingress_sideband[56]", "ingress_sideband[57]", "ingress_sideband[58]", "ingress_sideband[59]",
    "ingress_sideband[60]", "ingress_sideband[61]", "ingress_sideband[62]", "ingress_sideband[63]",
]
reason = "bits 63 to 31 of the ingress sideband and bit 31 of a consumer update are reserved and ignored by the interface"

# the reset synchronizer is two plain flops; test mode bypasses it for scan
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the synchronizer so that the tester controls the reset"
