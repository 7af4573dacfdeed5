run,level,netlist,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2
lane_first_placement,prach_lane,flow stand-in (leak price 0.04),place,-218.6,-169.5,,,,17731
lane_slvt_share,prach_lane,flow stand-in (leak price 0.3),place,-176.3,-126.9,,,,17718
lane_slvt_share,prach_lane,flow stand-in (leak price 0.3),cts,-203.5,-146.5,3.7,,,
lane_slvt_share,prach_lane,flow stand-in (leak price 0.3),route,-193.7,-147.8,0.8,,0,
top_channel_taps,merlin_prach,flow stand-in top with lane abstract,floorplan (check_placement failed),,,,,,
top_channel_taps,merlin_prach,flow stand-in top with lane abstract,place,3.6,0.0,,,,130565
lane_first_rtl_placement,prach_lane,lane RTL (first synthesis),place,-3.5,-0.0035,,,,21227
