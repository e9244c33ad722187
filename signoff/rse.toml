# Top level sign-off

include = "signoff/rse.limits.toml"
design = "designs/rse.json"
patience = 4

# Layout build folder, which CI gives with -D
[vars]
build = "build/flow"

[files]
synth = "$build/rse/synth/rse.v"
def = "$build/rse/results/6_final.def"
gds = "$build/rse/results/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "rse_bank"
lef = "$build/rse_bank/views/rse_bank.lef"
gds = "$build/rse_bank/results/6_final.gds"
lib = { slow = "$build/rse_bank/views/rse_bank_slow.lib", fast = "$build/rse_bank/views/rse_bank_fast.lib", typical = "$build/rse_bank/views/rse_bank_typical.lib" }

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, "u_bank_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement, through each bank's own segment"

# Lockup latches where a chain passes from the APB clock to the core clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that changes clock needs a lockup latch, which holds the last bit of the first clock's segment for half a cycle"

# Crossings between clk and pclk, which scan shift times together
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset passes the rse_reset_sync of its domain, whose scan bypass test_mode holds off"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_req", "u_regs.reg_ack", "u_regs.core_reset_flag", "u_apb.core_reset_taken"]
modes = ["func", "bist"]
reason = "the APB request, its acknowledge, the core's reset flag and the APB slave's taken flag each pass a two-stage rse_sync as a level, and only the reset of the sending side drops the request or the acknowledge before the other side has answered it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_addr", "u_apb.reg_wdata", "u_apb.reg_write"]
modes = ["func", "bist"]
reason = "the APB slave loads address, data and direction only when it launches a request, and holds them while the request is up; the core takes them only after the synchronized request, and after an APB reset the slave launches no new request for at least two pclk cycles (its reset synchronizer), far longer than the three clk cycles in which the core acts on a request that it saw"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
modes = ["func", "bist"]
reason = "read data and error have no reset and load only when the core answers, which after an answer or a core reset waits until the core has seen the request fall, so they hold until the APB slave has taken or dropped the answer, and the APB slave takes them only after the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/rse.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse.sdc"]

# West-edge status outputs, timed as far as the branch port
[[timing.port]]
name = ["rse_ready", "mbist_done", "mbist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.64]

# Scan ports, a quarter of the core period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.294]
output_ns = [0.0, 0.294]

# Scan shift at 10 ns, with the functional ports at their own budgets
[[timing.port]]
name = "wf_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["br_*", "rse_ready", "mbist_done", "mbist_fail"]
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Test controls and resets in shift, a quarter of the shift period outside
[[timing.port]]
name = ["test_mode", "scan_en", "mbist_en", "scan_in*", "scan_out*", "rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
