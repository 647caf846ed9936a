# corners
# from the clock tree on, each stage times and repairs the slow and the fast corner together
if {[info exists ::env(LIBERTY_FAST)]} {
  define_corners ss ff
  foreach library $::env(LIBERTY) {
    read_liberty -corner ss $library
  }
  foreach library $::env(LIBERTY_FAST) {
    read_liberty -corner ff $library
  }
} else {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
}
source $::env(SETTINGS)

proc open_stage {} {
  read_db $::env(FLOW_INPUT)
  read_sdc $::env(SDC)
  set_stage_models
}

proc set_stage_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform's clock wire estimate is the resistance of M2; the tree is built on M5
  set_wire_rc -clock -layer M5
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
  set_routing_layers -signal $::bottom_routing_layer-$::top_routing_layer
  set_dont_use $::dont_use_cells
}

# timing repair may use the cells of timing_repair_cells, but not those that the dont-use list bars for their own sake
proc allow_timing_repair_cells {} {
  if {$::timing_repair_cells eq ""} return
  unset_dont_use $::timing_repair_cells
  set_dont_use [lsearch -all -inline -not -exact $::dont_use_cells $::timing_repair_cells]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# the design is refused with an unconstrained or unclocked endpoint, a misplaced macro or a cell off the supplies;
# the grid itself is checked once the cells stand on its rails
proc check_stage {} {
  set report [file rootname $::env(FLOW_OUTPUT)].setup
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set found [string trim [read $file]]
  close $file
  if {$found ne ""} {
    error "stage check: constraints leave endpoints open, see $report"
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        error "stage check: [$inst getName] has [[$term getMTerm] getName] on no supply"
      }
    }
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "stage check: macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "stage check: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

proc save_stage {} {
  write_db $::env(FLOW_OUTPUT)
  if {[info exists ::env(FLOW_DEF)]} {
    write_def $::env(FLOW_DEF)
  }
  if {[info exists ::env(FLOW_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL*} $::env(FLOW_NETLIST)
  }
}

# checks, database and parasitics of a finished layout, then its figures
# the database, DEF and netlist are written ahead of extraction, which drops the router's patches. Each corner reads
# the parasitics of its own, or the fast corner keeps the slow one's.
proc finish_stage {reports} {
  connect_supplies
  check_placement
  check_power_grid -net VDD
  check_power_grid -net VSS
  save_stage

  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics
  set spef [file rootname $::env(FLOW_OUTPUT)].spef
  write_spef $spef
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
  report_stage $reports
  check_case_analysis_limits

  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      lappend partitions $inst
    }
  }
  if {$partitions ne ""} {
    check_clock_window $partitions
  }
}

# timing, clock and area figures of a stage at both corners
proc report_stage {reports} {
  report_worst_slack -max > $reports.slack
  report_tns -max >> $reports.slack
  report_worst_slack -min >> $reports.slack
  report_tns -min >> $reports.slack
  report_design_area >> $reports.slack
  set clock [open $reports.clock w]
  close $clock
  set paths [open $reports.paths w]
  close $paths
  foreach scene {ss ff} {
    report_clock_latency -scenes $scene >> $reports.clock
    report_clock_skew -scenes $scene >> $reports.clock
    report_clock_skew -hold -scenes $scene >> $reports.clock
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {fanout cap slew} >> $reports.paths
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {fanout cap slew} >> $reports.paths
  }
  report_cell_usage > $reports.cells
}

# nets under case analysis
# the timer gives a net under case analysis no slew, so the limits on the nets of these ports, which switch in the
# shift mode, are repaired and checked with the case analysis lifted; the constraints are then read again
proc repair_limits {} {
  unset_case_analysis [get_ports $::case_analysis_ports]
  repair_design -slew_margin $::slew_margin
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# hold repair
# a level may free delay cells for hold repair alone, and with hold_padding 0 keep the repair from padding ends
# that already meet the margin, by the options that the tool's hook gives for it (hold_repair_unpadded)
proc repair_hold {} {
  set options {}
  if {[info exists ::hold_padding] && !$::hold_padding} {
    lappend options {*}$::hold_repair_unpadded
  }
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  # with partition_hold_uncertainty, the checks at the partitions' clock pins take that hold uncertainty during
  # the repair in place of the constraints' own
  set pins {}
  if {[info exists ::partition_hold_uncertainty]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
        lappend pins [get_pins [$inst getName]/$::partition_clock_pin]
      }
    }
  }
  if {$pins ne ""} {
    set_clock_uncertainty -hold $::partition_hold_uncertainty $pins
  }
  repair_timing -hold -hold_margin $::hold_margin {*}$options
  if {$pins ne ""} {
    unset_clock_uncertainty -hold $pins
  }
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
}

proc check_case_analysis_limits {} {
  unset_case_analysis [get_ports $::case_analysis_ports]
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set state [expr {$slew + $load > 0 ? "fail" : "pass"}]
  set ports [join $::case_analysis_ports ", "]
  check_run -note [list case_analysis_limits $state "$slew pins over a slew limit and $load over a load limit with $ports free"]
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# clock arrival, midway between early and late, as the port budgets count it
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

proc register_arrivals {clock scene patterns} {
  set found {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $scene] {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $time
        break
      }
    }
  }
  if {$found eq ""} {
    error "no register of $clock matches $patterns"
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion delay of a hardened block, the latest path from its clock pin into it as its timing view gives it at
# the clock slew that the tree aims at
proc view_insertion {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set table {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]*)"\)}
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
      || ![regexp [string map [list @ $template] $table] $text -> slews]} {
    error "$liberty gives no clock tree path"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  lassign [lrange $slews [expr {$i - 1}] $i] low high
  lassign [lrange $values [expr {$i - 1}] $i] below above
  expr {$below + ($above - $below) * ($slew - $low) / ($high - $low)}
}

# clock window of the hierarchy
# every partition clock pin is reached at T, the top registers that exchange data with a partition are clocked
# within half the window of T + I, I from the partition's timing view of that corner, and no register of either
# level is clocked after the latest arrival
proc check_clock_window {partitions} {
  set faults {}
  set figures {}
  foreach scene {ss ff} libraries [list $::env(LIBERTY) $::env(LIBERTY_FAST)] {
    set master [[[lindex $partitions 0] getMaster] getName]
    set insertion [view_insertion [lsearch -inline -glob $libraries */${master}_*.lib] $::clock_max_slew]
    set pins [lmap inst $partitions {pin_arrival [get_pins [$inst getName]/$::partition_clock_pin] $scene}]
    set pin_time [mean $pins]
    set neighbours [register_arrivals dsp_clk $scene $::partition_neighbours]
    set registers [register_arrivals dsp_clk $scene *]
    set latest [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$pins] + $insertion}] {*}$registers]
    set spread [tcl::mathfunc::max {*}[lmap time $neighbours {expr {abs($time - $pin_time - $insertion)}}]]
    lappend figures [format "%s: T %.0f to %.0f ps, I %.0f ps, neighbours %.0f to %.0f ps, latest %.0f ps" $scene \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $insertion \
      [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours] $latest]
    if {[tcl::mathfunc::max {*}$pins] > $::clock_pin_limit} {
      lappend faults "$scene T over $::clock_pin_limit ps"
    }
    if {$spread > $::clock_window / 2.0} {
      lappend faults [format "%s neighbours up to %.0f ps from T + I" $scene $spread]
    }
    if {$latest > $::clock_latest} {
      lappend faults "$scene latest over $::clock_latest ps"
    }
  }
  set state [expr {$faults eq "" ? "pass" : "fail"}]
  puts "clock window: [join $figures {; }]"
  check_run -note [list clock_window $state [join [concat $faults $figures] {; }]]
}
