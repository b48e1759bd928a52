include = ["signoff/sabine_corr.limits.toml", "signoff/sabine_corr_eco1.frozen.toml"]
design = "eco/design.json"

# The routed partition's views; an early run before routing points this at the placed abstract.
[vars]
quad_views = "build/corr_quad/views"

# The patched sources' synthesis, and the frozen top's routed database with the ECO
[files]
synth = "build/sabine_corr_eco1/synth/sabine_corr.v"
def = "build/sabine_corr_eco1/results/6_final.def"
gds = "build/sabine_corr_eco1/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sabine_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabine_corr.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The flow's run-time copy, with antenna gate area on every input pin
lef = "build/sabine_corr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "corr_quad"
lef = "$quad_views/corr_quad.lef"
gds = "build/corr_quad/results/6_final.gds"
lib = { slow = "$quad_views/corr_quad_ss_100C_1v60.lib", typical = "$quad_views/corr_quad_tt_025C_1v80.lib", fast = "$quad_views/corr_quad_ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports carry nothing in the functional mode; the tester gets half the period on each side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# In shift mode the tester shifts at 40 ns and gets half the period on each side of the chains.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Functional ports keep their func budgets in shift mode, since the tester drives them the same way.
[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "ro_*"
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[power]
# Supply pads on the west, south and east edges, one pair every 200 um, each feeding the nearest
# strap end of its rail: met5 at the west and east die edges, met4 at the south edge.
sources.VDD = [["met4", 111.320, 5.700], ["met4", 301.300, 5.700], ["met4", 491.280, 5.700], ["met4", 708.400, 5.700], ["met4", 898.380, 5.700], ["met4", 1088.360, 5.700], ["met4", 1305.480, 5.700], ["met4", 1495.460, 5.700], ["met4", 1712.580, 5.700], ["met4", 1902.560, 5.700], ["met4", 2092.540, 5.700], ["met4", 2309.660, 5.700], ["met4", 2499.640, 5.700], ["met4", 2689.620, 5.700], ["met4", 2906.740, 5.700], ["met4", 3096.720, 5.700], ["met5", 0.500, 138.720], ["met5", 3199.500, 138.720], ["met5", 0.500, 356.320], ["met5", 3199.500, 356.320], ["met5", 0.500, 546.720], ["met5", 3199.500, 546.720], ["met5", 0.500, 737.120], ["met5", 3199.500, 737.120], ["met5", 0.500, 954.720], ["met5", 3199.500, 954.720], ["met5", 0.500, 1145.120], ["met5", 3199.500, 1145.120], ["met5", 0.500, 1335.520], ["met5", 3199.500, 1335.520], ["met5", 0.500, 1553.120], ["met5", 3199.500, 1553.120]]
sources.VSS = [["met4", 97.750, 2.980], ["met4", 287.730, 2.980], ["met4", 504.850, 2.980], ["met4", 694.830, 2.980], ["met4", 911.950, 2.980], ["met4", 1101.930, 2.980], ["met4", 1291.910, 2.980], ["met4", 1509.030, 2.980], ["met4", 1699.010, 2.980], ["met4", 1888.990, 2.980], ["met4", 2106.110, 2.980], ["met4", 2296.090, 2.980], ["met4", 2513.210, 2.980], ["met4", 2703.190, 2.980], ["met4", 2893.170, 2.980], ["met4", 3110.290, 2.980], ["met5", 0.500, 152.320], ["met5", 3199.500, 152.320], ["met5", 0.500, 342.720], ["met5", 3199.500, 342.720], ["met5", 0.500, 533.120], ["met5", 3199.500, 533.120], ["met5", 0.500, 750.720], ["met5", 3199.500, 750.720], ["met5", 0.500, 941.120], ["met5", 3199.500, 941.120], ["met5", 0.500, 1131.520], ["met5", 3199.500, 1131.520], ["met5", 0.500, 1349.120], ["met5", 3199.500, 1349.120], ["met5", 0.500, 1539.520], ["met5", 3199.500, 1539.520]]

[[timing.macro_pin]]
name = ["u_bank*.u_sram/addr0[*]", "u_bank*.u_sram/addr1[*]", "u_bank*.u_sram/wmask0[*]"]
reason = "the SRAM view limits its address and mask pins to a 0.04 ns slew, which no cell meets at the slow corner; the SDC holds them to the 0.5 ns that the view gives its other inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n asserts asynchronously; reset_sync releases it two edges after the pin rises, and the partitions and the top's registers take the released reset"

# ECO TARGETS
# The plan's estimate is 391 cells from the patched synthesis (doc/eco_1.rst, Cells); the ECO may
# add at most twice that, repair buffers included.
[[goal]]
figure = "cells_added"
max = 782

# Nets rerouted, as doc/eco_1.rst derives the bound
[[goal]]
figure = "nets_rerouted"
max = 7430

# The top's own workload power: release 1.3's 12.56 mW plus 0.30 mW
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 12.86

# COMMITTED VIEWS
# The [frozen] table's list of removed cells and added registers is the one that the patch
# script writes.
[[rebuilt]]
committed = "signoff/sabine_corr_eco1.frozen.toml"
built = "build/sabine_corr_eco1/patch/frozen.toml"
