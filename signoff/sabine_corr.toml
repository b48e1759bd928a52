include = "signoff/sabine_corr.limits.toml"
design = "design.json"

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
lef = "build/corr_quad/views/corr_quad.lef"
gds = "build/corr_quad/results/6_final.gds"
lib = { slow = "build/corr_quad/views/corr_quad_ss_100C_1v60.lib", typical = "build/corr_quad/views/corr_quad_tt_025C_1v80.lib", fast = "build/corr_quad/views/corr_quad_ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
