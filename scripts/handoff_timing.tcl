foreach name {HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_DESIGN HANDOFF_SPEF HANDOFF_SDC HANDOFF_REPORTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "hand-off timing: $name is not set"
  }
}
set reports $::env(HANDOFF_REPORTS)
source scripts/annotation.tcl
file mkdir $reports
file delete -force $reports/figures.txt $reports/figures.part
foreach file [list {*}$::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    error "hand-off timing: missing input $file"
  }
}
set figures [open $reports/figures.part w]

# hand-off views
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# fill, decap and tap cells have no timing view; any other cell without one is a link fault
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance liberty_cell] ne ""} continue
  set cell [get_property $instance ref_name]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    lappend unlinked "[get_full_name $instance]:$cell"
  }
}
puts $figures "unlinked_cells [llength $unlinked] [lrange $unlinked 0 4]"

read_spef $::env(HANDOFF_SPEF)

set unannotated [unannotated_drivers $reports "hand-off timing"]
puts $figures "unannotated_nets [llength $unannotated] [lrange $unannotated 0 4]"

# the hand-off constraints alone
read_sdc $::env(HANDOFF_SDC)

set unclocked [expr {[llength [all_registers -clock_pins]] - [llength [all_registers -clock [all_clocks] -clock_pins]]}]
puts $figures "unclocked_registers $unclocked"
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
set file [open $reports/unconstrained.txt]
set open_ends [lsearch -all -inline -not -regexp [lmap line [split [read $file] \n] {string trim $line}] \
  {^$|^Warning: There (is|are) \d+ unconstrained endpoints?\.$}]
close $file
puts $figures "unconstrained_endpoints [llength $open_ends] [lrange $open_ends 0 4]"

# worst slack
# a later search frees the paths of an earlier one, so each is described at once
proc worst_path {kind args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set worst [list $slack "$start -> $end"]
    }
  }
  if {$worst eq ""} {
    return none
  }
  format "%.3f %s" {*}$worst
}

puts $figures "setup [worst_path max]"
puts $figures "hold [worst_path min]"
puts $figures "output_setup [worst_path max -to [all_outputs]]"
puts $figures "output_hold [worst_path min -to [all_outputs]]"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $reports/paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports/paths.txt
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 3 >> $reports/paths.txt
report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 3 >> $reports/paths.txt

puts $figures end
close $figures
file rename -force $reports/figures.part $reports/figures.txt
