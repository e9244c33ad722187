# Store bank partition sign-off

include = "signoff/rse_bank.limits.toml"
design = "designs/rse_bank.json"
patience = 2

# Layout build folder, which CI gives with -D
[vars]
build = "build/flow"

[files]
synth = "$build/rse_bank/synth/rse_bank.v"
def = "$build/rse_bank/results/6_final.def"
gds = "$build/rse_bank/results/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

# The checkpoint macros sit in the top's RTL, which the bank's bench builds around it
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["constraints/rse_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rse_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_bank.sdc"]

# Store request and BIST broadcast from the top's E1 registers
[[timing.port]]
name = ["rst_n", "req_*", "bist_valid", "bist_write", "bist_row*", "bist_data", "bist_check"]
modes = ["func", "bist"]
input_ns = [0.0, 0.75]

# Read data and BIST result towards the top's E5 registers
[[timing.port]]
name = ["rd_*", "bist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.75]

# Scan ports, a quarter of the core period outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.294]
output_ns = [0.0, 0.294]

# Scan shift at 10 ns, with the functional ports at their own budgets
[[timing.port]]
name = ["rst_n", "req_*", "bist_valid", "bist_write", "bist_row*", "bist_data", "bist_check", "rd_*", "bist_fail*"]
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["mbist_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
