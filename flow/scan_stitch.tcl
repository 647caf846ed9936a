source flow/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# root clock of a flop, through clock gates and buffers
proc root_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set net "NULL"
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL"} {
        set net [$term getNet]
        break
      }
    }
  }
  error "scan stitch: no clock port reaches [$inst getName]"
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [root_clock $inst] [list $inst {*}[centre $inst]]
  }
}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_clocks $clock]} {
    error "scan stitch: no chain is planned for the flops of $clock"
  }
}

# chains by location
# a chain never mixes clocks, so no lockup latch is needed; the flops of each clock are cut by x into equal
# stripes, one chain each, and each stripe is walked in columns north and south in turn, an even number of
# them, so that every chain starts and ends at the south edge
set chains {}
dict for {clock count} $scan_clocks {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $members] / $count}]
    set last [expr {($chain + 1) * [llength $members] / $count - 1}]
    set stripe [lrange $members $first $last]
    set left [lindex $stripe 0 1]
    set width [expr {max(1, [lindex $stripe end 1] - $left + 1)}]
    set columns [expr {2 * max(1, round($width / double($dbu) / $scan_column_width / 2))}]
    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set column [expr {min($columns - 1, ($x - $left) * $columns / $width)}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $inst]
    }
    lappend chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  }
}

# the cells that drove the tied scan outputs go once nothing reads them
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
  }
  set inputs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# stitching
# SDFH has only QN, so every flop inverts the shifted data and a chain of odd length inverts it end to end
set record [open [file rootname $::env(FLOW_OUTPUT)].chains w]
puts $record "# chain scan_in scan_out flops inverting"
set index $scan_first_port
foreach chain $chains {
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $source
  }
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $source
    set source [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  remove_unloaded $tied
  puts $record "$index scan_in\[$index\] scan_out\[$index\] [llength $chain] [expr {[llength $chain] % 2}]"
  incr index
}
set index $scan_first_port
foreach chain $chains {
  foreach inst $chain {
    puts $record "$index [string map {\\ {}} [$inst getName]]"
  }
  incr index
}
close $record
puts "scan stitch: [join [lmap chain $chains {llength $chain}] { }] flops"
check_stage

save_stage
