set ::clock_tree_built 1
source flow/common.tcl
open_stage

# fill
# the decaps carry M1 of their own, so the rows are filled before the router, which then keeps its wires clear
filler_placement -prefix FILLER_ $fill_cells
connect_supplies

# routing
# the router writes its report only to a real path, and build is a link
set reports [file normalize [file rootname $::env(FLOW_OUTPUT)]]
detailed_route -output_drc $reports.drc -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1

# antennas
# the technology LEF of ASAP7 has no antenna rules, so this check can find nothing and no diode is placed
check_antennas -report_file $reports.antenna

save_stage
