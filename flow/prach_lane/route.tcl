source flow/prach_lane/setup.tcl
source flow/common/route.tcl
