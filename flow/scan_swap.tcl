source flow/common.tcl
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each plain flop becomes the scan flop of equal drive, its shift enable on scan_en
# the scan input stays on the flop's own output until the chains are stitched after global placement
# the scan flop has two more pins than the plain one, so each flop is made anew under its own name and in its
# own strip
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
  set name [$inst getName]
  set region [$inst getRegion]
  set nets [dict create SE $scan_enable SI [[$inst findITerm QN] getNet]]
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
connect_supplies
puts "scan swap: $swapped flops"

save_stage
