run,level,segments,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,wall_s,record
01,dpd_lane,3,synth,51087,5464,,,,,,,14.5,35,01_first_synthesis.rst
01,kauai_dpd,3,synth,5193,653,,,,,,,22.8,8,01_first_synthesis.rst
02,dpd_lane,3,place,,,46.9,31.25,0,,,,,305,02_lane_scan_enable.rst
03,dpd_lane,3,place,46112,,46.9,16.37,0,,,,6.1,370,02_lane_scan_enable.rst
04,dpd_lane,3,place,46112,,46.9,16.37,0,,,,6.1,370,03_floorplan_check.rst
05,dpd_lane,2,synth,36849,4017,,,,,,,19.1,30,01_first_synthesis.rst
05,kauai_dpd,2,synth,5178,646,,,,,,,24.6,8,01_first_synthesis.rst
06,kauai_dpd,2,detailed place (failed),,,,,,,,,,345,04_top_fence_and_pins.rst
07,kauai_dpd,2,global place (failed),,,,,,,,,,83,04_top_fence_and_pins.rst
08,kauai_dpd,2,place,6325,,,3.80,0,,,,13.3,55,04_top_fence_and_pins.rst
09,kauai_dpd,2,place,,,47.1,-16.04,-16.04,,,,,80,05_scan_port_buffers.rst
10,kauai_dpd,2,place,,,50.3,-105.56,-2184.98,,,,,80,05_scan_port_buffers.rst
11,dpd_lane,2,place,33347,4054,46.7,43.45,0,,,,10.5,225,05_scan_port_buffers.rst
11,kauai_dpd,2,place,6467,,50.4,4.45,0,,,,13.0,84,05_scan_port_buffers.rst
12,dpd_lane,2,place,33392,,46.8,42.13,0,,,,10.5,219,06_final_placement.rst
12,kauai_dpd,2,place,6467,,50.3,29.41,0,,,,13.0,83,06_final_placement.rst
13,dpd_lane,2,clock tree,33996,4148,47.8,4.8,0,5.2,,,10.3,65,07_lane_clock_tree.rst
13,dpd_lane,2,global route,33996,4148,47.8,-17.9,-57.1,3.5,0,,10.3,30,07_lane_clock_tree.rst
14,dpd_lane,2,global route,34007,4149,47.8,6.6,0,5.1,0,,10.3,50,07_lane_clock_tree.rst
14,dpd_lane,2,detailed route,34007,4149,47.8,95.3,0,-5.8,0,0,10.3,1779,07_lane_clock_tree.rst
15,kauai_dpd,2,global route (scratch build),,,,-76.4,-886.6,5.2,0,,,,09_top_clock_tree.rst
16,dpd_lane,2,detailed route and ECO,34013,4104,47.8,18.5,0,5.1,0,0,10.3,2068,08_lane_to_gds.rst
17,kauai_dpd,2,detailed route and ECO,7076,942,49.9,0.2,0,5.4,0,0,12.1,1429,10_first_signoff.rst
18,dpd_lane,2,detailed route and two ECO rounds,34476,4137,48.2,18.2,0,0.1,0,0,10.2,,11_shift_mode_and_power_grid.rst
19,kauai_dpd,2,detailed route and two ECO rounds,6977,937,49.9,-5.4,-58.9,-15.4,0,0,12.2,,11_shift_mode_and_power_grid.rst
20,dpd_lane,2,clean make signoff: detailed route and ECO at three corners,34478,4137,48.2,18.2,0,0.1,0,0,10.2,3316,12_closure.rst
21,kauai_dpd,2,clean make signoff: detailed route and ECO at three corners,7105,945,51.0,84.0,0,-8.3,0,0,8.9,2248,12_closure.rst
22,dpd_lane,2,clean make signoff: detailed route and three ECO rounds,34480,4138,48.2,18.5,0,2.8,0,0,10.2,3365,13_signoff.rst
23,kauai_dpd,2,clean make signoff: detailed route and three ECO rounds,6865,882,51.0,83.9,0,5.2,0,0,9.2,1791,13_signoff.rst
24,dpd_lane,2,release 1.0.1: views and own checks again on run 13's layout,34480,4138,48.2,18.5,0,2.8,0,0,10.2,,14_views.rst
25,kauai_dpd,2,release 1.0.1: views and own checks again on run 13's layout,6865,882,51.0,83.9,0,5.2,0,0,9.2,2221,14_views.rst
26,kauai_dpd_eco,2,release 1.1 ECO trial 4: ECO stage and the three timing rounds on run 14's build,7094,916,51.0,31.0,0,5.3,0,0,10.4,,15_negate_eco.rst
27,kauai_dpd_eco,2,release 1.1 ECO trial 5: flat hold round on run 14's build,7119,917,51.0,32.7,0,5.3,0,0,10.4,,15_negate_eco.rst
28,dpd_lane,2,release 1.1: clean make signoff of the lane (run 13's layout again),34480,4138,48.2,18.5,0,2.8,0,0,10.2,,16_release_1_1.rst
29,kauai_dpd,2,release 1.1: clean make signoff of the 1.0.1 top (run 13's layout again),6865,882,51.0,83.9,0,5.2,0,0,9.2,,16_release_1_1.rst
30,kauai_dpd_eco,2,release 1.1: clean make signoff of the ECO stage with rounds and flat hold round,7119,917,51.0,32.7,0,5.3,0,0,10.4,1629,16_release_1_1.rst
31,kauai_dpd_eco,2,release 1.1.1: hand-off views held to flat timing on run 16's build (no layout change),7119,917,51.0,32.7,0,5.3,0,0,10.4,205,17_release_1_1_1.rst
32,dpd_lane_1125,2,grade 1125 attempt 1: lane in run 16's build folder (slew window in the runs),,4153,,0.2,0,5.6,,,,,18_g1125.rst
33,kauai_dpd_1125,2,grade 1125 attempt 1: top on attempt 1's lane (flow's final report; chain 18 scan budget missed at global route),,,,3.7,0,5.5,,,,,18_g1125.rst
34,dpd_lane_1125,2,grade 1125 attempt 2: lane with the sign-off driver in its runs and the window in its views,34600,4149,48.3,16.5,0,3.1,0,0,10.2,3190,18_g1125.rst
35,kauai_dpd_1125,2,grade 1125 attempt 2: top with lane clock pin buffers and no hold buffers on host paths,6952,897,51.6,10.2,0,5.0,0,0,4.2,2431,18_g1125.rst
36,dpd_lane,2,release 1.2: clean make signoff of the lane (run 16's sha256),34480,4138,48.2,18.5,0,2.8,0,0,10.2,,19_release_1_2.rst
37,kauai_dpd,2,release 1.2: clean make signoff of the 1.0.1 top (run 16's sha256),6865,882,51.0,83.9,0,5.2,0,0,9.2,,19_release_1_2.rst
38,kauai_dpd_eco,2,release 1.2: clean make signoff of release 1.1's ECO top (run 16's sha256),7119,917,51.0,32.7,0,5.3,0,0,10.4,,19_release_1_2.rst
39,dpd_lane_1125,2,release 1.2: clean make signoff of the grade's lane (as run 18 attempt 2),34600,4149,48.3,16.5,0,3.1,0,0,10.2,,19_release_1_2.rst
40,kauai_dpd_1125,2,release 1.2: clean make signoff of the grade's top (as run 18 attempt 2),6952,897,51.6,10.2,0,5.0,0,0,4.2,,19_release_1_2.rst
