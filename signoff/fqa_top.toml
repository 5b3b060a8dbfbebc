include = "signoff/fqa_top.limits.toml"
design = "design.json"
patience = 4
# aclk is clk divided by two outside the block, with its rising edges aligned to clk's
related_clocks = [["aclk", "clk"]]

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

# the SRAMs' Liberty without the kit's placeholder power, which the specification
# replaces by the power of power.macro_mw (scripts/macro_liberty.py)
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = { typical = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "fqa_lane_pair"
lef = "build/fqa_lane_pair/views/fqa_lane_pair.lef"
gds = "build/fqa_lane_pair/final.gds"
lib = { slow = "build/fqa_lane_pair/views/fqa_lane_pair_slow.lib", typical = "build/fqa_lane_pair/views/fqa_lane_pair_typical.lib", fast = "build/fqa_lane_pair/views/fqa_lane_pair_fast.lib" }
report = "build/signoff/fqa_lane_pair/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "board resets, asserted and released at any time; each has its own two-flop synchronizer"

# shift leaves scan_en free, so the functional paths into each phase are searched there
[[crossing]]
scheme = "static"
from = ["desc_valid", "desc_data", "drain_valid", "drain_queue", "s_axi_*", "u_clock_control.u_rst_sync.q", "u_broadcast_channel.*", "u_pair*.dec_data", "u_pair*.dec_valid", "u_pair*.full_drop", "u_pair*.desc_ready"]
modes = ["shift"]
reason = "the phases pulse together only with scan_en at 1, when every scan flop takes SI; a functional path is captured only in a capture cycle, on the one phase that CAPTURE_MASK selects, more than a scan_clk period after the last shift edge, and its source (a register of another phase, or an input that the test program holds from the last shift edge) has not changed since that edge (the specification, sections Scan enable and Shift and capture)"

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

# the register map is word-aligned with 16-bit registers, and access permissions are
# not checked (the interface, section Register map)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word-aligned addresses, permissions not checked, registers of 16 bits"

# the responses are OKAY (00) or SLVERR (10) only
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY or SLVERR, never EXOKAY or DECERR"

# the tap select and capture mask are written only with test_mode at 0 and scan_clk
# idle, and are frozen while test_mode is 1
[[crossing]]
scheme = "static"
from = ["u_regfile.capture_mask", "u_regfile.stagger_tap"]
modes = ["func"]
reason = "TEST_CONTROL is written before test with scan_clk idle and frozen in test mode (the specification, section Frozen test control)"

# setup from scan_in is a false path in func mode, where scan_en is 0 and no flop takes SI
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_pair*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in func mode, so the partitions' first scan flops never take what scan_in carries; the chains are timed in shift"
