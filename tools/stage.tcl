# checks by which a layout stage ends; slew, pulse width and hold limits wait for the clock tree
set stage_checks {
  place_global {clocked timed}
  scan_stitch {clocked timed}
  place_detail {placement clocked timed}
  cts {placement clocked timed limits}
  route_global {placement clocked timed limits}
  route_detail {placement routed route_violations}
  finish {placement power_grid routed route_violations antennas clocked timed setup hold limits}
  eco {placement power_grid routed route_violations antennas clocked timed setup hold limits}
  eco_logic {placement power_grid routed route_violations antennas clocked timed setup hold limits}
}
if {[dict exists $stage_checks $::env(FLOW_STAGE)]} {
  check_run [dict get $stage_checks $::env(FLOW_STAGE)]
}

# from the clock tree on, a session times the slow and the fast corner, and the timer warns that commands naming no
# corner take the slow one; the hold check still sees both, and fails on a miss at the fast corner alone
if {[info exists ::env(LIBERTY_FAST)]} {
  check_run -allow STA-1556
}

# the router holds none of the density rules that the technology LEF gives M5 and the pad layer, and the kit's DRC
# deck checks none either; the LEF has no antenna rules, so the antenna check runs but can find nothing
if {$::env(FLOW_STAGE) in {route_detail finish eco eco_logic}} {
  check_run -allow {DRT-9890 ANT-9700}
}

# a functional ECO joins new pins to nets that the start's parasitics describe; their wires are estimated until the
# nets are routed and extracted again at the end of the stage
if {$::env(FLOW_STAGE) eq "eco_logic"} {
  check_run -allow STA-3192
}

# the partition's timing view drops the false paths to its scan outputs, which only the shift mode times
if {$::env(FLOW_STAGE) eq "timing_view"} {
  check_run -allow LPN-0006
}

# laypnr's hold repair pads ends that already meet the hold margin unless it is given -hold_missed_only, which
# flow/common.tcl passes where a level sets hold_padding 0
set ::hold_repair_unpadded {-hold_missed_only}

source flow/$::env(FLOW_STAGE).tcl
