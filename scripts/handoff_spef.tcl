foreach name {HANDOFF_LEF HANDOFF_DEF HANDOFF_OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "hand-off parasitics: $name is not set"
  }
}

# layout
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# via resistance
# the kit gives its via resistance only to the wire estimate (set_layer_rc -via, in kilohms), which extraction does
# not read, so it is put on the cut layers of the database, in ohms
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $file]
close $file
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $settings]
if {![llength $vias]} {
  error "hand-off parasitics: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line layer kilohms} $vias {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "hand-off parasitics: the technology has no layer $layer"
  }
  $cut setResistance [expr {$kilohms * 1000.0}]
}

# extraction
# the kit has one set of extraction rules, so this file serves every corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUTPUT)
