# checks by which a layout stage ends; slew, pulse width and hold limits wait for the clock tree
set stage_checks {
  place_global {clocked timed}
  scan_stitch {clocked timed}
  place_detail {placement clocked timed}
}
if {[dict exists $stage_checks $::env(FLOW_STAGE)]} {
  check_run [dict get $stage_checks $::env(FLOW_STAGE)]
}

# the partition's timing view drops the false paths to its scan outputs, which only the shift mode times
if {$::env(FLOW_STAGE) eq "timing_view"} {
  check_run -allow LPN-0006
}

source flow/$::env(FLOW_STAGE).tcl
