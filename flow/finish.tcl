set ::clock_tree_built 1
source flow/common.tcl
open_stage

# checks
connect_supplies
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# the database, DEF and netlist are written ahead of extraction, which drops the router's patches
save_stage

# extraction
# each corner reads the parasitics of its own, or the fast corner keeps the slow one's
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
set spef [file rootname $::env(FLOW_OUTPUT)].spef
write_spef $spef
foreach scene {ss ff} {
  read_spef -corner $scene $spef
}
report_stage [file dirname $::env(FLOW_OUTPUT)]/11_finish
check_case_analysis_limits

# clock window of the hierarchy
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend partitions $inst
  }
}
if {$partitions ne ""} {
  check_clock_window $partitions
}
