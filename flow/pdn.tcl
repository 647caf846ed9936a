source flow/common.tcl
open_stage

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# the SRAMs' supply pins are M4 stripes across the whole macro, met by the M5 straps that pass over it
if {$level eq "partition"} {
  define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid sram -layers {M4 M5}
}

# partition grid
# M7 runs over the whole top and joins the partitions' M6 pins; its vias take a wider cut pitch, because the
# default cuts stand closer than the via rule allows
if {$level eq "top"} {
  add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $strap_m7_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name partition -macro -cells {vdfe_port} -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
