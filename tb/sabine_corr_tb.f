tb/corr_score_pkg.sv
tb/sabine_corr_tb.sv
