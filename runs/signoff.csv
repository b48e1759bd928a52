name,figure,value
corr_quad,bench_drain_cycles,2048
corr_quad,bench_photons_per_cycle,2
corr_quad,cell_area_um2,157809
corr_quad,core_area_um2,295719
corr_quad,die_area_um2,308020
corr_quad,excepted_endpoints,3080
corr_quad,exceptions,6
corr_quad,hold_slack_ns,0.093058
corr_quad,max_delays_ns,17.2
corr_quad,period_ns,12.8
corr_quad,power_mw,6.78646
corr_quad,setup_slack_ns,0.353167
corr_quad,synth_cells,10777
corr_quad,timed_endpoints,15840
corr_quad,wire_length_um,556920
