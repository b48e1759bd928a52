include = "signoff/corr_quad.limits.toml"
design = "designs/corr_quad.json"

[files]
synth = "build/corr_quad/synth/corr_quad.v"
def = "build/corr_quad/results/6_final.def"
gds = "build/corr_quad/results/6_final.gds"

# The bench runs the whole top around u_quad0, so the top's SRAM needs its model here.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/corr_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_quad.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset bypass sits in the top's reset_sync; the port keeps the partition's interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# PORT BUDGETS
# Derived from the top's paths in doc/budgets.rst, and split again from the routed top's needs
# where those overran the first split.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15
input_ns = [0.0, 3.7]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "ev_*"
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "fl_ready"
input_ns = [0.0, 5.2]

[[timing.port]]
name = "fl_*"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 7.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.7]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 9.9]
output_ns = [0.0, 9.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 30.3]
output_ns = [0.0, 30.0]

# FAULTS FROM THE DESIGN REVIEW
# Each patch puts one high-severity finding of doc/design_review.rst (row in the comment) back into the
# partition's RTL; the bench run named in fails must turn from pass to fail.

# Row 2: a lane cycle spent on the end of every zone.
[[fault]]
patch = "tests/faults/quad_marker_cycle.patch"
fails = "bench:run/test=workload,seed=1"

# Row 4: a zone opened before its release, while it should be unarmed.
[[fault]]
patch = "tests/faults/quad_armed_after_close.patch"
fails = "bench:run/test=wrap,seed=3"

# Row 5: a photon-limit copy hands the slot to another zone.
[[fault]]
patch = "tests/faults/quad_overflow_frees_slot.patch"
fails = "bench:run/test=overflow,seed=4"

# Row 10: a lane allowed to skip a zone.
[[fault]]
patch = "tests/faults/quad_lane_skips_zone.patch"
fails = "bench:run/test=dark,seed=8"

# Row 11: last words taken while their zone is not armed.
[[fault]]
patch = "tests/faults/quad_take_unarmed.patch"
fails = "bench:run/test=wrap,seed=3"

# Row 12: lane zone positions not reset with the block.
[[fault]]
patch = "tests/faults/quad_position_not_reset.patch"
fails = "bench:run/test=reset,seed=5"

# No port accepts a transfer in reset: ev_ready raised while the lane is in reset.
[[fault]]
patch = "tests/faults/quad_ready_in_reset.patch"
fails = "bench:run/test=reset,seed=5"
