run,level,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,placement_violations,cells,utilization_pct,core_um,record,setup_wns_ff_ps,setup_tns_ff_ps,hold_tns_ps,hold_wns_ff_ps,hold_tns_ff_ps,router_drc,cell_area_um2,clock_latency_ps
place_part_1,niu_part,first synthesis of 6db30df,placed,-258.0,-1485575.0,-5.0,0.100,0,41243,63.6,76.572 x 178.470,place_first.rst,,,,,,,,
place_part_2,niu_part,first synthesis of 6db30df,placed,10.9,0.0,-4.9,0.100,0,41603,63.9,76.572 x 178.470,place_first.rst,,,,,,,,
place_top_1,niu,first synthesis of 6db30df,placed,-80.3,-400.1,-5.1,0.099,0,27863,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
place_part_3,niu_part,first synthesis of 6db30df,placed,6.6,0.0,-5.1,0.100,0,41921,64.2,76.572 x 178.470,place_first.rst,,,,,,,,
place_top_2,niu,first synthesis of 6db30df,placed,-28.8,-84.7,-5.5,0.099,0,27654,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
place_part_4,niu_part,first synthesis of 6db30df,placed,14.3,0.0,-9.0,0.099,0,41491,64.0,76.572 x 178.470,place_first.rst,,,,,,,,
place_top_3,niu,first synthesis of 6db30df,placed,-24.1,-24.1,-4.7,0.099,0,27295,75.8,348.300 x 219.780,place_first.rst,,,,,,,,
place_part_5,niu_part,first synthesis of 6db30df,placed,12.3,0.0,15.4,0.099,0,42106,64.3,76.572 x 178.470,place_first.rst,,,,,,,,
place_top_5,niu,first synthesis of 6db30df,placed,8.8,0.0,18.9,0.099,0,28112,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
place_part_6,niu_part,first synthesis of 6db30df,placed,-33.8,-1015.6,15.6,0.099,0,42405,64.2,76.572 x 178.470,place_first.rst,,,,,,,,
place_top_6,niu,first synthesis of 6db30df,placed,-113.5,-167.5,20.1,0.099,0,28113,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
place_top_7,niu,first synthesis of 6db30df,placed,-4.3,-4.3,18.9,0.099,0,28112,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
place_top_8,niu,first synthesis of 6db30df,placed,-17.4,-17.4,19.7,0.099,0,28112,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
place_top_9,niu,first synthesis of 6db30df,placed,-19.3,-19.3,20.1,0.099,0,28112,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
place_top_10,niu,first synthesis of 6db30df,placed,-31.6,-31.6,22.4,0.099,0,27889,75.9,348.300 x 219.780,place_first.rst,,,,,,,,
cts_part_1,niu_part,synthesis of 27c2575,cts,-110.7,-2037.8,10.3,,0,57960,68.9,82.836 x 193.320,route_first.rst,23.5,0.0,0.0,1.1,0.0,,8486.4,409.6
cts_part_2,niu_part,synthesis of 27c2575,cts,2.6,0.0,32.2,,0,56712,68.1,82.836 x 193.320,route_first.rst,55.6,0.0,0.0,14.0,0.0,,8353.4,313.2
groute_part_1,niu_part,synthesis of 27c2575,global_route,17.3,0.0,31.8,7,0,57545,68.4,82.836 x 193.320,route_first.rst,58.2,0.0,0.0,10.3,0.0,,8402.2,
groute_part_2,niu_part,synthesis of 27c2575,global_route,18.5,0.0,32.9,3,0,57593,68.5,82.836 x 193.320,route_first.rst,58.6,0.0,0.0,13.2,0.0,,8416.9,
groute_part_3,niu_part,synthesis of 27c2575,global_route,10.1,0.0,34.6,3,0,57556,68.4,82.836 x 193.320,route_first.rst,58.6,0.0,0.0,13.9,0.0,,8415.6,
groute_part_4,niu_part,synthesis of 27c2575,global_route,-1.8,-1.8,38.3,3,0,56035,67.6,82.836 x 193.320,route_first.rst,54.8,0.0,0.0,13.6,0.0,,8287.4,
route_part_2_place,niu_part,synthesis of 27c2575,placed,-35.2,-75.2,20.0,,0,52719,64.1,82.836 x 193.320,route_first.rst,,,,,,,,
route_part_2_cts,niu_part,synthesis of 27c2575,cts,2.3,0.0,37.6,,0,55452,67.2,82.836 x 193.320,route_first.rst,60.3,0.0,0.0,15.0,0.0,,8217.4,321.3
route_part_2_groute_first,niu_part,synthesis of 27c2575,global_route_before_repair,-4.0,-5.3,32.8,,0,55452,67.2,82.836 x 193.320,route_first.rst,63.6,0.0,0.0,9.8,0.0,,8217.4,
route_part_2_groute,niu_part,synthesis of 27c2575,global_route,0.5,0.0,38.1,0,0,56226,67.7,82.836 x 193.320,route_first.rst,63.7,0.0,0.0,14.3,0.0,,8294.1,
route_part_2_droute,niu_part,synthesis of 27c2575,detailed_route,5.0,0.0,37.8,,0,56226,67.7,82.836 x 193.320,route_first.rst,65.9,0.0,0.0,11.5,0.0,0,8294.1,
route_part_2_final,niu_part,synthesis of 27c2575,final,11.7,0.0,36.8,,0,57024,68.1,82.836 x 193.320,route_first.rst,69.6,0.0,0.0,15.3,0.0,0,8358.6,
route_top_2_cts,niu,synthesis of 4366e7c,cts,-38.8,-321.9,24.2,,0,21059,77.3,373.356 x 234.630,route_first.rst,213.5,0.0,0.0,8.3,0.0,,2809.3,535.4
route_top_2_groute,niu,synthesis of 4366e7c,global_route,-76.2,-1231.6,18.5,0,0,21220,77.3,373.356 x 234.630,route_first.rst,186.4,0.0,0.0,3.2,0.0,,2875.7,
route_top_4_cts,niu,synthesis of 4366e7c,cts,-38.0,-395.8,28.7,,0,21123,77.3,373.356 x 234.630,route_first.rst,216.0,0.0,0.0,6.0,0.0,,2825.2,530.7
route_top_4_groute,niu,synthesis of 4366e7c,global_route,-94.2,-2611.2,22.5,0,0,24610,77.7,373.356 x 234.630,route_first.rst,177.0,0.0,0.0,8.0,0.0,,3182.1,
route_top_4_droute,niu,synthesis of 4366e7c,detailed_route,-137.1,-3024.7,22.9,,0,24610,77.7,373.356 x 234.630,route_first.rst,230.3,0.0,0.0,8.1,0.0,274,3182.1,
route_top_5_cts,niu,synthesis of 4366e7c,cts,-48.4,-476.2,28.3,,0,20668,75.0,373.356 x 241.650,route_first.rst,209.6,0.0,0.0,8.5,0.0,,2790.6,541.8
route_top_5_groute,niu,synthesis of 4366e7c,global_route,-68.3,-1134.0,19.1,0,0,23143,75.3,373.356 x 241.650,route_first.rst,195.0,0.0,0.0,5.5,0.0,,3048.5,
route_top_5_droute,niu,synthesis of 4366e7c,detailed_route,-39.7,-395.6,20.6,,0,23143,75.3,373.356 x 241.650,route_first.rst,235.3,0.0,0.0,6.5,0.0,120,3048.5,
route_top_6_droute,niu,synthesis of 4366e7c,detailed_route,-35.1,-270.2,19.4,,0,23269,75.3,373.356 x 241.650,route_first.rst,230.5,0.0,0.0,5.9,0.0,13885,3074.9,
route_top_7_droute,niu,synthesis of 4366e7c,detailed_route,-20.9,-81.1,31.0,,0,22147,75.1,373.356 x 241.650,route_first.rst,237.6,0.0,0.0,8.9,0.0,18748,2919.7,
route_top_8_droute,niu,synthesis of 4366e7c,detailed_route,-41.0,-117.4,19.6,,0,22404,75.2,373.356 x 241.650,route_first.rst,243.3,0.0,0.0,6.6,0.0,16961,2972.9,
route_part_3_cts,niu_part,synthesis of 00d68e3 with uncommitted RTL edits,cts,2.4,0.0,32.0,,0,54477,67.3,82.890 x 193.320,route_first.rst,73.8,0.0,0.0,15.0,0.0,,8234.6,316.5
route_part_3_global_route_before_repair,niu_part,synthesis of 00d68e3 with uncommitted RTL edits,global_route_before_repair,-15.1,-19.9,28.2,,0,54477,67.3,82.890 x 193.320,route_first.rst,69.9,0.0,0.0,4.8,0.0,,8234.6,
route_part_3_global_route,niu_part,synthesis of 00d68e3 with uncommitted RTL edits,global_route,9.9,0.0,36.7,0,0,55301,67.9,82.890 x 193.320,route_first.rst,75.7,0.0,0.0,14.4,0.0,,8331.3,
route_part_3_detailed_route,niu_part,synthesis of 00d68e3 with uncommitted RTL edits,detailed_route,11.5,0.0,31.1,,0,55301,67.9,82.890 x 193.320,route_first.rst,79.5,0.0,0.0,14.2,0.0,0,8331.3,
route_part_3_final,niu_part,synthesis of 00d68e3 with uncommitted RTL edits,final,13.8,0.0,37.7,,0,56063,68.3,82.890 x 193.320,route_first.rst,78.8,0.0,0.0,15.7,0.0,0,8395.6,304.1
route_top_9_cts,niu,synthesis of 00d68e3 with uncommitted RTL edits,cts,-26.9,-174.2,25.7,,0,20856,75.0,373.572 x 241.650,route_first.rst,215.0,0.0,0.0,6.1,0.0,,2812.7,525.8
route_top_9_global_route_before_repair,niu,synthesis of 00d68e3 with uncommitted RTL edits,global_route_before_repair,-57.7,-996.9,19.9,,0,20856,75.0,373.572 x 241.650,route_first.rst,206.9,0.0,0.0,-3.6,-14.2,,2812.7,
route_top_9_global_route,niu,synthesis of 00d68e3 with uncommitted RTL edits,global_route,-55.0,-482.2,17.4,0,0,22568,75.2,373.572 x 241.650,route_first.rst,213.9,0.0,0.0,8.1,0.0,,2985.2,
route_top_9_detailed_route,niu,synthesis of 00d68e3 with uncommitted RTL edits,detailed_route,-41.5,-600.7,17.4,,0,22568,75.2,373.572 x 241.650,route_first.rst,224.7,0.0,0.0,7.8,0.0,121,2985.2,
route_top_9_final,niu,synthesis of 00d68e3 with uncommitted RTL edits,final,-10.2,-36.6,19.0,,0,22568,75.2,373.572 x 241.650,route_first.rst,240.0,0.0,0.0,8.3,0.0,121,2985.3,505.7
route_part_4_cts,niu_part,synthesis of aa84fd6,cts,5.8,0.0,36.3,,0,55480,67.6,82.890 x 193.320,route_second.rst,74.0,0.0,0.0,14.4,0.0,,8289.8,311.4
route_part_4_global_route,niu_part,synthesis of aa84fd6,global_route,3.4,0.0,40.2,0,0,56247,68.2,82.890 x 193.320,route_second.rst,78.0,0.0,0.0,11.6,0.0,,8388.8,
route_part_4_detailed_route,niu_part,synthesis of aa84fd6,detailed_route,10.4,0.0,39.2,,0,56247,68.2,82.890 x 193.320,route_second.rst,79.6,0.0,0.0,14.4,0.0,0,8388.8,
route_part_4_final,niu_part,synthesis of aa84fd6,final,11.8,0.0,39.6,,0,57068,68.6,82.890 x 193.320,route_second.rst,79.4,0.0,0.0,14.8,0.0,0,8453.9,296.2
route_top_10_cts,niu,synthesis of aa84fd6,cts,-69.2,-317.1,41.4,,0,21730,75.2,373.572 x 241.650,route_second.rst,174.8,0.0,0.0,20.0,0.0,,2929.5,530.6
route_top_10_global_route,niu,synthesis of aa84fd6,global_route,-74.0,-1096.3,42.9,0,0,25599,75.5,373.572 x 241.650,route_second.rst,174.6,0.0,0.0,18.8,0.0,,3225.8,
route_top_10_detailed_route,niu,synthesis of aa84fd6,detailed_route,-43.0,-824.6,43.3,,0,25599,75.5,373.572 x 241.650,route_second.rst,233.2,0.0,0.0,18.4,0.0,2,3225.8,
route_top_10_final,niu,synthesis of aa84fd6,final,-13.4,-60.1,50.7,,0,26164,75.5,373.572 x 241.650,route_second.rst,245.4,0.0,0.0,20.2,0.0,2,3267.4,498.3
route_part_5_cts,niu_part,synthesis of aa84fd6,cts,1.3,0.0,35.7,,0,56176,68.1,82.890 x 193.320,route_second.rst,80.4,0.0,0.0,15.0,0.0,,8368.0,323.8
route_part_5_global_route,niu_part,synthesis of aa84fd6,global_route,8.5,0.0,38.6,0,0,56713,68.6,82.890 x 193.320,route_second.rst,79.0,0.0,0.0,13.2,0.0,,8450.2,
route_part_5_detailed_route,niu_part,synthesis of aa84fd6,detailed_route,13.9,0.0,39.6,,0,56713,68.6,82.890 x 193.320,route_second.rst,79.8,0.0,0.0,14.4,0.0,0,8450.2,
route_part_5_final,niu_part,synthesis of aa84fd6,final,9.5,0.0,44.3,,0,57498,69.0,82.890 x 193.320,route_second.rst,76.6,0.0,0.0,16.2,0.0,0,8515.5,307.6
route_top_12_cts,niu,synthesis of aa84fd6,cts,-51.1,-492.7,19.1,,0,22074,75.1,373.572 x 241.650,route_second.rst,187.3,0.0,0.0,6.5,0.0,,2874.6,510.1
route_top_12_global_route,niu,synthesis of aa84fd6,global_route,-62.3,-351.8,19.4,0,0,22201,75.1,373.572 x 241.650,route_second.rst,196.4,0.0,0.0,4.5,0.0,,2903.0,
route_top_12_detailed_route,niu,synthesis of aa84fd6,detailed_route,-68.0,-95.1,19.6,,0,22201,75.1,373.572 x 241.650,route_second.rst,228.5,0.0,0.0,6.7,0.0,0,2903.0,
route_top_12_final,niu,synthesis of aa84fd6,final,2.8,0.0,19.8,,0,22293,75.1,373.572 x 241.650,route_second.rst,241.9,0.0,0.0,6.8,0.0,0,2910.4,483.6
route_top_13_cts,niu,synthesis of aa84fd6,cts,-43.4,-193.0,19.9,,0,21780,75.1,373.572 x 241.650,route_second.rst,196.7,0.0,0.0,7.1,0.0,,2902.4,527.8
route_top_13_global_route,niu,synthesis of aa84fd6,global_route,-85.9,-1122.3,21.4,0,0,24931,75.5,373.572 x 241.650,route_second.rst,166.5,0.0,0.0,-6.2,-6.2,,3205.4,
route_top_13_detailed_route,niu,synthesis of aa84fd6,detailed_route,-31.0,-764.1,21.7,,0,24931,75.5,373.572 x 241.650,route_second.rst,218.9,0.0,0.0,7.3,0.0,0,3205.4,
route_top_13_final,niu,synthesis of aa84fd6,final,1.2,0.0,21.7,,0,24948,75.5,373.572 x 241.650,route_second.rst,238.4,0.0,0.0,7.9,0.0,0,3205.7,511.6
route_part_6_cts,niu_part,synthesis of 0cc9d8d,cts,2.2,0.0,31.1,,0,56391,68.3,82.890 x 193.320,signoff_second.rst,66.8,0.0,0.0,15.0,0.0,,8393.6,311.5
route_part_6_global_route,niu_part,synthesis of 0cc9d8d,global_route,-0.8,-0.8,33.3,0,0,57021,68.7,82.890 x 193.320,signoff_second.rst,71.3,0.0,0.0,14.2,0.0,,8467.6,
route_part_6_detailed_route,niu_part,synthesis of 0cc9d8d,detailed_route,-1.6,-1.6,30.7,,0,57021,68.7,82.890 x 193.320,signoff_second.rst,74.4,0.0,0.0,15.0,0.0,0,8467.6,
route_part_6_final,niu_part,synthesis of 0cc9d8d,final,1.1,0.0,44.6,,0,57795,69.1,82.890 x 193.320,signoff_second.rst,74.5,0.0,0.0,15.3,0.0,0,8533.0,299.8
route_top_14_cts,niu,synthesis of 0cc9d8d,cts,3.8,0.0,21.4,,0,20593,75.0,373.572 x 241.650,signoff_second.rst,233.3,0.0,0.0,2.6,0.0,,2759.7,497.4
route_top_14_global_route,niu,synthesis of 0cc9d8d,global_route,-1.7,-1.7,19.0,0,0,21725,75.1,373.572 x 241.650,signoff_second.rst,219.4,0.0,0.0,8.1,0.0,,2875.8,
route_top_14_detailed_route,niu,synthesis of 0cc9d8d,detailed_route,-28.7,-75.7,19.4,,0,21725,75.1,373.572 x 241.650,signoff_second.rst,249.8,0.0,0.0,8.4,0.0,0,2875.8,
route_top_14_final,niu,synthesis of 0cc9d8d,final,6.1,0.0,20.5,,0,21743,75.1,373.572 x 241.650,signoff_second.rst,251.6,0.0,0.0,9.1,0.0,0,2877.1,478.9
route_top_15_cts,niu,synthesis of 0cc9d8d,cts,0.2,0.0,24.6,,0,22728,75.2,373.572 x 241.650,signoff_third.rst,236.5,0.0,0.0,7.1,0.0,,2947.9,535.3
route_top_15_global_route,niu,synthesis of 0cc9d8d,global_route,1.8,0.0,16.7,0,0,24421,75.4,373.572 x 241.650,signoff_third.rst,229.5,0.0,0.0,6.5,0.0,,3149.2,
route_top_15_detailed_route,niu,synthesis of 0cc9d8d,detailed_route,-0.5,-0.8,17.4,,0,24421,75.4,373.572 x 241.650,signoff_third.rst,242.0,0.0,0.0,6.6,0.0,0,3149.2,
route_top_15_final,niu,synthesis of 0cc9d8d,final,4.6,0.0,16.2,,0,24421,75.4,373.572 x 241.650,signoff_third.rst,246.8,0.0,0.0,6.6,0.0,0,3149.2,500.4
route_top_16_cts,niu,synthesis of 0cc9d8d,cts,0.2,0.0,24.6,,0,22728,75.2,373.572 x 241.650,signoff_third.rst,236.5,0.0,0.0,7.1,0.0,,2947.9,535.3
route_top_16_global_route,niu,synthesis of 0cc9d8d,global_route,1.8,0.0,16.7,0,0,24421,75.4,373.572 x 241.650,signoff_third.rst,229.5,0.0,0.0,6.5,0.0,,3149.2,
route_top_16_detailed_route,niu,synthesis of 0cc9d8d,detailed_route,-0.4,-0.8,17.4,,0,24421,75.4,373.572 x 241.650,signoff_third.rst,242.0,0.0,0.0,6.6,0.0,0,3149.2,
route_top_16_final,niu,synthesis of 0cc9d8d,final,4.6,0.0,16.2,,0,24421,75.4,373.572 x 241.650,signoff_third.rst,246.8,0.0,0.0,6.6,0.0,0,3149.2,500.6
route_part_7_global_route,niu_part,synthesis of 728888e,global_route,7.0,0.0,29.0,0,0,56148,67.9,82.890 x 193.320,signoff_release.rst,57.1,0.0,0.0,13.6,0.0,,8341.5,
route_part_7_detailed_route,niu_part,synthesis of 728888e,detailed_route,5.8,0.0,27.1,,0,56148,67.9,82.890 x 193.320,signoff_release.rst,81.7,0.0,0.0,5.7,0.0,0,8341.5,
route_part_7_final,niu_part,synthesis of 728888e,final,16.9,0.0,32.9,,0,56941,68.3,82.890 x 193.320,signoff_release.rst,80.5,0.0,0.0,12.8,0.0,0,8406.2,296.2
route_top_17_final,niu,synthesis of 452aaa7,final,64.8,0.0,15.0,,0,20832,75.1,373.572 x 241.650,signoff_release.rst,266.1,0.0,0.0,4.6,0.0,0,2851.0,501.7
route_top_18_global_route,niu,synthesis of 728888e,global_route,-54.6,-161.8,23.4,0,0,20887,75.0,373.572 x 241.650,signoff_release.rst,199.4,0.0,0.0,0.9,0.0,,2802.0,
route_top_18_detailed_route,niu,synthesis of 728888e,detailed_route,6.1,0.0,23.2,,0,20887,75.0,373.572 x 241.650,signoff_release.rst,223.5,0.0,0.0,7.5,0.0,0,2802.0,
route_top_18_final,niu,synthesis of 728888e,final,15.4,0.0,22.9,,0,20887,75.0,373.572 x 241.650,signoff_release.rst,228.6,0.0,0.0,8.0,0.0,0,2802.0,483.7
route_top_19_global_route,niu,synthesis of d529ae6,global_route,-33.6,-74.7,13.8,0,0,20473,75.0,373.572 x 241.650,signoff_release.rst,224.3,0.0,0.0,0.9,0.0,,2807.2,
route_top_19_detailed_route,niu,synthesis of d529ae6,detailed_route,12.3,0.0,12.0,,0,20473,75.0,373.572 x 241.650,signoff_release.rst,231.2,0.0,0.0,5.4,0.0,0,2807.2,
route_top_19_final,niu,synthesis of d529ae6,final,29.1,0.0,11.5,,0,20473,75.0,373.572 x 241.650,signoff_release.rst,215.2,0.0,0.0,5.0,0.0,0,2807.2,485.1
route_part_8_global_route,niu_part,synthesis of the staging change before its assertions (72c3ebd),global_route,17.3,0.0,36.3,0,0,42645,68.1,74.466 x 173.880,staging_recovery.rst,76.7,0.0,0.0,12.0,0.0,,6285.3,
route_part_8_detailed_route,niu_part,synthesis of the staging change before its assertions (72c3ebd),detailed_route,19.2,0.0,28.7,,0,42645,68.1,74.466 x 173.880,staging_recovery.rst,80.8,0.0,0.0,9.0,0.0,1177,6285.3,
route_part_9_global_route,niu_part,synthesis of the staging change before its assertions (72c3ebd),global_route,15.7,0.0,42.4,0,0,42454,67.7,74.682 x 173.880,staging_recovery.rst,77.6,0.0,0.0,9.6,0.0,,6251.3,
route_part_9_detailed_route,niu_part,synthesis of the staging change before its assertions (72c3ebd),detailed_route,16.9,0.0,43.6,,0,42454,67.7,74.682 x 173.880,staging_recovery.rst,78.0,0.0,0.0,12.7,0.0,0,6251.3,
route_part_9_final,niu_part,synthesis of the staging change before its assertions (72c3ebd),final,18.2,0.0,46.4,,0,43113,68.1,74.682 x 173.880,staging_recovery.rst,78.0,0.0,0.0,13.7,0.0,0,6303.8,313.4
route_top_20_global_route,niu,synthesis of the staging change before its assertions (72c3ebd),global_route,19.5,0.0,20.0,0,0,20292,73.3,340.740 x 222.210,staging_recovery.rst,241.2,0.0,0.0,-1.7,-3.8,,2757.3,
route_top_20_detailed_route,niu,synthesis of the staging change before its assertions (72c3ebd),detailed_route,35.4,0.0,19.7,,0,20292,73.3,340.740 x 222.210,staging_recovery.rst,270.9,0.0,0.0,3.1,0.0,0,2757.3,
route_top_20_final,niu,synthesis of the staging change before its assertions (72c3ebd),final,43.8,0.0,21.9,,0,20417,73.3,340.740 x 222.210,staging_recovery.rst,267.8,0.0,0.0,8.7,0.0,0,2767.1,498.1
route_part_10_global_route,niu_part,synthesis of 72c3ebd,global_route,9.7,0.0,46.9,0,0,42344,67.8,74.682 x 173.880,staging_recovery.rst,77.4,0.0,0.0,10.8,0.0,,6262.3,
route_top_21_global_route,niu,synthesis of 72c3ebd,global_route,26.6,0.0,15.7,0,0,20363,73.3,340.740 x 222.210,staging_recovery.rst,256.2,0.0,0.0,4.7,0.0,,2793.3,
route_part_10_detailed_route,niu_part,synthesis of 72c3ebd,detailed_route,8.6,0.0,39.4,,0,42344,67.8,74.682 x 173.880,staging_recovery.rst,77.7,0.0,0.0,13.2,0.0,0,6262.3,
route_top_21_detailed_route,niu,synthesis of 72c3ebd,detailed_route,68.2,0.0,15.3,,0,20363,73.3,340.740 x 222.210,staging_recovery.rst,280.5,0.0,0.0,5.7,0.0,0,2793.3,
route_part_10_final,niu_part,synthesis of 72c3ebd,final,11.5,0.0,48.1,,0,42992,68.2,74.682 x 173.880,staging_recovery.rst,79.3,0.0,0.0,15.7,0.0,0,6314.4,271.0
route_top_21_final,niu,synthesis of 72c3ebd,final,66.7,0.0,14.6,,0,20363,73.3,340.740 x 222.210,staging_recovery.rst,281.7,0.0,0.0,5.0,0.0,0,2793.3,456.2
route_part_11_global_route,niu_part,synthesis of 736fb79,global_route,15.7,0.0,42.4,0,0,42454,67.7,74.682 x 173.880,signoff_release.rst,77.6,0.0,0.0,9.6,0.0,,6251.3,
route_top_22_global_route,niu,synthesis of 736fb79,global_route,19.5,0.0,20.0,0,0,20292,73.3,340.740 x 222.210,signoff_release.rst,241.2,0.0,0.0,-1.7,-3.8,,2757.3,
route_part_11_detailed_route,niu_part,synthesis of 736fb79,detailed_route,16.9,0.0,43.6,,0,42454,67.7,74.682 x 173.880,signoff_release.rst,78.0,0.0,0.0,12.7,0.0,0,6251.3,
route_top_22_detailed_route,niu,synthesis of 736fb79,detailed_route,35.4,0.0,19.7,,0,20292,73.3,340.740 x 222.210,signoff_release.rst,270.9,0.0,0.0,3.1,0.0,0,2757.3,
route_part_11_final,niu_part,synthesis of 736fb79,final,18.2,0.0,46.4,,0,43113,68.1,74.682 x 173.880,signoff_release.rst,78.0,0.0,0.0,13.7,0.0,0,6303.8,313.4
route_top_22_final,niu,synthesis of 736fb79,final,43.8,0.0,21.9,,0,20417,73.3,340.740 x 222.210,signoff_release.rst,267.8,0.0,0.0,8.7,0.0,0,2767.1,498.1
route_top_23_global_route,niu,synthesis of 1993374,global_route,14.1,0.0,18.6,0,0,21475,73.5,340.740 x 222.210,staging_recovery.rst,228.8,0.0,0.0,5.1,0.0,,2876.4,
route_top_23_detailed_route,niu,synthesis of 1993374,detailed_route,47.4,0.0,16.0,,0,21475,73.5,340.740 x 222.210,staging_recovery.rst,253.9,0.0,0.0,4.2,0.0,0,2876.4,
route_top_23_final,niu,synthesis of 1993374,final,53.3,0.0,15.2,,0,21475,73.5,340.740 x 222.210,staging_recovery.rst,257.5,0.0,0.0,3.5,0.0,0,2876.4,510.0
eco_part_1,niu_part,synthesis of 7488ac9 with eco/rtl.patch,final,18.1,0.0,46.5,,0,43272,68.2,74.682 x 173.880,eco_release_1_2.rst,77.9,0.0,0.0,13.8,0.0,0,6315.3,313.6
eco_top_1,niu,synthesis of 7488ac9 with eco/rtl.patch,final,53.3,0.0,15.2,,0,21475,73.5,340.740 x 222.210,eco_release_1_2.rst,257.5,0.0,0.0,3.5,0.0,0,2876.4,510.0
route_part_12_global_route,niu_part,synthesis of 3fb975a,global_route,11.9,0.0,39.2,0,0,43996,68.8,74.682 x 173.880,signoff_release.rst,79.3,0.0,0.0,11.3,0.0,,6398.8,
route_top_24_global_route,niu,synthesis of 3fb975a,global_route,11.4,0.0,15.7,0,0,21672,73.5,340.740 x 222.210,signoff_release.rst,236.6,0.0,0.0,-1.0,-1.8,,2916.0,
route_part_12_final,niu_part,synthesis of 3fb975a,final,11.0,0.0,41.6,,0,44629,69.2,74.682 x 173.880,signoff_release.rst,81.1,0.0,0.0,12.3,0.0,0,6451.8,306.2
route_top_24_final,niu,synthesis of 3fb975a,final,37.5,0.0,26.3,,0,22749,73.6,340.740 x 222.210,signoff_release.rst,260.7,0.0,0.0,11.9,0.0,0,2999.0,504.4
route_part_13_global_route,niu_part,synthesis of 1959e1f,global_route,11.8,0.0,37.9,0,0,43719,68.5,74.682 x 173.880,signoff_release.rst,79.6,0.0,0.0,12.4,0.0,,6357.5,
route_top_25_global_route,niu,synthesis of 1959e1f,global_route,16.7,0.0,19.9,0,0,21340,73.4,340.740 x 222.210,signoff_release.rst,241.8,0.0,0.0,5.2,0.0,,2861.6,
route_part_13_final,niu_part,synthesis of 1959e1f,final,16.8,0.0,38.2,,0,43719,68.5,74.682 x 173.880,signoff_release.rst,81.0,0.0,0.0,12.8,0.0,0,6357.2,297.8
route_top_25_final,niu,synthesis of 1959e1f,final,29.9,0.0,24.6,,0,22091,73.5,340.740 x 222.210,signoff_release.rst,265.7,0.0,0.0,12.2,0.0,0,2918.6,476.8
route_part_14_global_route,niu_part,synthesis of 0cb3a58,global_route,17.0,0.0,33.6,0,0,44096,68.9,74.682 x 173.880,signoff_release.rst,77.5,0.0,0.0,13.4,0.0,,6414.3,
route_part_14_final,niu_part,synthesis of 0cb3a58,final,17.4,0.0,35.4,,0,44096,68.9,74.682 x 173.880,signoff_release.rst,79.0,0.0,0.0,12.7,0.0,0,6414.5,309.5
route_top_26_global_route,niu,synthesis of 0cb3a58,global_route,-0.5,-0.5,17.8,0,0,23651,74.0,340.740 x 222.210,signoff_release.rst,223.5,0.0,0.0,-2.1,-8.7,,3272.7,
route_top_26_final,niu,synthesis of 0cb3a58,final,39.3,0.0,28.0,,0,24813,74.1,340.740 x 222.210,signoff_release.rst,254.1,0.0,0.0,12.2,0.0,0,3363.5,505.7
route_top_27_global_route,niu,synthesis of 2defed4,global_route,-57.5,-784.6,8.7,0,0,23871,74.0,340.740 x 222.210,signoff_release.rst,183.9,0.0,0.0,-5.7,-67.5,,3257.6,
route_top_27_final,niu,synthesis of 2defed4,final,22.8,0.0,24.3,,0,24964,74.1,340.740 x 222.210,signoff_release.rst,246.8,0.0,0.0,11.8,0.0,0,3342.5,510.3
route_top_28_global_route,niu,synthesis of 1c707c3,global_route,6.1,0.0,15.8,0,0,22458,73.7,340.740 x 222.210,signoff_release.rst,235.3,0.0,0.0,6.6,0.0,,3076.6,
route_top_28_final,niu,synthesis of 1c707c3,final,30.3,0.0,27.8,,0,23421,73.8,340.740 x 222.210,signoff_release.rst,263.3,0.0,0.0,11.8,0.0,0,3149.5,502.0
route_part_15_global_route,niu_part,synthesis of 0cb3a58,global_route,17.0,0.0,33.6,0,0,44096,68.9,74.682 x 173.880,signoff_release.rst,77.5,0.0,0.0,13.4,0.0,,6414.3,
route_part_15_final,niu_part,synthesis of 0cb3a58,final,17.4,0.0,35.4,,0,44096,68.9,74.682 x 173.880,signoff_release.rst,79.0,0.0,0.0,12.7,0.0,0,6414.5,309.5
