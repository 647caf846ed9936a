foreach name {HANDOFF_LEF HANDOFF_LIBERTY HANDOFF_DEF HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUTPUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "reference latency: $name is not set"
  }
}
file delete -force $::env(HANDOFF_OUTPUT)

# layout, one corner, and the hand-off parasitics
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# flow constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# early and late arrival of a rising edge; a pin that no rising edge reaches reads an arrival far beyond any period
proc rising_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6
      || abs($late) > 1e6} {
    return {}
  }
  list $early $late
}

# clock gates held open by their test enable
# the timer passes no rising edge through an ICG whose SE pin is held at 1, which takes the registers behind it out
# of the mean arrival, so such a pin is set to 0 here and in the hand-off constraints
set held {}
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_clock_gate]} continue
  lappend gates $cell
  set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  if {$enable eq ""} {
    error "reference latency: clock gate [get_full_name $cell] has no SE pin"
  }
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held $enable
  }
}
if {[llength $held]} {
  set_case_analysis 0 $held
}
foreach cell $gates {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[rising_arrival $output] eq ""} {
    error "reference latency: [get_full_name $output] passes no rising clock edge"
  }
}

# reference registers
# at_mean_arrival names the register whose clock arrives nearest the mean arrival of its clock; its early and late
# arrival at this corner are what the port delays of the flow count from
set lines {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "reference latency: at_mean_arrival gives no reference register for $name: $words"
  }
  set pin [lindex $words $at+1]
  set reference [get_full_name $pin]
  puts "at_mean_arrival $name: -clock $name -reference_pin $reference"
  puts [format "mean arrival of %s: %.3f" $name [mean_clock_arrival $name]]
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} {
    error "reference latency: no rising arrival of $name at $reference"
  }
  lappend lines "clock $name $reference [join $arrival]"
}
foreach pin $held {
  lappend lines "held_gate [get_full_name $pin]"
}

set file [open $::env(HANDOFF_OUTPUT).part w]
puts $file [join $lines \n]
puts $file end
close $file
file rename -force $::env(HANDOFF_OUTPUT).part $::env(HANDOFF_OUTPUT)
