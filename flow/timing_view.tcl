source flow/common.tcl
read_db $::env(FLOW_INPUT)

# the view is timed without the input drivers of the constraints, which would be counted into every arc of it,
# with one corner loaded, and on the parasitics extracted from the finished layout
set constraints [open $::env(SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $constraints] "\n"] {^\s*set_driving_cell}]
close $constraints
set view_sdc [file rootname $::env(FLOW_OUTPUT)].sdc
set file [open $view_sdc w]
puts $file [join $kept "\n"]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_stage_models
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_INPUT)].spef

# each corner's library has a name of its own, so that a session of two corners can read two of them
write_timing_model -library_name [file rootname [file tail $::env(FLOW_OUTPUT)]] $::env(FLOW_OUTPUT)
