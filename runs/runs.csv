run,level,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,cells,note
quad_route_1,corr_quad,9297268,final,0.486,0.000,0.090,1,0,156324,11552,first route to GDS; sign-off figures; global route left one gcell edge over the adjusted capacity with free tracks
quad_eco_trial,corr_quad,9297268,eco,0.121,0.000,0.101,0,0,,,ECO branch tried on a copy at a 12.2 ns clock from -0.154 ns; not kept
quad_signoff_1,corr_quad,9297268,signoff,0.486,0.000,0.090,0,0,156324,11552,committed configuration; layout checks pass; bench does not build without the SRAM's macro entry
quad_route_2,corr_quad,0dc734b,signoff,0.486,0.000,0.090,1,0,156324,11552,rebuilt with the ECO antenna loop; DEF unchanged; scratch configuration; 23 checks pass; bench reset test and gate-level runs fail in the top's RTL
quad_route_3,corr_quad,aa1250b,final,0.362,0.000,0.082,1,0,156324,11552,ECO and views on the kit's RC rules; figures are the ECO's own reading; DEF unchanged
quad_signoff_2,corr_quad,32da3f2,signoff,0.486,0.000,0.090,1,0,156324,11552,scratch configuration on the routed partition of quad_route_3; 23 checks pass; power 6.83 mW; bench reset test and gate-level runs fail in the top's RTL
quad_route_4,corr_quad,a73add1,signoff,0.353,0.000,0.093,1,0,157809,12070,rebuilt for the lane change (10,777 cells); scratch configuration; 26 checks pass; gate-level runs stop at 7 ns before the reset is seen
top_fp_base,sabine_corr,60181f2,global route,0.538,0.000,0.042,31729,,259269,26904,first floorplan; wide buses; partition routed views
top_fp_gaps,sabine_corr,60181f2,global route,0.655,0.000,0.054,31526,,261033,27011,SRAM columns spread to 138 um gaps
top_fp_strips,sabine_corr,60181f2,global route,1.149,0.000,0.043,17782,,258160,26426,link strip 80 um and band 193 um
top_fp_reserve,sabine_corr,60181f2,global route,1.149,0.000,0.043,14002,,258160,26426,same placement; met4 reserve 10% and met5 none at global route
top_fp_fences_wide,sabine_corr,60181f2,global route,-5.337,-27.092,0.166,166358,,311213,32830,every register group fenced; wire length doubled; dropped
top_fp_narrow_first,sabine_corr,70d00cc,global route,-3.470,-15.391,0.053,68156,,263035,26855,narrow buses on the first floorplan
top_fp_narrow,sabine_corr,70d00cc,global route,-1.823,-1.823,0.043,16822,,243196,24330,narrow buses on spread columns and taller strips
top_fp_channels,sabine_corr,70d00cc,global route,0.986,0.000,0.166,10009,,234600,23623,partition channels and pin strip soft-blocked
top_fp_fences_plan,sabine_corr,70d00cc,global route,0.314,0.000,0.046,11003,,244078,24168,register fences as the plan places them; channels open
top_fp_fences_blocked,sabine_corr,70d00cc,global route,-0.747,-1.843,0.165,19090,,257112,25669,register fences with channels blocked; dropped
top_fp_outline_1640,sabine_corr,70d00cc,global route,-0.102,-0.102,0.125,5412,,237774,23731,outline 1640 um high; link strip 114 um
top_fp_outline_1680,sabine_corr,70d00cc,global route,0.814,0.000,0.146,812,,233775,23242,outline 1680 um high; link strip 154 um
top_fp_pin_rows,sabine_corr,70d00cc,global route,0.944,0.000,0.045,1006,,230758,22885,pin strip kept with rows; lane buffer slew misses halved
top_fp_mouths,sabine_corr,70d00cc,global route,1.092,0.000,0.045,618,,241767,24144,middle gap mouths soft-blocked
top_fp_spine_half,sabine_corr,70d00cc,global route,0.781,0.000,0.050,450,,239727,23933,upper half of the spine open for the skid buffer
top_fp_skid_spine,sabine_corr,70d00cc,global route,0.670,0.000,0.046,4576,,236582,23543,skid buffer fenced in the spine; vertical overflow there; dropped
top_fp_pin_30,sabine_corr,70d00cc,global route,0.892,0.000,0.046,172,,240751,24263,pin strip 30 um; 128 dout1 slew misses
top_fp_read_fences,sabine_corr,70d00cc,global route,0.180,0.000,0.046,392,,236011,23476,south strip with rows; port 1 read registers fenced
top_place_1,sabine_corr,108f36b,global route,0.261,0.000,0.046,93,,232793,22917,as built: make top-place top-grt; outline 3200 x 1680 um; all overflow edges keep free tracks; clock tree and detailed route not run
quad_signoff_3,corr_quad,8883318,signoff,0.363,0.000,0.079,2,0,158727,11729,output buf_8 at every pin; fixed outline 684.94 x 446.08 um; views extracted as sign-off; 27 checks pass; record refreshed with --record
top_views_d050,sabine_corr,dfdfbaa,global route,-1.598,-22.822,0.078,3530,,,,partition's routed views with the fixed outline before its output buffers; density 0.50; bank 6 add path 1.6 ns short; dropped
top_views_d042,sabine_corr,ee066ee,global route,0.564,0.000,0.047,82,,,,same netlist and views at density 0.42 (0.35 to 0.55 tried); kept
top_route_views,sabine_corr,ee066ee,final,0.551,0.000,0.124,9,0,,,to GDS on the same views; met3 reserve a tenth; partial sign-off failed antenna (1 net on met5) and slew (593 pins; scan_en)
top_route_1,sabine_corr,927c492,final,0.657,0.000,0.129,49,0,265445,27326,make top-final on the partition's hand-off views and GDS; ECO left no limit miss; overflow against the reduced capacity only
top_signoff_1,sabine_corr,927c492,signoff,0.711,0.000,0.128,49,0,265440,,scratch configuration; 24 checks pass; electrical 11 pins up to 14 ps over the slew limit; bench reset seed 5 and gatesim fail in the RTL; crossings needs the reset entry
top_signoff_2,sabine_corr,ad9e032,signoff,0.711,0.000,0.128,49,0,265560,,ECO 5% under the slew limit; 27 checks pass; electrical 6 pins; gatesim registers seed 6 fails on CODE after reset
top_route_2,sabine_corr,aa78eb6,final,0.710,0.000,0.113,49,0,266044,27427,ECO on an OpenROAD extraction of the routed DEF; figures are the ECO's before repair
top_signoff_3,sabine_corr,aa78eb6,signoff,0.711,0.000,0.131,49,0,266044,27427,28 checks pass; failed gatesim (CODE after reset; RTL) levels (partition's run says FAIL) and record; IR 0.52%; power 128.0 mW
quad_route_5,corr_quad,7e5c9ff,final,1.189,0.000,0.098,2,0,159151,11627,clock gates of the code store and zone table run in reset; rebuilt to GDS and views
quad_signoff_4,corr_quad,275627a,signoff,1.189,0.000,0.098,2,0,159151,11627,SIGNOFF PASS with --record: 27 checks pass
top_route_3,sabine_corr,7e5c9ff,global route,,,,222,,,,rebuilt on the new partition views; 3 pin-strip gcell edges short of real tracks; stopped
top_route_4,sabine_corr,ed83b30,final,0.709,0.000,0.137,695,0,252171,23919,outline 3200 x 1690 um with 10 um of routing above the core; no edge short of tracks; no router violation
top_signoff_4,sabine_corr,9cf049c,signoff,0.638,0.000,0.131,695,0,252171,23919,SIGNOFF PASS with --record: 30 checks pass; IR 0.53%; power 127.7 mW
quad_signoff_5,corr_quad,9cf049c,signoff,1.189,0.000,0.098,2,0,159151,11627,SIGNOFF PASS without --record: 28 checks pass; the record holds
top_signoff_5,sabine_corr,9cf049c,signoff,0.638,0.000,0.131,695,0,252171,23919,FAIL: run beside the partition's sign-off while that rewrote its report folder (lvs inside corr_quad, levels, record power); not a design fault; runs are sequential since
quad_signoff_6,corr_quad,f7013fc,signoff,1.189,0.000,0.098,2,0,159151,11627,clean rebuild of every stage on a new build folder; same figures; SIGNOFF PASS 28 checks
top_signoff_6,sabine_corr,f7013fc,signoff,0.638,0.000,0.131,695,0,252171,23919,clean rebuild after the partition's sign-off; same figures; SIGNOFF PASS 31 checks; own checks failed flat timing and flat port skew as before
quad_signoff_7,corr_quad,48dcd7f,signoff,1.189,0.000,0.098,2,0,159151,11627,shift bound on rst_n 13.6 ns from the flat reset path; --record; SIGNOFF PASS; mutant tag[2] without reset still survives
quad_signoff_8,corr_quad,4f2724d,signoff,1.189,0.000,0.098,2,0,159151,11627,make signoff from an empty build folder; SIGNOFF PASS 28 checks; one mutant survives (cfg_rdata)
top_signoff_7,sabine_corr,4f2724d,signoff,0.638,0.000,0.131,695,0,252171,23919,same make signoff run after the partition's; SIGNOFF PASS 31 checks; no mutant survives; own checks and hand-off pass
quad_release_1,corr_quad,14af7da,signoff,1.189,0.000,0.098,2,0,159151,11627,release 1.0: make signoff in a fresh clone from an empty build folder; --release; SIGNOFF PASS 30 checks; 7 of 7 faults caught; goals on outline and photon rate met
top_release_1,sabine_corr,14af7da,signoff,0.638,0.000,0.131,695,0,252171,23919,release 1.0: same make signoff run after the partition's; --release; SIGNOFF PASS 33 checks; 4 of 4 faults caught; pin order rebuilt equal; own checks and consumer check of the views pass
quad_record_1,corr_quad,14af7da,signoff,1.189,0.000,0.098,2,0,159151,11627,make signoff-record after the release run in the same clone; SIGNOFF PASS 29 checks; runs/signoff.csv written equal to the committed file
top_record_1,sabine_corr,14af7da,signoff,0.638,0.000,0.131,695,0,252171,23919,make signoff-record after the release run in the same clone; SIGNOFF PASS 32 checks; runs/signoff.csv written equal to the committed file
top_trial_trunk,sabine_corr,3e503fb,eco,0.693,0.000,n/r,48,0,251225,24147,release 1.1 trial: clock trunk on met4 and met5 and long nets held to met3 to met5; 11131 repeaters; latency 4.458 ns; top's own power 16.87 mW; settings not committed (runs/sabine_corr/recovery_1_1.rst)
top_trial_lineup,sabine_corr,37999a2,eco,0.696,0.000,n/r,91,0,253066,24231,release 1.1 trial: registers lined up for the clock; 11396 repeaters; latency 4.494 ns; top's own power 16.22 mW
top_trial_big4,sabine_corr,3e503fb,eco,0.283,0.000,n/r,68,0,268908,22466,release 1.1 trial: repair barred from drivers of size 4 and below; 9410 repeaters but 17.25 mW and 15800 um2 more; dropped; settings not committed
top_trial_free,sabine_corr,ea948a5,eco,0.817,0.000,n/r,28,0,n/r,23634,release 1.1 trial: no long-net hold and a trunk rule of our own; latency 5.202 ns; 17.24 mW; dropped; settings not committed
top_record_stopped,sabine_corr,ea948a5,signoff,n/r,n/r,n/r,91,n/r,253066,24231,make signoff --record on top_trial_lineup stopped after crossings (scan chain 8 ended on the reset synchronizer's first stage) and electrical (two trunk nets at 0.522 ns) failed; fixed in 362cf19 and 03627ac
top_trial_dense,sabine_corr,ea948a5,eco,0.451,0.000,n/r,639,0,254749,24576,release 1.1 trial: density 0.50 and power price 2; latency 3.984 ns; top's own power 15.94 mW; settings not committed; committed as e0e878a and 104aef4
top_trial_final,sabine_corr,104aef4,eco,0.453,0.000,0.132,639,0,255372,24687,release 1.1 candidate with the chain end and ECO fixes; sign-off checks run alone pass (crossings antenna slack electrical power routing clocks placement grid macros ir); 15.96 mW
top_record_hole,sabine_corr,104aef4,signoff,0.614,0.000,0.132,639,1,255370,24687,make signoff --record on top_trial_final: every check but drc passed; one met4 hole of 0.12 um2 (m4.7) that the router did not know; fixed in e147c87 by a technology LEF with the kit's hole rules on met3 to met5
quad_record_2,corr_quad,e147c87,signoff,1.189,0.000,0.098,2,0,159151,11627,make signoff --record; partition rebuilt with the new chain-end rule and unchanged; SIGNOFF PASS 29 checks
top_record_2,sabine_corr,e147c87,signoff,0.615,0.000,0.132,639,0,255163,24646,release 1.1 layout: make signoff --record; SIGNOFF PASS 32 checks; runs/signoff.csv renewed; 11770 repeaters; top's own power 15.95 mW of 126.58; flop latency mean 4.093 ns; own checks and consumer check of the views pass
quad_release_2,corr_quad,74753ee,signoff,1.189,0.000,0.098,2,0,159151,11627,release 1.1: make signoff in a fresh clone from an empty build folder; --release; SIGNOFF PASS 30 checks; 7 of 7 faults caught; unchanged from release 1.0
top_release_2,sabine_corr,74753ee,signoff,0.615,0.000,0.132,639,0,255163,24646,release 1.1: same make signoff run after the partition's; --release; SIGNOFF PASS 33 checks; 4 of 4 faults caught; record 17 of 17; own checks and consumer check of the views pass; 11770 repeaters; 15.95 mW of 126.58; latency 4.093 ns
