include = ["signoff/hearne_fdb.limits.toml", "signoff/hearne_fdb.bumps.toml"]
design = "design.json"
# The flat block has about 65,000 cells, so the tools get three times their usual time.
patience = 3

# CI measures the outline on the placed database (-D layout=place).
[vars]
layout = "final"

[files]
synth = "build/flow/synth/hearne_fdb.v"
odb = "build/flow/$layout/hearne_fdb.odb"
gds = "build/flow/gds/hearne_fdb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "thermal_monitor"
lef = "views/thermal_monitor.lef"
lib = { slow = "views/thermal_monitor_ss.lib", typical = "views/thermal_monitor_tt.lib", fast = "views/thermal_monitor_ff.lib" }
model = ["tb/models/thermal_monitor_model.sv"]

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets synchronously to clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
gated_by = ["aclken"]
reason = "both reset pins are asynchronous to clk, and each enters a two-flop synchronizer whose output is used as a synchronous reset; a second two-flop chain of each pin gives the AXI port its copy, and its second stage loads only at aclken edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor/ALARM"]
reason = "the sensor's alarm is an unclocked level; its copy for the TS_ALARM register passes two flip-flops"

[[allow]]
what = "constant_output"
names = ["axi_rresp", "axi_bresp[0]"]
reason = "every read answers OKAY and every write OKAY or SLVERR, as the Interface states, so these bits are always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "the registers are 32-bit words at byte addresses, so address bits 1:0 are ignored, and the protection type is accepted and ignored, as the Interface states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[timing.port]]
name = "aclken"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In func the chip ties scan_in and leaves scan_out unread; they get the
# pass-through's budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The clock gate bench. Coverage and mutants run it, a release does not.
[[extra_bench]]
top = "fdb_gate_tb"
files = ["tests/fdb_gate_monitor.sv", "tests/fdb_gate_tb.sv"]
inc = ["tests"]
plusargs = ["+test=activity", "+test=idle_cases", "+test=shift"]

# Directed cases for the gated hit-and-stale places and pending-insert masks
[[extra_bench]]
top = "fdb_gate_cases_tb"
files = ["tests/fdb_gate_cases_tb.sv"]
inc = ["tests"]
plusargs = ["+test=place_fold", "+test=verify_narrow"]
