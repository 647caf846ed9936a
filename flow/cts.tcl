source flow/common.tcl
open_stage
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# partition clock pins
# the tree builder reaches the partitions late, so they are taken off before it and get a trunk of their own after
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend partitions $inst
    [$inst findITerm $partition_clock_pin] disconnect
  }
}

# central channel
if {$partitions ne ""} {
  set columns [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
  set west_right [tcl::mathfunc::max {*}[lmap inst $partitions {
    expr {[[$inst getBBox] xMin] == [lindex $columns 0] ? [[$inst getBBox] xMax] : [continue]}
  }]]
  set spine_x [expr {($west_right + [lindex $columns 1]) / 2.0 / $dbu}]
}

# retiming gates
# a port's retiming gate clocks registers in both the west and the east strip, so it stands in the central channel
# level with them, and its branches to the two strips are equal; left in its strip, its tree added about 110 ps
if {$partitions ne ""} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      lassign [centre [[$term getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {$span < ([$core xMax] - [$core xMin]) / 2} continue
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      $region removeInst $inst
    }
    $inst setLocation [expr {round($spine_x * $dbu)}] [expr {round([mean $ys])}]
    puts "clock tree: [$inst getName] moved to the central channel"
  }
  detailed_placement
  estimate_parasitics -placement
}

# tree
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$tree_options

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

# partition trunk
# a spine of buffers runs up the central channel to a tap in the channel below each row, which drives that row's
# two partition clock pins, or one tap for each of them; the spine forks at its middle so that every tap is
# reached alike
proc place_clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

if {$partitions ne ""} {
  set pins {}
  set rows {}
  foreach inst $partitions {
    set pin [$inst findITerm $partition_clock_pin]
    lassign [centre [$pin getBBox]] pin_x pin_y
    lappend pins $pin
    dict lappend rows $pin_y $pin
  }
  set tap_ys [lmap y [lsort -integer [dict keys $rows]] {expr {$y / double($dbu) - $channel_width / 2}}]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

  set root [[$block findBTerm dsp_clk] getNet]
  set tree_loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
  set trunk [place_clock_buffer clkbuf_trunk_root $trunk_buffer $spine_x [expr {$core_bottom + 1}] $root]
  # with trunk_wire_limit, repeaters at even steps up the spine from the root to the fork, so that no stretch is
  # longer than that
  set middle_y [expr {([lindex $tap_ys 1] + [lindex $tap_ys 2]) / 2}]
  set rise [expr {$middle_y - $core_bottom - 1}]
  set steps [expr {[info exists trunk_wire_limit] ? int(ceil($rise / $trunk_wire_limit)) : 1}]
  set feed $trunk
  for {set step 1} {$step < $steps} {incr step} {
    set feed [place_clock_buffer clkbuf_trunk_spine$step $trunk_buffer $spine_x \
      [expr {$core_bottom + 1 + $rise * $step / $steps}] $feed]
  }
  # with trunk_split, each fork has one buffer for each of its branches, side by side across the spine: the middle
  # one for the south and the north half, and each row's tap one for each partition pin of the row
  set split [expr {[info exists trunk_split] && $trunk_split}]
  set south_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys 1]) / 2}]
  set north_y [expr {([lindex $tap_ys 2] + [lindex $tap_ys 3]) / 2}]
  if {$split} {
    set middle_south [place_clock_buffer clkbuf_trunk_middle_south $trunk_buffer \
      [expr {$spine_x - $trunk_split_offset}] $middle_y $feed]
    set middle_north [place_clock_buffer clkbuf_trunk_middle_north $trunk_buffer \
      [expr {$spine_x + $trunk_split_offset}] $middle_y $feed]
  } else {
    set middle_south [place_clock_buffer clkbuf_trunk_middle $trunk_buffer $spine_x $middle_y $feed]
    set middle_north $middle_south
  }
  set south [place_clock_buffer clkbuf_trunk_south $trunk_buffer $spine_x $south_y $middle_south]
  set north [place_clock_buffer clkbuf_trunk_north $trunk_buffer $spine_x $north_y $middle_north]
  set row [llength $tap_ys]
  foreach y [lsort -integer [dict keys $rows]] tap_y $tap_ys feed [list $south $south $north $north] {
    incr row -1
    if {$split} {
      foreach pin [dict get $rows $y] {
        lassign [centre [$pin getBBox]] pin_x pin_y
        if {$pin_x < $spine_x * $dbu} {
          set tap [place_clock_buffer clkbuf_trunk_row${row}_west $trunk_buffer \
            [expr {$spine_x - $trunk_split_offset}] $tap_y $feed]
        } else {
          set tap [place_clock_buffer clkbuf_trunk_row${row}_east $trunk_buffer \
            [expr {$spine_x + $trunk_split_offset}] $tap_y $feed]
        }
        $pin connect $tap
      }
    } else {
      set tap [place_clock_buffer clkbuf_trunk_row$row $trunk_buffer $spine_x $tap_y $feed]
      foreach pin [dict get $rows $y] {
        $pin connect $tap
      }
    }
  }

  # the partitions' registers are clocked at T + I, I from their timing view at the slow corner; delay buffers at
  # the root of the trunk or of the tree then bring that within half a buffer of the mean arrival at the top
  # registers that exchange data with them
  set view [lsearch -inline -glob $::env(LIBERTY) */[[[lindex $partitions 0] getMaster] getName]_*.lib]
  set insertion [view_insertion $view $clock_max_slew]
  for {set delays 0} {$delays <= $trunk_delay_limit} {incr delays} {
    estimate_parasitics -placement
    set arrival [mean [lmap pin $pins {pin_arrival [get_pins [[$pin getInst] getName]/$partition_clock_pin] ss}]]
    set neighbours [mean [register_arrivals dsp_clk ss $partition_neighbours]]
    set gap [expr {$neighbours - $arrival - $insertion}]
    puts [format "clock tree: partition pins at %.1f ps, insertion %.1f ps, their neighbours at %.1f ps" \
      $arrival $insertion $neighbours]
    if {abs($gap) < [expr {[info exists trunk_delay_tolerance] ? $trunk_delay_tolerance : $trunk_delay_step / 2}]} break
    if {$gap > 0} {
      set early [get_pins clkbuf_trunk_root/A]
    } else {
      set early $tree_loads
    }
    insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $early -location [list $spine_x [expr {$core_bottom + 1}]] \
      -buffer_name clkbuf_trunk_delay -net_name clknet_trunk_delay
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# repair
repair_limits
detailed_placement
estimate_parasitics -placement
allow_timing_repair_cells
repair_timing -setup -setup_margin $setup_margin
# where setup repair leaves nets over their slew limit, as at the 1 GHz grade's clock, the limits are repaired again
if {[info exists limits_after_setup_repair] && $limits_after_setup_repair} {
  repair_limits
}
repair_hold
detailed_placement
check_placement
connect_supplies
check_stage

# reports
estimate_parasitics -placement
report_stage [file rootname $::env(FLOW_OUTPUT)]
if {$partitions ne ""} {
  check_clock_window $partitions
}

save_stage
