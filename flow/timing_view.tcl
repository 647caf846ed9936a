source flow/common.tcl
read_db $::env(FLOW_INPUT)

# the view is timed without the input drivers of the constraints, which would be counted into every arc of it,
# and at the slow corner alone, in a session of its own
set constraints [open $::env(SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $constraints] "\n"] {^\s*set_driving_cell}]
close $constraints
set view_sdc [file rootname $::env(FLOW_OUTPUT)].sdc
set file [open $view_sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $view_sdc
set_stage_models
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN) $::env(FLOW_OUTPUT)
