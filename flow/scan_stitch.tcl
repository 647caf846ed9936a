source flow/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set count [llength $flops]

# chains by location
# the flops are cut by x into equal stripes, one chain each, and each stripe is walked in columns
# north and south in turn, an even number of them, so that every chain starts and ends at the south edge
set flops [lsort -integer -index 1 $flops]
set stripes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  lappend stripes [lrange $flops $first $last]
}

set chains {}
foreach stripe $stripes {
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
set index 0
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
set index 0
foreach chain $chains {
  foreach inst $chain {
    puts $record "$index [string map {\\ {}} [$inst getName]]"
  }
  incr index
}
close $record
puts "scan stitch: [join [lmap chain $chains {llength $chain}] { }] flops"

save_stage
