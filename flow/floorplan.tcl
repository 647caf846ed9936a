source flow/common.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(FLOW_INPUT)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

proc snap {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

proc area_um2 {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

proc macros {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# core size
# flops count at the area of the scan flops that replace them after the floorplan, and the core is sized for the
# cells as global placement leaves them
if {$level eq "partition"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master]}]
      continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
  # a level may take its core as given, as a speed grade does on A0's outline
  if {[info exists core_size]} {
    lassign $core_size core_width core_height
  } else {
    set core_area [expr {($cell_area * (1 + $placement_growth) + $macro_area) / $core_utilization}]
    set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width / 4) * 4 * $site_width}]
    set core_height [expr {ceil($core_width * $core_aspect / $row_height / 2) * 2 * $row_height}]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]
}

# top size
# the partitions' origins are stepped from the strips and channels, the steps rounded to the nearest grid point
# so that a channel stays within half a step of its width, and the core closes around them
proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_nearest {value step} {
  expr {round($value / $step) * $step}
}

if {$level eq "top"} {
  set partition [[lindex [macros] 0] getMaster]
  set partition_width [expr {[$partition getWidth] / double($dbu)}]
  set partition_height [expr {[$partition getHeight] / double($dbu)}]
  set step_x [snap_nearest [expr {$partition_width + $channel_width}] $partition_step_x]
  set step_y [snap_nearest [expr {$partition_height + $channel_width}] $partition_step_y]
  set first_x [snap_up [expr {$core_margin + $strip_west}] $partition_step_x]
  set first_y [snap_up [expr {$core_margin + $strip_south}] $partition_step_y]
  set core_width [snap_up [expr {$first_x - $core_margin + ($partition_columns - 1) * $step_x \
    + $partition_width + $strip_east}] [expr {4 * $site_width}]]
  set core_height [snap_up [expr {$first_y - $core_margin + ($partition_rows - 1) * $step_y \
    + $partition_height + $channel_width}] [expr {2 * $row_height}]]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" \
    $partition_width $partition_height $die_width $die_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros
# a macro's origin sits on the M4 track pitch, so that its pins meet the tracks
if {$level eq "partition"} {
  foreach inst [macros] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [snap [expr {$core_top - $height}] 0.048]
    switch [dict get $macro_anchors [$master getName]] {
      north_east {
        set x [snap [expr {$core_right - $width}] $site_width]
      }
      north_centre {
        set x [snap [expr {($core_left + $core_right - $width) / 2}] $site_width]
      }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }
}

# partition p stands in row p / 2 and column p % 2, row 0 at the north
if {$level eq "top"} {
  foreach inst [macros] {
    if {![regexp {^u_port(\d+)$} [$inst getName] -> port]} {
      error "floorplan: [$inst getName] is no partition"
    }
    set row [expr {$port / $partition_columns}]
    set column [expr {$port % $partition_columns}]
    set x [expr {$first_x + $column * $step_x}]
    set y [expr {$first_y + ($partition_rows - 1 - $row) * $step_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }
}

# keep-outs
# a soft blockage keeps the logic out of the strip in front of each SRAM's pin edge during global placement, so
# that its 140 pins find tracks, and leaves room there for later repair buffers
if {$level eq "partition"} {
  foreach inst [macros] {
    set box [$inst getBBox]
    set right [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set bottom [expr {max([$box yMin] / double($dbu) - $macro_halo, $core_bottom)}]
    set top [expr {min([$box yMax] / double($dbu), $core_top)}]
    create_blockage -region [list [expr {$right - $pin_edge_blockage_width}] $bottom $right $top] -soft
  }
}

# pins
proc expand_names {items} {
  set names {}
  foreach item $items {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$bus\[$i\]"
      }
    } else {
      lappend names $item
    }
  }
  return $names
}

proc place_edge {edge names from to} {
  global die_width pin_layer_horizontal pin_layer_vertical
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      west {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $along] -force_to_die_boundary}
      east {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $along] -force_to_die_boundary}
      south {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along 0] -force_to_die_boundary}
    }
    incr i
  }
}

# west and east groups share their edge evenly, from the north down to the lowest macro that stands on that
# edge, and at the top down to the south strip, so that each group lies beside its row
set side_bottom [expr {$level eq "top" ? $first_y : $core_bottom}]
foreach edge {west east} {
  set groups [set pins_$edge]
  set top $core_top
  foreach inst [macros] {
    set box [$inst getBBox]
    set gap [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set on_edge [expr {$gap < 2 * $macro_halo * $dbu}]
    if {$on_edge} {
      set top [expr {min($top, [$box yMin] / double($dbu) - $macro_halo)}]
    }
  }
  set span [expr {($top - $side_bottom) / [llength $groups]}]
  set group_top $top
  foreach group $groups {
    place_edge $edge [lreverse [expand_names $group]] [expr {$group_top - $span}] $group_top
    set group_top [expr {$group_top - $span}]
  }
}

set centre [expr {$die_width / 2}]
set centre_names [expand_names $pins_south_centre]
set centre_half [expr {[llength $centre_names] * $pin_centre_pitch / 2}]
place_edge south $centre_names [expr {$centre - $centre_half}] [expr {$centre + $centre_half}]
place_edge south [expand_names $pins_south_west] $core_left [expr {$centre - $centre_half - $pin_centre_pitch}]
place_edge south [expand_names $pins_south_east] [expr {$centre + $centre_half + $pin_centre_pitch}] $core_right

# strips
# the registers of each strip are held to it by a region
proc strip_region {name left bottom right top patterns} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $inst_name]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: no instance matches the strip $name"
  }
  puts "floorplan: strip $name holds $members cells"
}

if {$level eq "top"} {
  set west_end [expr {$first_x - $macro_halo}]
  set east_start [expr {$first_x + ($partition_columns - 1) * $step_x + $partition_width + $macro_halo}]
  for {set row 0} {$row < $partition_rows} {incr row} {
    set bottom [expr {$first_y + ($partition_rows - 1 - $row) * $step_y}]
    set top [expr {$bottom + $partition_height}]
    set ports {}
    for {set column 0} {$column < $partition_columns} {incr column} {
      lappend ports [expr {$row * $partition_columns + $column}]
    }
    strip_region west_$row $core_left $bottom $west_end $top \
      [concat {*}[lmap port $ports {string map [list %p $port] $strip_west_members}]]
    strip_region east_$row $east_start $bottom $core_right $top \
      [concat {*}[lmap port $ports {string map [list %p $port] $strip_east_members}]]
  }
  set part 0
  foreach {share patterns} $strip_south_parts {
    lassign $share from to
    strip_region south_$part [expr {$core_left + $from * ($core_right - $core_left)}] $core_bottom \
      [expr {$core_left + $to * ($core_right - $core_left)}] [expr {$first_y - $macro_halo}] $patterns
    incr part
  }
}

# logic of the strips
# the netlist is flat and names only its registers, so every other cell joins the strip of the register that it
# reaches in the fewest steps along its nets; left free, the placer filled the central channel with the logic
# between the south strip and the partitions, and its wires overflowed that channel many times over
if {$level eq "top"} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} {
      lappend queue $inst
    }
  }
  # a net that reaches the registers of two strips, such as a reset that is retimed in each, belongs to neither
  set shared {}
  foreach net [$block getNets] {
    set regions {}
    foreach term [$net getITerms] {
      set region [[$term getInst] getRegion]
      if {$region ne "NULL"} {
        dict set regions [$region getName] 1
      }
    }
    if {[dict size $regions] > 1} {
      dict set shared [$net getName] 1
    }
  }
  set joined 0
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set region [$inst getRegion]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $strip_logic_fanout} continue
        if {[dict exists $shared [$net getName]]} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[$cell getRegion] ne "NULL" || [[$cell getMaster] isBlock]} continue
          $region addInst $cell
          lappend next $cell
          incr joined
        }
      }
    }
    set queue $next
  }
  puts "floorplan: $joined logic cells join the strips"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
