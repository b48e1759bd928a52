tb/corr_score_pkg.sv
tb/xcheck_tb.sv
