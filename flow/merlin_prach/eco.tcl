source flow/merlin_prach/setup.tcl
source flow/common/eco.tcl
