# fqa_top: the admission unit with its four partitions
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% at 1x load (3% at 1.25x)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "desc_valid"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "desc_data"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "drain_valid"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "drain_queue"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 67500                        # 5:1 strip from partitions at 53% utilization: about 584 x 115.6 um
