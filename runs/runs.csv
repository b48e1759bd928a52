run,level,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,cells,note
quad_route_1,corr_quad,9297268,final,0.486,0.000,0.090,1,0,156324,11552,first route to GDS; sign-off figures; global route left one gcell edge over the adjusted capacity with free tracks
quad_eco_trial,corr_quad,9297268,eco,0.121,0.000,0.101,0,0,,,ECO branch tried on a copy at a 12.2 ns clock from -0.154 ns; not kept
quad_signoff_1,corr_quad,9297268,signoff,0.486,0.000,0.090,0,0,156324,11552,committed configuration; layout checks pass; bench does not build without the SRAM's macro entry
quad_route_2,corr_quad,0dc734b,signoff,0.486,0.000,0.090,1,0,156324,11552,rebuilt with the ECO antenna loop; DEF unchanged; scratch configuration; 23 checks pass; bench reset test and gate-level runs fail in the top's RTL
quad_route_3,corr_quad,aa1250b,final,0.362,0.000,0.082,1,0,156324,11552,ECO and views on the kit's RC rules; figures are the ECO's own reading; DEF unchanged
quad_signoff_2,corr_quad,32da3f2,signoff,0.486,0.000,0.090,1,0,156324,11552,scratch configuration on the routed partition of quad_route_3; 23 checks pass; power 6.83 mW; bench reset test and gate-level runs fail in the top's RTL
quad_route_4,corr_quad,a73add1,signoff,0.353,0.000,0.093,1,0,157809,12070,"rebuilt for the lane change (10,777 cells); scratch configuration; 26 checks pass; gate-level runs stop at 7 ns before the reset is seen"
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
top_signoff_5,sabine_corr,9cf049c,signoff,0.638,0.000,0.131,695,0,252171,23919,"FAIL: run beside the partition's sign-off while that rewrote its report folder (lvs inside corr_quad, levels, record power); not a design fault; runs are sequential since"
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
top_t12a,sabine_corr,b75368a,global route,,,,5662,,,,release 1.2 trial (uncommitted settings on b75368a): density 0.50; nets held on met3-met5 chosen before placement; cfg_ fence; partition clock delays 0.30 and 0.15 ns; route on the track grid stopped (GRT-0116) with 2406 gcell edges short of tracks at pass 13
top_t12b,sabine_corr,b75368a,global route,,,,1152,,,,release 1.2 trial: nets chosen after global placement and link strip nets free; stopped with 12 edges short
top_t12c,sabine_corr,b75368a,global route,,,,1444,,,,release 1.2 trial: held range met2-met5 at density 0.50; stopped with 13 edges short; 989 tracks vertical in the east channel
top_t12d,sabine_corr,b75368a,eco,,,,117,,,,release 1.2 trial: density 0.45; route on the grid with no edge short; the ECO left 11 slew misses after three rounds
top_t12e,sabine_corr,b75368a,global route,,,,1649,,,,release 1.2 trial: density 0.45 with met3-met5; stopped with 129 edges short
top_t12f,sabine_corr,b75368a,final,0.061,0.000,0.118,516,0,,,release 1.2 trial: clock delays 0.55 0.60 0.40 0.35 ns; sign-off slack check only; budgets over in 20 port groups; port skew 0.45 ns; 2.4% of wire off tracks
top_t12g,sabine_corr,b75368a,global route,,,,818,,,,release 1.2 trial: new partition budgets and budget bounds that kept the view's setup time (-4.6 ns after the tree); stopped with 3 edges short
top_t12h,sabine_corr,b75368a,global route,,,,1029,,,,release 1.2 trial: bounds with the view's setup time taken out; stopped with 1 edge short in the east channel
top_t12i,sabine_corr,b75368a,global route,,,,1981,,,,release 1.2 trial: less reserve in the partition channels by region; the region setting cut capacity further; stopped with 5 short; dropped
top_t12j,sabine_corr,b75368a,global route,,,,219,,,,release 1.2 trial: register port registers fenced under the east channel; 24 edges short after repair's incremental routes
top_t12k,sabine_corr,b75368a,final,0.460,0.000,0.129,157,0,,,release 1.2 trial: density 0.42; sign-off slack check only; ev_ready over budget by up to 0.94 ns; 1.9% of wire off tracks; 13396 repeaters
top_t12l,sabine_corr,b75368a,eco,,,,111,,,,release 1.2 trial: density 0.45 with the port fence 320 x 30 um; the ECO left one slew and one clock slew miss after three rounds
top_t12m,sabine_corr,b75368a,final,0.422,0.000,0.120,232,0,,,release 1.2 trial: density 0.42 with the wide port fence; sign-off slack check only; ev_ready of u_quad0 over by 0.04 ns; 2.5% off tracks; 12236 repeaters; reviewed as the changed plan
quad_record_3,corr_quad,aed660f,signoff,0.386,0.000,0.096,,0,157159,11674,make signoff --record on the budgets split again; SIGNOFF PASS 29 checks
top_record_3,sabine_corr,aed660f,signoff,0.398,0.000,0.119,384,0,250328,24796,make signoff --record; SIGNOFF PASS 32 checks; own checks pass but check-flat-top (run with the check of 61cda6c): the lanes reached the partitions up to 0.157 ns before their mean against a minimum budget of 0 and flat hold 0.045 ns against 0.096; fixed by a lane minimum of -0.2 ns
quad_record_4,corr_quad,8fc19ba,signoff,0.305,0.000,0.086,,0,157465,11677,make signoff --record with the lanes' minimum budget of -0.2 ns; SIGNOFF PASS 29 checks
top_record_4,sabine_corr,8fc19ba,signoff,0.716,0.000,0.113,,0,255765,25135,make signoff --record; SIGNOFF PASS 32 checks; check-flat-top failed on minimum budgets only (lanes of u_quad3 0.290 ns before the partition's mean against -0.2; cfg_lane_error of u_quad2 and ev_ready of u_quad0 held 0.236 and 0.047 ns short of 0 at ss_100C_1v60); every maximum budget held with 0.64 ns or more
quad_record_5,corr_quad,48ad771,signoff,,,,,,,,make signoff --record with the lower minimum budgets; SIGNOFF PASS; its layout is the one signed off in quad_record_6
top_record_5,sabine_corr,48ad771,global route,,,,943,,,,make signoff --record stopped at the top's global route: 5 gcell edges short of tracks in the east partition channel; fixed by less reserve on met2 and met4 (6d9f23c)
top_t12n,sabine_corr,48ad771,final,0.519,0.000,0.129,536,0,,,"release 1.2 trial: met2 reserve 0.15 and met4 0.0 at density 0.42; sign-off slack check; flat budgets (maximum and minimum), port skew and tracks (2.44%) pass; same figures at 6 and 8 threads"
top_t12o,sabine_corr,48ad771,final,0.300,0.000,0.114,246,0,,,release 1.2 trial: as top_t12n at density 0.40; all own checks above pass
quad_record_6,corr_quad,6d9f23c,signoff,0.418,0.000,0.098,,0,159718,11836,release 1.2 record: make signoff --record; partition on the budgets split again with minimums below 0; SIGNOFF PASS 29 checks; runs/signoff.csv renewed
top_record_6,sabine_corr,6d9f23c,signoff,0.519,0.000,0.129,536,0,253210,24885,release 1.2 record: make signoff --record; SIGNOFF PASS 32 checks; every own check passes (flat budgets path by path with 0.92 ns and 0.11 ns of smallest margin; port skew 0.150 ns traced into the partitions; 2.44% of wire off tracks); own-checks-cases 9 of 9; views in both modes pass; 11953 repeaters; top's own power 16.18 mW of 126.18; flop latency mean 4.424 ns
quad_release_3,corr_quad,5378cbf,signoff,0.418,0.000,0.098,,0,159718,11836,release 1.2: make signoff in a fresh clone from an empty build folder; --release; SIGNOFF PASS 30 checks; 7 of 7 faults caught; record 17 of 17; same layout as quad_record_6
top_release_3,sabine_corr,5378cbf,signoff,0.519,0.000,0.129,536,0,253210,24885,release 1.2: same make signoff run after the partition's; --release; SIGNOFF PASS 33 checks; 4 of 4 faults caught; record 17 of 17; own checks and own-checks-cases pass; views of both modes pass; same layout as top_record_6
top_t13a,sabine_corr,bf93bd9,final,,,,,,,,release 1.3 trial: 43 gates over 1551 registers; tree latency 2.42 to 4.35 ns (988 clock buffers); ECO setup 0.295 hold 0.122; power check alone: block 119.42 mW; top's own 9.42 mW; 12627 repeaters
top_t13b,sabine_corr,bf93bd9,cts,,,,,,,,release 1.3 trial: as top_t13a with every gate sized to sdlclkp_4 before the tree; latency 2.32 to 4.18 ns; not taken further
top_t13c,sabine_corr,bf93bd9,route,,,,,5937,,,release 1.3 trial: FIFO entries and drain walk fenced 340 x 110 um in the band; latency 1.73 to 3.63 ns; detailed route stopped at 5937 violations (2480 in the box)
top_t13d,sabine_corr,bf93bd9,grt,,,,,,,,release 1.3 trial: fence 580 x 190 um in the band; global route stopped (1367 nets across 1060 tracks)
top_t13e,sabine_corr,bf93bd9,grt,,,,,,,,release 1.3 trial: fence 440 x 96 um in the link strip; global route stopped (950 nets across 850 tracks)
top_t13f,sabine_corr,bf93bd9,grt,,,,,,,,release 1.3 trial: FIFO in the middle gap of row A; global route stopped (679% at the gap's mouth)
top_t13g,sabine_corr,0ae3702,grt,,,,,,,,release 1.3 trial: fence 450 x 180 um with the trunk rule and a buffer before each gate; global route stopped after repair (GRT-0232)
top_t13h,sabine_corr,a02cc92,final,0.313,0.000,0.109,213,,,,release 1.3 trial: FIFO entries and drain walk free (34 gates) with the trunk rule; partial sign-off: electrical failed (one clock net 0.503 ns round SRAM row A); 121.46 mW; flop latency mean 4.342 ns; 7 gates over 150 ps at tt
top_t13i,sabine_corr,a02cc92,eco,,,,,,,,release 1.3 trial: ECO split of clock nets halfway; the buffer fell over the SRAM; ECO stopped
top_t13j,sabine_corr,a02cc92,eco,-1.172,,,1052,,,,release 1.3 trial: gated registers moved to their group's median row (50 moved) and a buffer at each gate; ECO diverged on the cfg_ bound
top_t13k,sabine_corr,a02cc92,final,0.064,,0.108,566,,,,release 1.3 trial: move held to groups of up to 32 (21 registers); beat stage gate left behind; tree latency 2.27 to 4.14 ns
top_t13l,sabine_corr,7032f9a,signoff,0.279,0.000,0.107,140,0,256460,,release 1.3 record attempt: gates move with their groups; met3 keeps nothing back; SIGNOFF FAIL: rtl (memory cell from the tracker arrays) and faults (row 7 patch); own flat check failed on minimum budgets of u_quad2 and u_quad3
top_t13m,sabine_corr,27f750a,eco,,,,51,,,,release 1.3 trial: tracker arrays at constant indices and later clocks for u_quad2 and u_quad3; ECO stopped on a free-tree clock net at 0.533 ns routed round SRAM row A
top_t13n,sabine_corr,27f750a,eco,-0.053,,0.127,,,,,release 1.3 trial: a buffer in the column gap on clock nets routed round row A; ECO stopped on the cfg_ bound of u_quad0 (-0.053 ns)
top_t13o,sabine_corr,27f750a,eco,-0.058,,0.132,227,,,,release 1.3 trial: bound margin 0.4 ns; gap buffers on the bank pipelines' subtrees made the port 1 read registers late; ECO stopped
quad_record_7,corr_quad,4698919,signoff,0.418,0.000,0.098,,0,159718,,release 1.3 record: make signoff --record; SIGNOFF PASS 29 checks; every figure equal to quad_record_6 (partition unchanged)
top_record_7,sabine_corr,4698919,signoff,0.407,0.000,0.124,,0,264640,,release 1.3 record attempt: SIGNOFF FAIL 31 passed and rtl failed (the RTL reader inferred a two-port memory from the tracker's result queue; fixed in 74284c0); block power 121.87 mW; one partition mutant survived (quad_accumulator.sv:45 gate enable); own checks not reached
top_t13p,sabine_corr,74284c0,grt,,,,,,,,release 1.3 trial: packed tracker queue; global route stopped (GRT-0116) with 795 met2 gcell edges over the reduced capacity at the mouth between u_bank2 and u_quad2 and none short of real tracks
top_t13q,sabine_corr,74284c0,grt,,,,4,,,,release 1.3 trial: as top_t13p with met2 keeping nothing back; global route stopped again (GRT-0116) with 4 gcell edges over (3 short of real tracks) at the same mouth; setting not committed
top_t13r,sabine_corr,0b80973,eco,0.169,0.000,0.119,409,0,,,release 1.3 trial: spine open only in its top 80 um and the register port's channel mouth kept clear; global route closed on the grid; ECO stopped after three rounds with 4 slew misses on two ECO nets routed 2.6 and 1.7 mm in the east channel; not kept
top_t13s,sabine_corr,0b80973,grt,,,,,,,,release 1.3 trial: the readout FIFO's 2317 cells moved into the band after global placement; global route stopped (970 nets across the band's edge above bank 6 against 1174 tracks); not kept
top_t13t,sabine_corr,0b80973,grt,,,,,,,,release 1.3 trial: skid buffer fenced in the spine's top 200 um and the pin strip; global route stopped at 529% in the spine; top_t13u with the read multiplexer moved west: 537%; not kept
top_t13w,sabine_corr,0b80973,grt,,,,,,,,release 1.3 trial: skid fenced in the pin strip only and the spine blocked; global route stopped at 317% at the spine's top (port buffers pushed down the spine); top_t13v with the multiplexer moved: 332%; top_t13x3 with a fence 250 um either side: 847%; not kept
top_t13x,sabine_corr,0b80973,eco,-0.292,,0.126,453,0,,,release 1.3 trial: as top_t13r with the spine half open and link entries moved out of the channels after global placement; ECO stopped in round 3 with 8 slew misses and one setup miss (ECO buffers in the channels routed 1.8 to 2.6 mm); top_t13x4 with the ECO moving new cells out of the channels: 28 misses; not kept
top_t13y,sabine_corr,0b80973,grt,,,,,,,,release 1.3 trial: top_t13x with the read multiplexer moved west; global route stopped (811 nets across the link strip above bank 2 against 848 tracks); not kept
top_t13x5,sabine_corr,0b80973,grt,,,,,,,,release 1.3 trial: link entries moved also out of the pin strip; global route stopped at 233% in the east channel; not kept
top_t13h1,sabine_corr,e5f3476,eco,0.423,0.000,0.086,10,0,,,release 1.3 trial: partition channels blocked for every cell (rows and taps there removed); global route closed with 10 tracks over the reduced capacity; ECO ended after two rounds with no miss; committed as e5f3476
top_t13h2,sabine_corr,e5f3476,place,,,,,,,,release 1.3 trial: spine open only in its top 120 um; stopped at detailed placement; not kept
quad_record_8,corr_quad,e5f3476,signoff,0.418,0.000,0.098,,0,159718,,release 1.3 record attempt: make signoff --record; SIGNOFF PASS 29 checks; every figure equal to quad_record_6 (partition unchanged)
top_record_8,sabine_corr,e5f3476,signoff,0.471,0.000,0.066,10,0,260104,,release 1.3 record attempt: SIGNOFF FAIL 31 passed and placement failed (11 cells at the channel ends 27.6 um from a tap once the channel rows were removed); block power 122.64 mW; own checks: port skew failed (u_quad0 0.68 ns before the mean of 4.774 ns: gap buffers on two trunk nets delayed the other partitions) and flat failed (u_quad0 ev_ready minimum -0.739 ns against -0.250 ns)
top_t13z,sabine_corr,e5f3476,eco,,,,,,,,"release 1.3 trial: two rows at each end of the channel blockages left to global placement only; placement moved, global route 459 tracks over and the ECO stopped; not kept"
top_t13h3,sabine_corr,e5f3476,eco,0.435,0.000,0.107,10,,,,release 1.3 trial: no gap buffers on trunk nets and taps at the channel ends; the ECO's third round left u_bank2.u_sram/dout0[0] 1 fF over its 0.03 pF limit; with four rounds it ended with no miss (bf09adb)
quad_record_9,corr_quad,bf09adb,signoff,0.418,0.000,0.098,,0,159718,,release 1.3 record attempt: make signoff --record; SIGNOFF PASS 29 checks; every figure equal to quad_record_6 (partition unchanged)
top_record_9,sabine_corr,bf09adb,signoff,0.522,0.000,0.101,10,0,258560,,release 1.3 record attempt: SIGNOFF FAIL 31 passed and antenna failed (u_quad3/scan_in[0] met3 side-area ratio 618.63 against 400: the partition's abstract gives that pin's gate area on met4 alone so the layout tool's check skipped the met3 wire); block power 122.61 mW; own checks not reached
quad_record_10,corr_quad,3d7d106,signoff,0.418,0.000,0.098,,0,159718,,release 1.3 record attempt: make signoff --record; SIGNOFF PASS 29 checks; every figure equal to quad_record_6 (partition unchanged)
top_record_10,sabine_corr,3d7d106,signoff,0.522,0.000,0.101,10,0,258560,,release 1.3 record attempt: SIGNOFF PASS 32 checks; block power 122.61 mW; mean clock latency 4.382 ns and port skew 0.295 ns (own check passed); own flat check failed: u_quad0 ev_ready minimum -0.299 ns against -0.250 ns and fl_ outputs -0.141 ns against -0.100 ns at ss_100C_1v60 (u_quad0 0.29 ns before the mean)
quad_record_11,corr_quad,64bf148,signoff,0.418,0.000,0.098,,0,159718,,release 1.3 record attempt: make signoff --record; SIGNOFF PASS 29 checks; every figure equal to quad_record_6 (partition unchanged)
top_record_11,sabine_corr,64bf148,signoff,0.447,0.000,,10,0,257460,,release 1.3 record attempt: SIGNOFF FAIL 31 passed and placement failed (rebuffer6040 at the spine's blockage edge 20.7 um from a tap; no filler near it in its row); block power 122.58 mW; own checks not reached
quad_record_12,corr_quad,ab33f2d,signoff,0.418,0.000,0.098,,0,159718,,release 1.3 record: make signoff --record; SIGNOFF PASS 29 checks; every figure equal to quad_record_6 (partition unchanged)
top_record_12,sabine_corr,ab33f2d,signoff,0.447,0.000,0.104,10,0,257460,24956,"release 1.3 record: SIGNOFF PASS 32 checks; own checks 8 of 8 and their bad inputs 10 of 10, hand-off and consumer check pass; block power 122.58 mW, top's own 12.58 mW; mean clock latency of the top's flops 4.681 ns (bar 4.5 missed); port skew 0.258 ns; 12463 inserted repeaters (bar 11953 missed); smallest flat margin 0.026 ns (minimum, u_quad0 fl_ outputs)"
top_t13la,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: each gate's clkbuf_2 put in before the tree; mean clock latency of the top's flops at the tree stage 4.498 ns against 4.047 on the record layout (make top-tree-latency); not kept
top_t13lb,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: tree builder's estimates from the kit's maximum RC rules; tree 17 to 21 stages and mean 4.671 ns at the tree stage against 4.047; not kept
top_t13lc,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: -max_skew 0.44 (CTS-0911's room for skew on purpose); mean 4.162 ns at the tree stage against 4.047; not kept
top_t13ld,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: -max_skew 0.1; the same tree as the record layout (4.047 ns); not kept
top_t13le,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: -no_timing; mean 4.623 ns at the tree stage; not kept
top_t13lf,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: -max_slew 0.12; mean 4.778 ns at the tree stage; not kept
top_t13lg,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: -load_ratio 0.4; mean 7.206 ns at the tree stage; not kept
top_t13lh,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: -sink_clustering_size 32; mean 4.711 ns at the tree stage; not kept
top_t13li,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: run-time partition views with clock tree paths 0.6 ns shorter; mean 4.224 ns at the tree stage; not kept
top_t13lj,sabine_corr,114ba8e,cts,,,,,,,,release 1.3 latency trial: partition clock pins off the tree while it is built; mean 6.988 ns at the tree stage; not kept
top_t13ra,sabine_corr,114ba8e,final,0.480,0.000,0.124,,,,24799,release 1.3 repeater trial: hold margin 0.05 ns after the tree; 12413 repeaters by the flow's count (716 hold buffers) against 12468 on the record layout; not kept alone
top_t13rb,sabine_corr,114ba8e,final,0.202,0.000,0.084,,,,24579,release 1.3 repeater trial: partition clock aims 0.15 ns later; 12190 repeaters by the flow's count (556 hold buffers); not kept alone
top_t13rc,sabine_corr,114ba8e,final,0.469,0.000,0.120,,,,24483,release 1.3 repeater trial: both; 12094 repeaters by the flow's count (456 hold buffers); sign-off's slack clocks electrical parasitics and corners passed (setup 0.446 ns hold 0.118 ns) and the own port skew (0.322 ns) and flat checks passed; committed as 46e50af
top_t13rd,sabine_corr,114ba8e,final,0.375,0.000,0.089,,,,24794,release 1.3 repeater trial: both with no hold margin after the tree; 12411 repeaters by the flow's count; not kept
top_t13re,sabine_corr,114ba8e,eco,,,,,,,,release 1.3 repeater trial: placement and setup repair spend slack on area (-spend_slack 1); placement repair unchanged (10104 buffers) and the ECO stopped with setup at -1.263 ns; not kept
top_t13rf,sabine_corr,114ba8e,route,,,,92,,,,release 1.3 repeater trial: global placement not driven by timing; 5678 repeaters after placement; global route 92 gcell edges over and detailed route stopped at over 10368 violations; the same with routability-driven placement; not kept
top_t13rg,sabine_corr,114ba8e,grt,,,,112,,,,release 1.3 repeater trial: as top_t13rf at density 0.36; global route 112 gcell edges over; not kept
top_t13rh,sabine_corr,114ba8e,grt,,,,2403,,,,release 1.3 repeater trial: timing-driven placement keeping none of its repair buffers; 6410 repeaters after placement; global route 2403 gcell edges over; not kept
top_t13ri,sabine_corr,114ba8e,eco,,,,37,,,,release 1.3 repeater trial: timing-driven placement keeping its last repair pass only; 11330 repeaters after placement; tree mean latency 5.4 ns at the ECO which stopped on setup; not kept
top_t13r2,sabine_corr,2513bdf,final,0.482,0.000,0.113,,,,24612,release 1.3 repeater trial: both changes with the 0.05 ns hold margin at global route too; 12223 repeaters by the flow's count (590 hold buffers); replaced by 46e50af
quad_record_13,corr_quad,46e50af,signoff,0.418,0.000,0.098,,0,159718,,release 1.3 record: make signoff --record; SIGNOFF PASS 29 checks; every figure equal to quad_record_6 (partition unchanged)
top_record_13,sabine_corr,46e50af,signoff,0.446,0.000,0.118,89,0,256245,24585,"release 1.3 record: SIGNOFF PASS 32 checks; own checks 8 of 8 and their bad inputs 10 of 10, hand-off and consumer check pass; block power 122.56 mW, top's own 12.56 mW (clock tree and gates 6.37, registers 4.56); mean clock latency of the top's flops 4.697 ns (bar 4.5 missed); port skew 0.322 ns; 12089 inserted repeaters, 456 hold buffers (bar 11953 missed); smallest flat margins 1.045 ns max and 0.014 ns min (ev_data[44] of u_quad2 at ss_100C_1v60); 2.09% of wire off the tracks"
quad_release_4,corr_quad,988b5f6,signoff,0.418,0.000,0.098,,0,159718,11836,release 1.3: make signoff in a fresh clone from an empty build folder; --release; SIGNOFF PASS 30 checks; 7 of 7 faults caught; record 17 of 17; same layout as quad_record_13
top_release_4,sabine_corr,988b5f6,signoff,0.446,0.000,0.118,89,0,256245,24585,release 1.3: same make signoff run after the partition's; --release; SIGNOFF PASS 33 checks; 4 of 4 faults caught; record 17 of 17; own checks and own-checks-cases (10 of 10) pass; same layout as top_record_13
top_t14a,sabine_corr,ddeac73,eco,-0.087,,0.117,,,,,"repeater trial after release 1.3: scan_en rebuilt as a tree after global placement (parts of 24 pins within 160 um; 454 leaf and 92 branch buffers); placement moved, tree latency 2.59 to 4.51 ns, 638 hold buffers at the tree and global route; ECO stopped on setup after round 3; not kept"
top_t14b,sabine_corr,ddeac73,final,0.052,0.000,0.112,,,,,repeater trial after release 1.3: scan_en tree after the clock tree in parts of 0.18 pF (289 buf_16); setup repair took out 160 of them and later repairs put 304 back: 434 cells on scan_en; 12172 repeaters by the flow's count (12156 on top_record_13); not kept
top_t14c,sabine_corr,ddeac73,eco,0.395,,0.122,,,,,repeater trial after release 1.3: top_t14b with the tree's cells held; ECO stopped after 4 rounds with one gated subtree net at 0.565 ns (driver sized once); 109 hold buffers padded against crosstalk on ends that met the margin; not kept
top_t14d,sabine_corr,1a5b061,final,0.394,0.000,0.096,,,,,repeater trial after release 1.3: top_t14c with a second sizing step for tree drivers over the limit and no hold padding of ends that meet the ECO's margin; ECO clean after 2 rounds; 350 cells on scan_en; 11768 repeaters by the flow's count (409 hold buffers); final DEF equal to that of the next record run
top_t14la,sabine_corr,1a5b061,cts,,,,,,,,"latency trial after release 1.3: tree builder allowed to copy the clock gates (21 gate copies, 63 gates); tree-stage mean clock latency of the top's flops 4.696 ns against 4.039 on the same commit's own tree (make top-tree-latency); not kept"
top_t14e,sabine_corr,89e2e33,final,0.456,0.000,0.113,,,,,repeater trial after release 1.3 (branch trial-scan-enable): top_t14d with the ECO's hold padding back; 11870 repeaters by the flow's count (513 hold buffers); sign-off slack and parasitics alone (setup and hold from them); own flat check failed on the lanes of u_quad1 and u_quad2 (-0.524 and -0.535 ns against -0.500 ns at ss_100C_1v60); not kept
top_t14f,sabine_corr,89e2e33,final,0.355,0.000,0.118,,,,,"repeater trial after release 1.3 (uncommitted, on the branch's 89e2e33): scan_en tree built in the ECO's first round on the routed record layout; 201 slew buffers on its routed nets, 120 hold buffers padded; 12137 repeaters by the flow's count; nothing saved; not kept"
top_t14g,sabine_corr,eeb4010,final,0.408,0.000,0.119,,,,,"trial after release 1.3 (branch trial-scan-enable): top_t14e with repair on partition view copies whose inputs ask for their minimum budgets; tree stage read the lanes up to 0.340 ns short; 724 hold buffers, 12149 repeaters by the flow's count; not kept"
quad_record_14,corr_quad,1a5b061,signoff,0.418,0.000,0.098,,0,159718,,make signoff --record with the top of top_t14d; SIGNOFF PASS 29 checks; every figure equal to quad_record_13 (partition unchanged)
top_record_14,sabine_corr,1a5b061,signoff,0.450,0.000,0.105,,0,259834,,"make signoff --record: SIGNOFF PASS 32 checks; power 122.57 mW; 11701 inserted repeaters (409 hold buffers, 350 cells on scan_en); own check flat FAILED (lanes of u_quad1 and u_quad2 under their minimum budget at ss_100C_1v60, scan_in[0] of u_quad1, flat hold 0.038 ns at ff_n40C_1v95); other own checks, hand-off and consumer check pass; layout not kept, commits reverted"
top_t14h,sabine_corr,89e2e33,eco,0.434,,0.123,,,,,"trial after release 1.3 (uncommitted, on the branch trial-aims): top_t14e with the partitions' clock cells in pairs, u_quad1 and u_quad2 aiming at 0.83 and 0.82 ns (0.836 and 0.807 ns reached); ECO stopped after 4 rounds with 2 slew misses on the scan enable tree's root net; not kept"
top_t14i,sabine_corr,6b0a3f2,final,0.456,0.000,0.109,,,,,"trial after release 1.3 (branch trial-aims): top_t14h with the tree's nets over 400 um held to met2-met5; ECO clean after 2 rounds; sign-off slack and parasitics alone; own flat check passed (lanes of u_quad1 and u_quad2 0.048 and 0.058 ns over their minimum budget); 12333 repeaters by the flow's count (587 hold buffers, 493 more rebuffer cells than top_t14e); not kept"
quad_release_5,corr_quad,5378cbf,signoff,0.418,0.000,0.098,,0,159718,11836,release 1.2 rebuilt after release 1.3: make signoff in a fresh clone of 5378cbf from an empty build folder; --release; SIGNOFF PASS 30 checks; figures equal to quad_release_3
top_release_5,sabine_corr,5378cbf,signoff,0.519,0.000,0.129,,0,253210,24885,"release 1.2 rebuilt after release 1.3: same make signoff run; --release; SIGNOFF PASS 33 checks; 4 of 4 faults caught; record 17 of 17; own checks, hand-off, consumer check and own-checks-cases (9 of 9) pass; power 126.18 mW"
eco1_try1,sabine_corr_eco1,efaf7bb,signoff,,,,,,,,"first ECO 1 layout (401 cells patched, 286 removed); equiv and rtl FAILED on 61 registers (a routed net's polarity changed by repair, read from the frozen synthesis); clocks FAILED at 0.168 ns on the settings gate's leaf (41 sinks); frozen tb fails the new lock rule; run stopped before report"
eco1_clock_b,sabine_corr_eco1,bc7fef4,eco,,,,,,,,trial: flops over the settings leaf's room hung on the gate's output; ECO stopped after 3 rounds with 14 slew misses of 0.51 ns on that net; not kept
eco1_try2,sabine_corr_eco1,bc7fef4,signoff,0.446,0.000,0.118,,0,259830,25052,"ECO layout with the patch read against the routed netlist and a new leaf driver; every layout, timing, logic and deck check passed (frozen: 730 cells added, 278 removed, 3585 nets rerouted; clock slew 0.147 ns; own power 12.61 mW); bench, coverage, mutants failed with the frozen testbench; record not yet written"
eco1_function_1,sabine_corr_eco1,0a85803,signoff,,,,,,,,"lock, design, bench, coverage, mutants with the patched testbench: design FAILED (15 bench runs, at most 12); bench 15 of 15, coverage 100/99.7%, mutants 100/90% with two control survivors (queue_hold_detected write condition; bank 1 fl_final select)"
eco1_function_2,sabine_corr_eco1,4bc5a75,signoff,,,,,,,,"lock, design, bench, coverage, mutants with the second testbench patch (12 runs, three in parts): all passed; coverage 100/99.70%, mutants 100/95% with one control survivor (the quadrant 3 hold bit of a queue entry, written last by its own result); bank 1 select mutant caught by overflow"
quad_record_15,corr_quad,4bc5a75,signoff,0.418,0.000,0.098,,0,159718,,"release 1.4 record: make signoff --record from an empty build folder; SIGNOFF PASS 29 checks; every figure equal to quad_record_13 (partition unchanged)"
top_record_15,sabine_corr,4bc5a75,signoff,0.446,0.000,0.118,89,0,256245,24585,"release 1.4 record of the frozen top: SIGNOFF PASS 32 checks; every figure equal to top_record_13; own checks 8 of 8, hand-off views of the frozen top and their consumer check pass"
eco1_record_1,sabine_corr_eco1,4bc5a75,signoff,0.446,0.000,0.118,,0,259825,25052,"release 1.4 record of ECO 1: SIGNOFF PASS 32 checks (faults N/A); frozen: 730 cells added, 278 removed, 0 resized, 0 moved, 3585 nets rerouted (stage: 3060, 1919 with pins unchanged); top's own power 12.614 mW; clock slew 0.147 ns; mutants 100/95% (one survivor); own checks on the ECO top 8 of 8 and own-checks-cases 11 of 11; hand-off views from the ECO top pass"
quad_release_6,corr_quad,493080b,signoff,0.418,0.000,0.098,,0,159718,11836,"release 1.4: make signoff in a fresh clone from an empty build folder; --release; SIGNOFF PASS 30 checks; 7 of 7 faults caught; record 17 of 17; same layout as quad_record_13 and quad_record_15"
top_release_6,sabine_corr,493080b,signoff,0.446,0.000,0.118,89,0,256245,24585,"release 1.4, frozen top: same make signoff run; --release; SIGNOFF PASS 33 checks; 4 of 4 faults caught; record 17 of 17; own checks pass; same layout as top_record_13"
eco1_release_1,sabine_corr_eco1,493080b,signoff,0.446,0.000,0.118,,0,259825,25052,"release 1.4, ECO 1 top: same make signoff run; --release; SIGNOFF PASS 33 checks (faults N/A); record 18 of 18; own checks on the ECO top, hand-off views from it and their consumer check pass; own-checks-cases 11 of 11; same layout as eco1_record_1; whole run 47.6 min"
quad_release_7,corr_quad,63443ee,signoff,0.418,0.000,0.098,,0,159718,11836,"release 1.4 with the assertions off from a scan shift until the next reset: make signoff in a fresh clone from an empty build folder; --release; SIGNOFF PASS 30 checks; 7 of 7 faults caught; record 17 of 17; routed netlist EQUIVALENT to the new RTL; same layout as quad_release_6; branch coverage 99.1%"
top_release_7,sabine_corr,63443ee,signoff,0.446,0.000,0.118,89,0,256245,24585,"same make signoff run; --release; SIGNOFF PASS 33 checks; 4 of 4 faults caught; record 17 of 17; routed netlist EQUIVALENT to the new RTL (make top-equiv-final); own checks pass; same layout as top_release_6"
eco1_release_2,sabine_corr_eco1,63443ee,signoff,0.446,0.000,0.118,,0,259825,25052,"same make signoff run; --release; SIGNOFF PASS 33 checks (faults N/A); record 18 of 18; EQUIVALENT to the patched new RTL; own checks, hand-off views and their consumer check pass; own-checks-cases 11 of 11; same layout as eco1_release_1; whole run 73.0 min"
