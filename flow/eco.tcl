set ::clock_tree_built 1
source flow/common.tcl
source flow/eco_$::env(DESIGN).cfg.tcl
open_stage
set_propagated_clock [all_clocks]
set start_spef [file rootname $::env(FLOW_INPUT)].spef
foreach scene {ss ff} {
  read_spef -corner $scene $start_spef
}

set block [ord::get_db_block]
set reports [file dirname $::env(FLOW_OUTPUT)]/eco

proc is_fill {inst} {
  string match CORE_SPACER [[$inst getMaster] getType]
}

# placed cells as sign-off counts them: no macro, fill or tap
proc is_placed_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

# hold cells are the buffers that hold repair names after itself, and the kit's delay cells
proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match {HB[0-9]*} [[$inst getMaster] getName]]}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# slew, hold, setup and hold cell figures of the design as it stands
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
# every instance with its cell and place, and every net with its pins, as A0 left them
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
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
close [open $reports.figures w]
eco_figures A0
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout cap slew} > $reports.start
report_check_types -max_slew -scenes ss -max_count 20 >> $reports.start

# routing capacity as the routing stages set it
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

remove_fillers
global_route -start_incremental

# hold cells to delay cells
# every hold cell takes the level's delay cell, if it has one, and gives it back where an end through it then falls
# under the delay cell margin
if {$eco_delay_cell ne ""} {
  set delay_cell [[ord::get_db] findMaster $eco_delay_cell]
  set swapped {}
  foreach inst [$block getInsts] {
    if {[is_hold_cell $inst] && [$inst getMaster] ne $delay_cell} {
      dict set swapped [$inst getName] [$inst getMaster]
      $inst swapMaster $delay_cell
    }
  }
  while {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_delay_margin} {
    set restored 0
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_delay_margin] {
      foreach point [$path points] {
        set name [file dirname [get_full_name [$point pin]]]
        if {[dict exists $swapped $name]} {
          [$block findInst $name] swapMaster [dict get $swapped $name]
          dict unset swapped $name
          incr restored
        }
      }
    }
    if {$restored == 0} break
  }
  puts "eco: [dict size $swapped] hold cells changed to $eco_delay_cell"
  eco_figures delay
}

# slew
# data nets are repaired to the limit less the slew margin, with the case analysis on the scan ports lifted
repair_limits
eco_figures slew

# hold
# the repair also pads ends that already meet the margin, so it is left out where no end misses
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
eco_figures hold

# legalization
# cells that kept their cell and place are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master location status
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

# count against A0
set added 0
set resized 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed_insts $name 1
  }
  if {$location ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    dict set changed_insts $name 1
  }
}
set removed [llength [lmap name [dict keys $start] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
set counts [format "instances against A0: %d moved (%.2f%% of %d placed), %d added, %d resized, %d removed" \
  $moved [expr {100.0 * $moved / $placed}] $placed $added $resized $removed]
puts "eco: $counts"
set file [open $reports.figures a]
puts $file $counts
close $file

# wires
# nets whose pins changed, or that reach a new, resized or moved cell, lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  foreach term [$net getITerms] {
    if {[dict exists $changed_insts [[$term getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports.congestion

# the router writes its report only to a real path, and build is a link
set route_reports [file normalize $reports]
detailed_route -output_drc $route_reports.drc -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
check_antennas -report_file $route_reports.antenna

# fill, checks and extraction
filler_placement -prefix FILLER_ $fill_cells
finish_stage $reports
eco_figures B0
