source flow/common.tcl
open_stage

# strips
# the regions have held each strip's cells together through global placement, and they are released now, because
# repair and clock buffers join no region and could not stand among the cells that they serve
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement

# repair
# every port gets a buffer of its own, so that a far load never sits on the port's path; scan_en is held by case
# analysis in the functional constraints, so its fanout is buffered explicitly
buffer_ports -inputs -outputs
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
allow_timing_repair_cells
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
connect_supplies
check_stage
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
set reports [file rootname $::env(FLOW_OUTPUT)]
report_worst_slack -max > $reports.slack
report_tns >> $reports.slack
report_checks -path_delay max -group_path_count 20 -format end > $reports.paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $reports.paths
report_cell_usage > $reports.cells

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts "placement: $share"
set file [open $reports.slack a]
puts $file $share
close $file

save_stage
