source flow/common.tcl
open_stage

global_placement -timing_driven -routability_driven -density $place_density
check_stage

save_stage
