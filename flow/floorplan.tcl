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
# flops count at the area of the scan flops that replace them after the floorplan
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
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width / 4) * 4 * $site_width}]
  set core_height [expr {ceil($core_width * $core_aspect / $row_height / 2) * 2 * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]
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

# keep-outs
# a soft blockage keeps the logic out of the strip in front of each SRAM's pin edge during global placement, so
# that its 140 pins find tracks, and leaves room there for later repair buffers
foreach inst [macros] {
  set box [$inst getBBox]
  set right [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set bottom [expr {max([$box yMin] / double($dbu) - $macro_halo, $core_bottom)}]
  set top [expr {min([$box yMax] / double($dbu), $core_top)}]
  create_blockage -region [list [expr {$right - $pin_edge_blockage_width}] $bottom $right $top] -soft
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

# west and east groups share their edge evenly, from the north down to the lowest macro that stands on that edge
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
  set span [expr {($top - $core_bottom) / [llength $groups]}]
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

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
