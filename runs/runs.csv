run,level,netlist,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2
lane_first_placement,prach_lane,flow stand-in (leak price 0.04),place,-218.6,-169.5,,,,
lane_slvt_share,prach_lane,flow stand-in (leak price 0.3),place,-176.3,-126.9,,,,
lane_slvt_share,prach_lane,flow stand-in (leak price 0.3),cts,-203.5,-146.5,3.7,,,
lane_slvt_share,prach_lane,flow stand-in (leak price 0.3),route,-193.7,-147.8,0.8,,0,
top_channel_taps,merlin_prach,flow stand-in top with lane abstract,floorplan (check_placement failed),,,,,,
top_channel_taps,merlin_prach,flow stand-in top with lane abstract,place,3.6,0.0,,,,
lane_first_rtl_placement,prach_lane,lane RTL (first synthesis),place,-3.5,-0.0035,,,,14579
top_first_rtl_placement,merlin_prach,top RTL (first synthesis) with placed-lane views,synthesis,,,,,,
top_first_rtl_placement,merlin_prach,top RTL (first synthesis) with placed-lane views,place,-117.8,-4.653,,,,
top_first_rtl_placement,merlin_prach,top RTL (first synthesis) with placed-lane views,place,-33.0,-0.153,,,,
top_port_paths,merlin_prach,top RTL with placed-lane views,place,6.9,0.0,,,,
top_port_paths,merlin_prach,top RTL with placed-lane views,cts,-27.7,-0.069,10.0,,,
top_port_paths,merlin_prach,top RTL with placed-lane views,route,-41.5,-0.069,10.0,0,14,
top_port_paths,merlin_prach,top RTL with placed-lane views,eco,-22.6,-0.101,14.0,0,0,
top_port_paths,merlin_prach,top RTL with placed-lane views (flow test inputs),eco,-15.3,-0.023,14.1,0,0,
top_routed_lane_views,merlin_prach,top RTL with routed-lane views,place,-1.0,-0.001,,,,
top_routed_lane_views,merlin_prach,top RTL with routed-lane views,eco,-99.7,-0.543,13.7,0,0,
top_routed_lane_views,merlin_prach,top RTL with routed-lane views (memory nets on M6-M7),place,-42.8,-1.681,,,,
top_routed_lane_views,merlin_prach,top RTL with routed-lane views (memory nets on M6-M7),cts,-41.9,-0.120,2.0,,,
top_routed_lane_views,merlin_prach,top RTL with routed-lane views (memory nets on M6-M7),route,-69.1,-0.074,8.8,0,0,
top_routed_lane_views,merlin_prach,top RTL with routed-lane views (memory nets on M6-M7),eco,-183.7,-0.229,13.6,0,0,
lane_clock_and_route,prach_lane,lane RTL (first synthesis),cts (macros on own tree taps stock),-27.0,-4.185,0.3,,,
lane_clock_and_route,prach_lane,lane RTL (first synthesis),route (macros flipped MX/R180),-31.4,-6.869,10.0,0,0,
lane_clock_and_route,prach_lane,lane RTL (first synthesis),cts (skew bound 80 ps),1.4,0.0,10.0,,,
lane_clock_and_route,prach_lane,lane RTL (first synthesis),eco,2.3,0.0,12.6,0,0,
lane_clock_and_route,prach_lane,lane RTL (first synthesis),sign-off SS/FF extracted,7.1,0.0,12.5,0,0,
lane_slvt_and_grid,prach_lane,lane RTL (7a2ac9b) every Vt in repair,eco,1.4,0.0,12.5,0,0,
lane_slvt_and_grid,prach_lane,lane RTL (7a2ac9b) no SLVT in repair,eco,-24.0,-0.401,8.6,0,0,
lane_slvt_and_grid,prach_lane,lane RTL (7a2ac9b) M5 over macros at 2.09 um,eco,-19.8,-4.710,10.5,0,0,
lane_slvt_and_grid,prach_lane,lane RTL (7a2ac9b) ECO trim to 24% SLVT,eco,0.4,0.0,11.5,0,0,14561
lane_placement_and_ports,prach_lane,lane RTL (7a2ac9b) repair of every failing end,place,-30.1,-0.490,,,,14465
lane_placement_and_ports,prach_lane,lane RTL (7a2ac9b) port registers moved at the tree stage,eco,-11.3,-0.207,11.2,0,0,
lane_placement_and_ports,prach_lane,lane RTL (7a2ac9b) port registers moved in the ECO stage,eco,0.9,0.0,11.2,0,0,
lane_placement_and_ports,prach_lane,lane RTL (7a2ac9b) ECO margin 3 ps,eco,3.3,0.0,13.1,0,0,
lane_placement_and_ports,prach_lane,lane RTL (7a2ac9b) ECO margin 3 ps,sign-off SS/FF extracted,6.2,0.0,12.2,0,0,16359
signoff_second_pass,merlin_prach,top RTL (44732f3) with the 46020f1 lane,place,12.0,0.0,,,,
signoff_second_pass,merlin_prach,top RTL (44732f3) wide M5 over SRAMs (b2e7b68),sign-off SS/FF extracted,-17.4,,,0,0,
signoff_second_pass,merlin_prach,top RTL (44732f3) thin M5 (df47c55),eco,0.2,0.0,13.4,0,0,
signoff_second_pass,merlin_prach,top RTL (44732f3) thin M5 (df47c55),sign-off SS/FF extracted,-9.5,-0.017,,0,0,
signoff_second_pass,merlin_prach,top RTL (44732f3) ECO margin 10 ps (0d4d752),eco,10.1,0.0,13.4,0,0,
signoff_second_pass,merlin_prach,top RTL (44732f3) ECO margin 10 ps (0d4d752),sign-off SS/FF extracted,1.0,0.0,13.3,0,0,
closure_pass,merlin_prach,top RTL (e290600) reset copies and pair select,eco,10.6,0.0,14.1,0,0,
closure_pass,merlin_prach,top RTL (e290600) reset copies and pair select,sign-off SS/FF extracted,7.6,0.0,12.1,0,0,5202
closure_pass,prach_lane,lane RTL (46020f1 netlist) growth 1.20,eco,-11.8,-0.191,,0,0,
closure_pass,prach_lane,lane RTL (46020f1 netlist) growth 1.18,sign-off SS/FF extracted,6.2,0.0,12.2,0,0,16359
make_signoff,prach_lane,clean checkout of 83760ef (layout as 46020f1),sign-off SS/FF extracted,6.2,0.0,12.2,0,0,16359
make_signoff,merlin_prach,clean checkout of 83760ef (layout as e290600),sign-off SS/FF extracted,7.6,0.0,12.1,0,0,5202
lane_area_recovery,prach_lane,lane RTL (46020f1 netlist) hold repair keeps the margin alone,eco,-1.9,-0.011,6.6,0,0,16164
lane_area_recovery,prach_lane,lane RTL (46020f1 netlist) and spare slack given for area,eco,-8.9,-0.237,8.5,0,0,15832
lane_area_recovery,prach_lane,lane RTL (46020f1 netlist) hold margin alone and clock tree kept LVT,eco,3.0,0.0,10.1,0,0,16161
lane_area_recovery,prach_lane,lane RTL (46020f1 netlist) and tree-stage repair of failing paths alone,eco,-18.2,-2.978,10.1,0,0,15661
lane_area_recovery,prach_lane,lane RTL (46020f1 netlist) and speed priced at 10% of area,eco,3.0,0.0,10.1,0,0,16159
lane_area_recovery,merlin_prach,top RTL (e290600) with the recovered lane,eco,10.9,0.0,13.8,0,0,4952
make_signoff,prach_lane,clean checkout of cb0b8e1 (release 1.1),sign-off SS/FF extracted,4.3,0.0,8.6,0,0,16161
make_signoff,merlin_prach,clean checkout of cb0b8e1 (release 1.1),sign-off SS/FF extracted,16.2,0.0,13.4,0,0,4952
die_area_recovery,prach_lane,lane RTL (7a2ac9b netlist) in the spine-derived outline with pin channels of 7.3 um,eco,-17.8,-5.884,5.9,0,0,15515
die_area_recovery,prach_lane,as above with rows at the west end,eco,-26.7,-7.077,10.0,0,42,15639
die_area_recovery,prach_lane,as above with rows at the interface corner's end,eco,-8.7,-1.007,10.0,0,0,16355
die_area_recovery,prach_lane,rows at the interface corner's end; high effort and speed at 20% of area,eco,12.7,0.0,10.0,0,0,16926
die_area_recovery,prach_lane,as above with speed at the default price (taken),eco,3.1,0.0,10.0,0,0,15360
die_area_recovery,merlin_prach,top RTL on the new lane views; no rows beside the lanes,eco,18.0,0.0,11.6,0,29,
die_area_recovery,merlin_prach,as above with spine M5 straps ending 0.5 um short of the lanes (taken),eco,10.9,0.0,13.0,0,0,4616
die_area_recovery,prach_lane,layout of 848d5da (timing-only sign-off run),sign-off SS/FF extracted,4.6,0.0,5.3,0,0,15360
die_area_recovery,merlin_prach,layout of 848d5da (timing-only sign-off run),sign-off SS/FF extracted,17.6,0.0,12.3,0,0,4616
make_signoff,prach_lane,clean checkout of aa26dea (release 1.3; layout of 1.2),sign-off SS/FF extracted,4.6,0.0,5.3,0,0,15271
make_signoff,merlin_prach,clean checkout of aa26dea (release 1.3; layout of 1.2),sign-off SS/FF extracted,17.6,0.0,12.3,0,0,4547
release_1_4_spares,prach_lane,lane RTL with 660 spares (working checkout of dbe1bef),eco,3.0,0.0,10.1,0,0,15457
release_1_4_spares,merlin_prach,top RTL with REVISION and 548 spares (working checkout of dbe1bef),eco,13.1,0.0,13.2,0,0,4764
release_1_4_spares,prach_lane,layout of dbe1bef (whole sign-off run with --record),sign-off SS/FF extracted,5.3,0.0,8.3,0,0,15457
release_1_4_spares,merlin_prach,layout of dbe1bef (whole sign-off run with --record),sign-off SS/FF extracted,13.3,0.0,13.1,0,0,4764
release_1_5_metal_eco,merlin_prach,metal ECO on the final top of dbe1bef,metal eco,10.8,0.0,13.2,0,0,4764
release_1_5_metal_eco,merlin_prach,metal ECO of dbe1bef (whole sign-off run of merlin_prach_eco with --record),sign-off SS/FF extracted,13.3,0.0,13.1,0,0,4764
make_signoff,prach_lane,clean checkout of 5ff1eda (releases 1.4 and 1.5),sign-off SS/FF extracted,5.3,0.0,8.3,0,0,15457
make_signoff,merlin_prach,clean checkout of 5ff1eda (release 1.4),sign-off SS/FF extracted,13.3,0.0,13.1,0,0,4764
make_signoff,merlin_prach,clean checkout of 5ff1eda (release 1.5 metal ECO),sign-off SS/FF extracted,13.3,0.0,13.1,0,0,4764
