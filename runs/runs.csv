# ---------------------------------------------------------------------------
# runs.csv: layout runs of both levels, one row a run
# ---------------------------------------------------------------------------
run,level,stage,width,std_cells,area_um2,side_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
part-synth-w12,part,synthesis,12,49141,8015,,,,,,,,synth_01
part-synth-w14,part,synthesis,14,55637,8893,,,,,,,,synth_01
part-synth-w16,part,synthesis,16,61552,9729,,,,,,,,synth_01
top-synth-w12,top,synthesis,12,9845,2777,,,,,,,,synth_01
top-synth-w14,top,synthesis,14,10422,2856,,,,,,,,synth_01
top-synth-w16,top,synthesis,16,11011,2936,,,,,,,,synth_01
part-place-01,part,placement,14,58944,9903,164.16,49.0,-41.2,-260.0,22.6,0,,part_place_01
part-place-02,part,placement,14,56391,9724,157.68,52.1,-34.9,-241.7,35.9,0,,part_place_02
top-place-01,top,placement,14,10468,,251.64,,-272.8,-273.3,40.5,,,top_place_01
part-cts-01,part,clock tree,14,61278,10241,157.68,54.9,-4.9,-53.2,-74.3,,,part_cts_01
top-place-02,top,placement,14,,,325.08,,-4832.6,-2239374.2,-4831.6,8268,,top_place_02
top-place-03,top,placement,14,11442,,325.08,,-36.9,-93.6,40.7,10623,,top_place_02
top-place-04,top,placement,14,11318,,325.08,,1.7,0.0,40.7,0,,top_place_02
top-place-05,top,placement,14,11670,,325.08,,1.9,0.0,41.0,0,,top_place_02
part-place-03,part,placement,12,50003,8813,151.20,51.4,-49.6,-279.4,27.5,0,,part_place_03
part-cts-02,part,clock tree,12,54456,9282,151.20,54.1,-5.6,-49.3,-78.2,,,part_place_03
top-place-06,top,placement,12,10888,,312.12,,0.1,0.0,40.2,0,,top_place_03
part-place-04-gain,part,placement,12,59439,10060,151.20,58.7,-6.1,-103.3,32.1,0,,part_place_04
part-place-04,part,placement,12,50484,8815,151.20,51.4,-39.6,-225.9,27.3,0,,part_place_04
part-cts-03,part,clock tree,12,54904,9275,151.20,54.1,-4.2,-41.6,-68.8,,,part_place_04
top-place-07,top,placement,12,11034,,312.12,,0.1,0.0,40.2,0,,top_place_03
part-route-01,part,routing,12,54904,9275,151.20,54.1,27.7,0.0,-35.9,0,0,part_route_01
part-place-05,part,placement,12,50300,8797,151.20,51.3,-4.0,-22.0,40.6,0,,part_place_05
part-cts-04,part,clock tree,12,54876,,151.20,54.1,-4.2,-34.9,8.8,,,part_place_05
top-cts-01,top,clock tree,12,14877,,312.12,,-2.8,-5.4,2.4,,,top_cts_01
part-route-02,part,routing,12,,,151.20,,-21.3,-279.0,-6.0,0,0,part_route_02
top-route-01,top,routing,12,,,312.12,,,,,0,,top_route_01
top-route-02,top,routing,12,14960,,312.12,,-36.4,-354.9,-6.4,0,169,top_route_01
part-cts-05,part,clock tree,12,,,151.20,,-4.2,-36.3,6.9,,,part_route_03
part-route-03,part,routing,12,56005,7842,151.20,53.3,2.6,0.0,1.4,0,0,part_route_03
part-place-06,part,placement,12,,,151.20,,-4.6,-23.7,40.7,0,,part_route_04
part-cts-06,part,clock tree,12,,,151.20,,-4.5,,7.6,,,part_route_04
part-route-04,part,routing,12,55836,7827,151.20,53.2,12.1,0.0,4.4,0,0,part_route_04
top-place-08,top,placement,12,11421,,312.12,,0.1,0.0,12.9,15,,top_route_03
top-cts-02,top,clock tree,12,,,312.12,,-1.9,,-29.2,,,top_route_03
part-eco-03,part,eco,12,,,151.20,,12.1,,-4.6,,0,part_eco_03
top-place-09,top,placement,12,,,312.12,,-16.8,-21.7,12.9,15,,top_route_03
part-eco-04,part,eco,12,53584,7762,151.20,,12.1,0.0,10.0,,0,part_eco_04
top-place-10,top,placement,12,11420,,312.12,,-16.8,-21.7,12.9,15,,top_route_04
top-cts-03,top,clock tree,12,,,312.12,,-2.1,,-24.7,,,top_route_04
top-groute-04,top,global route,12,,,312.12,,-54.7,,12.0,12,,top_route_04
top-pins-01-before,top,placement,12,,,312.12,,,,,15,,top_pins_01
top-pins-01,top,placement,12,,,312.12,,0.1,0.0,12.9,0,,top_pins_01
top-pins-02,top,placement,12,,,312.12,,0.1,0.0,12.9,0,,top_pins_02
top-pins-02-cts,top,clock tree,12,,,312.12,,-2.2,,-30.4,,,top_pins_02
part-route-05,part,routing,12,,,151.20,,14.1,0.0,-2.4,0,0,part_route_05
part-eco-05,part,eco,12,,,151.20,,14.1,0.0,9.3,,0,part_eco_05
top-place-11,top,placement,12,,,312.12,,0.1,0.0,12.9,0,,top_route_05
top-cts-04,top,clock tree,12,,,312.12,,-2.2,,-25.6,,,top_route_05
top-route-05,top,routing,12,,,312.12,,-14.1,,-14.6,0,2,top_route_05
top-place-12,top,placement,12,,,312.12,,0.1,0.0,12.9,0,,top_route_06
top-cts-05,top,clock tree,12,,,312.12,,-5.9,,-38.5,,,top_route_06
top-route-06,top,routing,12,,,312.12,,-4.0,,-5.0,0,0,top_route_06
top-eco-06,top,eco,12,,,312.12,,4.8,,-19.8,,0,top_eco_06
top-eco-06-round2,top,eco,12,,,312.12,,6.3,0.0,9.6,,0,top_eco_06
top-cts-06,top,clock tree,12,,,312.12,,-5.9,,-43.3,,,top_route_07
top-route-07,top,routing,12,,,312.12,,-4.1,,-5.0,0,0,top_route_07
top-eco-07,top,eco,12,,,312.12,,7.6,,-22.6,,0,top_eco_07
top-eco-07-round2,top,eco,12,,,312.12,,7.5,0.0,10.1,,0,top_eco_07
eco-steps-01,part,eco,12,,,151.20,,,,,,0,eco_steps_01
part-route-06,part,routing,12,,,151.20,,14.1,0.0,-2.4,0,0,clean_01
part-eco-06,part,eco,12,53590,7762,151.20,,14.1,0.0,9.8,,0,clean_01
top-route-08,top,routing,12,,,312.12,,1.3,,-4.8,0,0,clean_01
top-eco-08,top,eco,12,,,312.12,,6.3,0.0,-22.7,,0,clean_01
part-route-07,part,routing,12,,,151.20,,14.1,0.0,-2.4,0,0,clean_02
part-eco-07,part,eco,12,53586,7762,151.20,,14.1,0.0,9.8,,0,clean_02
top-route-09,top,routing,12,,,312.12,,1.3,,-4.8,0,0,clean_02
top-eco-09,top,eco,12,,,312.12,,7.2,0.0,3.9,,,clean_02
part-route-08,part,routing,12,,,151.20,,12.1,0.0,-1.6,0,0,clean_03
part-eco-08,part,eco,12,53581,7762,151.20,,12.1,0.0,10.0,,0,clean_03
top-route-10,top,routing,12,,,312.12,,-4.0,-7.7,-2.2,0,0,clean_03
top-eco-10,top,eco,12,14999,,312.12,,7.5,0.0,0.4,,0,clean_03
top-eco-11,top,eco,12,,,312.12,,7.2,0.0,5.5,,0,eco_patch_01
part-route-09,part,routing,12,,,151.20,,12.1,0.0,-1.6,0,0,clean_05
part-eco-09,part,eco,12,53576,7761,151.20,,12.1,0.0,5.8,,0,clean_05
top-route-11,top,routing,12,,,312.12,,-3.8,-7.5,-2.2,0,0,clean_05
top-eco-12,top,eco,12,14901,,312.12,,8.5,0.0,4.3,,0,clean_05
top-eco-13,top,eco,12,,,312.12,,7.5,0.0,9.8,,0,eco_patch_02
part-route-10,part,routing,12,,,151.20,,12.1,0.0,-1.6,0,0,clean_06
part-eco-10,part,eco,12,53576,7761,151.20,,12.1,0.0,5.8,,0,clean_06
top-route-12,top,routing,12,,,312.12,,-2.2,-3.8,-7.0,0,0,clean_06
top-eco-14,top,eco,12,15061,,312.12,,7.2,0.0,9.3,,0,clean_06
part-route-11,part,routing,12,,,151.20,,14.1,0.0,3.8,0,0,clean_07
part-eco-11,part,eco,12,53586,7762,151.20,,14.1,0.0,9.8,,0,clean_07
top-route-13,top,routing,12,,,312.12,,-6.6,,-6.5,0,0,clean_07
top-eco-15,top,eco,12,15122,,312.12,,6.9,0.0,10.2,,0,clean_07
part-route-12,part,routing,12,,,151.20,,14.1,0.0,3.8,0,0,clean_08
part-eco-12,part,eco,12,53586,7762,151.20,,14.1,0.0,9.8,,0,clean_08
top-route-14,top,routing,12,,,312.12,,-23.3,-38.3,-13.4,0,0,clean_08
top-eco-16,top,eco,12,14962,,312.12,,7.6,0.0,8.2,,0,clean_08
