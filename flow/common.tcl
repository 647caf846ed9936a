foreach library $::env(LIBERTY) {
  read_liberty $library
}
source $::env(SETTINGS)

proc open_stage {} {
  read_db $::env(FLOW_INPUT)
  read_sdc $::env(SDC)
  set_stage_models
}

proc set_stage_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform's clock wire estimate is the resistance of M2; the tree is built on M5
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::bottom_routing_layer-$::top_routing_layer
  set_dont_use $::dont_use_cells
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {} {
  write_db $::env(FLOW_OUTPUT)
  if {[info exists ::env(FLOW_DEF)]} {
    write_def $::env(FLOW_DEF)
  }
  if {[info exists ::env(FLOW_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL*} $::env(FLOW_NETLIST)
  }
}
