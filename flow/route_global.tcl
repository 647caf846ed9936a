set ::clock_tree_built 1
source flow/common.tcl
open_stage

# capacity
# the lower layers carry the cells' pin access and the grid's rails, so they give up more of their tracks
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

set reports [file rootname $::env(FLOW_OUTPUT)]
global_route -congestion_report_file $reports.congestion -verbose

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits
allow_timing_repair_cells
repair_timing -setup -setup_margin $setup_margin
# where setup repair leaves nets over their slew limit, as at the 1 GHz grade's clock, the limits are repaired again
if {[info exists limits_after_setup_repair] && $limits_after_setup_repair} {
  repair_limits
}
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion
check_placement
connect_supplies
check_stage

# reports
estimate_parasitics -global_routing
report_stage $reports

save_stage
