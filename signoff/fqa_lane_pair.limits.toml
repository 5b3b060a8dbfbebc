# fqa_lane_pair: two lanes, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the planned 21,000

[limits]
ir_drop_pct = 0.6                  # partition share of 2.4% at 1x load (3% at 1.25x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 11660                        # outline at 53% utilization: about 116.6 x 99.9 um from the routed cell, tap and SRAM area
