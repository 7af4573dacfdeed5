source flow/merlin_prach/setup.tcl
source flow/common/route.tcl
