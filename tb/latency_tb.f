tb/corr_score_pkg.sv
tb/latency_tb.sv
