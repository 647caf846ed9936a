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
  set_routing_layers -signal $::bottom_routing_layer-$::top_routing_layer
  set_dont_use $::dont_use_cells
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
