source flow/prach_lane/setup.tcl
source flow/common/cts.tcl
