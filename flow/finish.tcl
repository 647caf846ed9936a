set ::clock_tree_built 1
source flow/common.tcl
open_stage
finish_stage [file dirname $::env(FLOW_OUTPUT)]/11_finish
