source flow/merlin_prach/setup.tcl
source flow/common/cts.tcl
