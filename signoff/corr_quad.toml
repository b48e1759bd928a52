include = "signoff/corr_quad.limits.toml"
design = "designs/corr_quad.json"

[files]
synth = "build/corr_quad/synth/corr_quad.v"
def = "build/corr_quad/results/6_final.def"
gds = "build/corr_quad/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_quad.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
