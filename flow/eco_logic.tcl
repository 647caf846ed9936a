set ::clock_tree_built 1
source flow/common.tcl
source flow/eco_$::env(DESIGN)_b1.cfg.tcl
open_stage
set_propagated_clock [all_clocks]
set start_spef [file rootname $::env(FLOW_INPUT)].spef
foreach scene {ss ff} {
  read_spef -corner $scene $start_spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file dirname $::env(FLOW_OUTPUT)]/eco

proc is_fill {inst} {
  string match CORE_SPACER [[$inst getMaster] getType]
}

proc is_placed_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match {HB[0-9]*} [[$inst getMaster] getName]]}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# slew, timing and hold cell figures of the design as it stands
proc eco_figures {label} {
  global start
  with_output_to_variable text {report_check_types -max_slew -scenes ss}
  if {![regexp {\n-+\n(\S+)\s+[-0-9.]+\s+([-0-9.]+)} $text -> slew_pin slew]} {
    error "eco: no slew figure in the report"
  }
  set cells 0.0
  set hold 0.0
  set new_hold 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_placed_cell $inst]} continue
    set area [cell_area $inst]
    set cells [expr {$cells + $area}]
    if {[is_hold_cell $inst]} {
      set hold [expr {$hold + $area}]
      if {![dict exists $start [$inst getName]]} {
        set new_hold [expr {$new_hold + $area}]
      }
    }
  }
  set lines [list \
    [format "%s: %d pins over the slew limit, worst at SS %.1f ps at %s" $label \
      [sta::max_slew_violation_count] $slew $slew_pin] \
    [format "%s: hold at FF %.2f ps, setup at SS %.2f ps" $label \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "%s: cell area %.1f um2, hold cells %.1f um2 (%.2f%%), of which the ECO's %.1f um2 (%.2f%%)" $label \
      $cells $hold [expr {100 * $hold / $cells}] $new_hold [expr {100 * $new_hold / $cells}]]]
  set file [open $::reports.figures a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# start
set start {}
set placed 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [list {*}[$inst getLocation] [$inst getOrient]] \
    [$inst getPlacementStatus]]
  incr placed [is_placed_cell $inst]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}
proc net_snapshot {} {
  set nets {}
  foreach net [$::block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# instances that are new, or whose cell or place differ, since a snapshot that starts with cell and place
proc changed_since {snapshot} {
  set changed {}
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      dict set changed $name 1
      continue
    }
    lassign [dict get $snapshot $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# nets whose pins changed since a net snapshot, or that reach a changed instance, lose their wires
proc unroute_changed {nets changed} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach term [$net getITerms] {
      if {[dict exists $changed [[$term getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} continue
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $count
}
set start_nets [net_snapshot]
close [open $reports.figures w]
eco_figures B0
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} > $reports.start
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout cap slew} >> $reports.start

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

remove_fillers
global_route -start_incremental

# logic change
# the patch names cells as the netlists write them; the database keeps the brackets of escaped names escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

set removed {}
proc eco_remove {name} {
  lappend ::removed $name
  odb::dbInst_destroy [find_inst $name]
}

set added {}
proc eco_add {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: $name could not be made"
  }
  lappend ::added $inst
}

proc eco_connect {name pin kind args} {
  set inst [find_inst $name]
  switch $kind {
    net {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $args 0]]
      }
    }
    pin {
      set net [[[find_inst [lindex $args 0]] findITerm [lindex $args 1]] getNet]
    }
    port {
      set port [$::block findBTerm [lindex $args 0]]
      if {$port eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      set net [$port getNet]
    }
    clock {
      set net [[[find_inst $::eco_clock_reference] findITerm CLK] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $name/$pin"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

source $::env(ECO_PATCH)

# nets that lost every pin
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
connect_supplies

# first places
# each new cell goes to the mean place of the placed cells that it connects to; cells that only meet new cells
# take the places of their neighbours in later passes
set pending $added
for {set pass 0} {$pass < 20 && $pending ne ""} {incr pass} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        if {[[$neighbour getMaster] isBlock]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {$pending ne ""} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}
eco_figures logic

# legalization
# cells that kept their cell and place are locked, so that only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name]} continue
    lassign [dict get $::start $name] master location status
    if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]
        && $location eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize
eco_figures placed

# repair
repair_limits
eco_figures slew
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
eco_figures setup
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
eco_figures hold
legalize

# count against B0
proc count_changes {} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $::start $name]} {
      incr added
      continue
    }
    lassign [dict get $::start $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  format "instances against B0: %d moved (%.2f%% of %d placed), %d added, %d resized, %d removed" \
    $moved [expr {100.0 * $moved / $::placed}] $::placed $added $resized [llength $::removed]
}

# wires
# nets whose pins changed, or that reach a new, resized or moved cell, lose their wires and are routed again
puts "eco: [unroute_changed $start_nets [changed_since $start]] nets routed again"
global_route -end_incremental -congestion_report_file $reports.congestion

set route_reports [file normalize $reports]
detailed_route -output_drc $route_reports.drc -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1

# routed slew
# the slew repair above reads wires estimated from placement, and a new net that the router made longer can end
# over the limit, so the routed wires are extracted and such nets get one more repair and route of their own
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
set routed_spef $reports.routed.spef
write_spef $routed_spef
foreach scene {ss ff} {
  read_spef -corner $scene $routed_spef
}
eco_figures routed
if {[sta::max_slew_violation_count] > 0} {
  set routed_insts {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set routed_insts [$inst getName] [list [[$inst getMaster] getName] [list {*}[$inst getLocation] [$inst getOrient]]]
  }
  set routed_nets [net_snapshot]
  global_route -start_incremental
  repair_limits
  legalize
  puts "eco: [unroute_changed $routed_nets [changed_since $routed_insts]] nets routed again for slew"
  global_route -end_incremental -congestion_report_file $reports.slew_congestion
  detailed_route -output_drc $route_reports.slew_drc -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
}
check_antennas -report_file $route_reports.antenna
set counts [count_changes]
puts "eco: $counts"
set file [open $reports.figures a]
puts $file $counts
close $file

# fill, checks and extraction
filler_placement -prefix FILLER_ $fill_cells
finish_stage $reports
eco_figures B1
