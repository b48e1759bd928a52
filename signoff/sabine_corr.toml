include = "signoff/sabine_corr.limits.toml"
design = "design.json"

# The routed partition's views; an early run before routing points this at the placed abstract.
[vars]
quad_views = "build/corr_quad/views"

[files]
synth = "build/sabine_corr/synth/sabine_corr.v"
def = "build/sabine_corr/results/6_final.def"
gds = "build/sabine_corr/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sabine_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabine_corr.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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
