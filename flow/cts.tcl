source flow/common.tcl
open_stage
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins
# the tree builder would give the SRAMs a branch of their own, clocked well ahead of the registers, so their clock
# pins are taken off before the tree is built; after it, each SRAM gets a buffer of its own beside its clock pin,
# driven from the net that feeds the nearest leaf buffer of its gate's tree, so it is clocked with the registers
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

proc first_pin {inst kind} {
  foreach term [$inst getITerms] {
    if {[$term $kind]} {
      return $term
    }
  }
}

proc leaf_buffers {root} {
  set leaves {}
  foreach term [$root getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set below [leaf_buffers [[first_pin $inst isOutputSignal] getNet]]
    if {$below eq ""} {
      lappend leaves $inst
    }
    lappend leaves {*}$below
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
foreach {sram root} $sram_clocks {
  set pin [$sram findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set nearest ""
  foreach leaf [leaf_buffers $root] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $leaf
      set best $gap
    }
  }
  set feed [[first_pin $nearest isInputSignal] getNet]
  $pin connect $feed
  set location [list [expr {double($x) / $dbu - $sram_buffer_offset}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins [$sram getName]/clk] \
    -location $location -buffer_name clkbuf_[string map {. _} [$sram getName]] -net_name clknet_[string map {. _} [$sram getName]]
  puts "clock tree: [$sram getName] beside [$nearest getName], fed from [$feed getName]"
}
detailed_placement

# constraints on the built tree
# the port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_limits
detailed_placement
estimate_parasitics -placement
if {$timing_repair_cells ne ""} {
  unset_dont_use $timing_repair_cells
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
check_stage

# reports
estimate_parasitics -placement
report_stage [file rootname $::env(FLOW_OUTPUT)]

save_stage
