kind = "block"
kit = "sky130hd"
cells = 26000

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
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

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

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[goal]]
figure = "bench_photons_per_cycle"
min = 2.0

[[goal]]
figure = "bench_drain_cycles"
max = 2048

# Outline fixed at RTL freeze: 3,200 x 1,690 um
[[goal]]
figure = "die_area_um2"
min = 5407000
max = 5409000
