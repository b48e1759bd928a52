name,figure,value
corr_quad,bench_drain_cycles,2048
corr_quad,bench_photons_per_cycle,2
corr_quad,cell_area_um2,159718
corr_quad,core_area_um2,293281
corr_quad,die_area_um2,305538
corr_quad,excepted_endpoints,3244
corr_quad,exceptions,6
corr_quad,hold_slack_ns,0.098199
corr_quad,max_delays_ns,13.6
corr_quad,period_ns,12.8
corr_quad,power_mw,6.82862
corr_quad,setup_slack_ns,0.417504
corr_quad,synth_cells,10591
corr_quad,timed_endpoints,15852
corr_quad,wire_length_um,556268
sabine_corr,bench_drain_cycles,2048
sabine_corr,bench_photons_per_cycle,2
sabine_corr,cell_area_um2,256245
sabine_corr,core_area_um2,5.34332e+06
sabine_corr,die_area_um2,5.408e+06
sabine_corr,excepted_endpoints,1610
sabine_corr,exceptions,8
sabine_corr,hold_slack_ns,0.118063
sabine_corr,max_delays_ns,26.4
sabine_corr,period_ns,12.8
sabine_corr,power_mw,122.561
sabine_corr,setup_slack_ns,0.446143
sabine_corr,synth_cells,11780
sabine_corr,timed_endpoints,17866
sabine_corr,wire_length_um,2.66982e+06
sabine_corr_eco1,bench_drain_cycles,2048
sabine_corr_eco1,bench_photons_per_cycle,2
sabine_corr_eco1,cell_area_um2,259825
sabine_corr_eco1,core_area_um2,5.34332e+06
sabine_corr_eco1,die_area_um2,5.408e+06
sabine_corr_eco1,excepted_endpoints,1642
sabine_corr_eco1,exceptions,8
sabine_corr_eco1,hold_slack_ns,0.11755
sabine_corr_eco1,max_delays_ns,26.4
sabine_corr_eco1,period_ns,12.8
sabine_corr_eco1,power_mw,122.612
sabine_corr_eco1,setup_slack_ns,0.446043
sabine_corr_eco1,synth_cells,13204
sabine_corr_eco1,timed_endpoints,18042
sabine_corr_eco1,top_own_power_mw,12.6143
sabine_corr_eco1,wire_length_um,2.72653e+06
