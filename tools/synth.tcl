set_thread_count $::env(THREADS)

foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# cells
# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx* and is swapped to SDFHx* after the floorplan
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
# a level may bar more, such as a threshold voltage that it leaves to timing repair
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# registers
# the copies of the decision registers are equal by design and must stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $::env(DESIGN) {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_CELLS)
write_netlist $::env(SYNTH_NETLIST)
