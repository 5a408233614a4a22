include = "signoff/crieff_rbc.limits.toml"
design = "design.json"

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
