include = "signoff/fqa_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fqa_top/synth.v"
odb = "build/fqa_top/final.odb"
gds = "build/fqa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fqa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fqa_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fqa_lane_pair"
lef = "build/fqa_lane_pair/views/fqa_lane_pair.lef"
gds = "build/fqa_lane_pair/final.gds"
lib = { slow = "build/fqa_lane_pair/views/fqa_lane_pair_slow.lib", typical = "build/fqa_lane_pair/views/fqa_lane_pair_typical.lib", fast = "build/fqa_lane_pair/views/fqa_lane_pair_fast.lib" }
report = "build/signoff/fqa_lane_pair/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "board resets, asserted and released at any time; each has its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database; no chain crosses a phase, so there are no lockup latches"

# scan_clk also runs the capture gates' enable registers in func mode
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# budgets of the ports that the specification's limits leave to the design
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "desc_ready"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "drain_ready"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.470]

# in shift mode every other port is timed against the tester's 4 ns, as the scan ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
