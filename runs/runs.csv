run,level,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,cells,note
quad_route_1,corr_quad,9297268,final,0.486,0.000,0.090,1,0,156324,11552,first route to GDS; sign-off figures; global route left one gcell edge over the adjusted capacity with free tracks
quad_eco_trial,corr_quad,9297268,eco,0.121,0.000,0.101,0,0,,,ECO branch tried on a copy at a 12.2 ns clock from -0.154 ns; not kept
quad_signoff_1,corr_quad,9297268,signoff,0.486,0.000,0.090,0,0,156324,11552,committed configuration; layout checks pass; bench does not build without the SRAM's macro entry
quad_route_2,corr_quad,0dc734b,signoff,0.486,0.000,0.090,1,0,156324,11552,rebuilt with the ECO antenna loop; DEF unchanged; scratch configuration; 23 checks pass; bench reset test and gate-level runs fail in the top's RTL
quad_route_3,corr_quad,aa1250b,final,0.362,0.000,0.082,1,0,156324,11552,ECO and views on the kit's RC rules; figures are the ECO's own reading; DEF unchanged
quad_signoff_2,corr_quad,32da3f2,signoff,0.486,0.000,0.090,1,0,156324,11552,scratch configuration on the routed partition of quad_route_3; 23 checks pass; power 6.83 mW; bench reset test and gate-level runs fail in the top's RTL
quad_route_4,corr_quad,a73add1,signoff,0.353,0.000,0.093,1,0,157809,12070,rebuilt for the lane change (10,777 cells); scratch configuration; 26 checks pass; gate-level runs stop at 7 ns before the reset is seen
