kind = "block"
kit = "sky130hd"
cells = 30000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[goal]]
figure = "bench_photons_per_cycle"
min = 2.0

# Outline fixed at RTL freeze: 684.94 x 446.08 um, the partition at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 305500
max = 305600
