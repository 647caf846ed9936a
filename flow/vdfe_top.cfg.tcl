set level top

# cells
# the repeaters of the top's long wires are LVT and SLVT is left to timing repair, because repair that may use
# SLVT everywhere made 34% of the top's cells SLVT; without SLVT the decision-valid outputs missed by up to 121 ps
# the clock gates of the DC kind take about 30 ps more setup on their enable than the others
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_* *_ASAP7_75t_SL}
set timing_repair_cells {*_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# floorplan
# partitions in two columns and four rows, row 0 at the north, with a channel above each row
set partition_columns 2
set partition_rows 4
set channel_width 10.0
set strip_west 15.0
set strip_east 15.0
set strip_south 20.0
set core_margin 1.08
set bottom_routing_layer M2
set top_routing_layer M7
set macro_halo 1.08
set tap_distance 25
# partition origins sit on the M4 and M5 track pitches and on the site and row grid
set partition_step_x 0.432
set partition_step_y 2.16

# strips, with %p standing for the port of a row's registers
# the south strip is cut under its pins: idle sequencers under the idle pins in the west, the packet engine and
# its half of the crossing under the configuration pins in the east, and the rest between them
set strip_west_members {u_sym_retime.g_port[%p].*}
set strip_east_members {u_dec_retime.g_port[%p].*}
set strip_south_parts {
  {0.0 0.3} {g_lpi[*].u_lpi_seq.*}
  {0.3 0.7} {u_cfg_fabric.* u_cfg_cdc_dsp.* u_top_regs.* u_mse_mon.* u_rst_dsp.* u_rst_mgmt.* u_rst_dsp_in_mgmt.*}
  {0.7 1.0} {u_cfg_engine.* u_cfg_cdc_mgmt.*}
}
# nets of more loads than this, such as the scan enable, lead no logic into a strip
set strip_logic_fanout 32

# pins, north to south on the west and east edges and west to east on the south edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {
  {sym0_valid sym0_data[0:47] sym1_valid sym1_data[0:47]}
  {sym2_valid sym2_data[0:47] sym3_valid sym3_data[0:47]}
  {sym4_valid sym4_data[0:47] sym5_valid sym5_data[0:47]}
  {sym6_valid sym6_data[0:47] sym7_valid sym7_data[0:47]}
}
set pins_east {
  {dec0_valid dec0_data[0:3] dec0_data[16:27] dec0_data[4:7] dec0_data[28:39]
   dec0_data[8:11] dec0_data[40:51] dec0_data[12:15] dec0_data[52:63]
   dec1_valid dec1_data[0:3] dec1_data[16:27] dec1_data[4:7] dec1_data[28:39]
   dec1_data[8:11] dec1_data[40:51] dec1_data[12:15] dec1_data[52:63]}
  {dec2_valid dec2_data[0:3] dec2_data[16:27] dec2_data[4:7] dec2_data[28:39]
   dec2_data[8:11] dec2_data[40:51] dec2_data[12:15] dec2_data[52:63]
   dec3_valid dec3_data[0:3] dec3_data[16:27] dec3_data[4:7] dec3_data[28:39]
   dec3_data[8:11] dec3_data[40:51] dec3_data[12:15] dec3_data[52:63]}
  {dec4_valid dec4_data[0:3] dec4_data[16:27] dec4_data[4:7] dec4_data[28:39]
   dec4_data[8:11] dec4_data[40:51] dec4_data[12:15] dec4_data[52:63]
   dec5_valid dec5_data[0:3] dec5_data[16:27] dec5_data[4:7] dec5_data[28:39]
   dec5_data[8:11] dec5_data[40:51] dec5_data[12:15] dec5_data[52:63]}
  {dec6_valid dec6_data[0:3] dec6_data[16:27] dec6_data[4:7] dec6_data[28:39]
   dec6_data[8:11] dec6_data[40:51] dec6_data[12:15] dec6_data[52:63]
   dec7_valid dec7_data[0:3] dec7_data[16:27] dec7_data[4:7] dec7_data[28:39]
   dec7_data[8:11] dec7_data[40:51] dec7_data[12:15] dec7_data[52:63]}
}
set pins_south_west {
  scan_in[0:35] scan_out[0:35] scan_en scan_mode lpi_req[0:7] lpi_quiet[0:7]
}
set pins_south_centre {dsp_rst_n dsp_clk mgmt_clk mgmt_rst_n}
set pins_south_east {
  cfg_rx_valid cfg_rx_ready cfg_rx_data[0:31] cfg_tx_valid cfg_tx_ready cfg_tx_data[0:31]
}
set pin_centre_pitch 1.0

# power grid
# the top owns M7 over the partitions and joins their M6 straps from it; fed every 20 um along each strap by
# the chip grid, M7 straps of each supply 10.8 um apart drop about 1.8 mV over a partition drawing 36 mA,
# a sixth of the 11.2 mV share at 1.6% of 0.7 V
set supply_pin_layer M7
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m5_offset 1.35
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m6_offset 1.35
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m7_offset 2.7

# scan
set scan_chains 4
set scan_first_port 32
set scan_clocks {dsp_clk 3 mgmt_clk 1}
set scan_column_width 4.0

# placement
# the top's nets run long between the strips and the partitions, and two thirds of its routed wire lies on M4 and
# above, so wires are estimated as M4 rather than as the platform's mean of the lower layers
set signal_wire_layer M4
set place_density 0.6
set setup_margin 0

# clock tree
# the partitions hang on a trunk of their own, whose root is delayed so that their registers, T after the clock
# pin plus their own insertion, are clocked with the top registers that exchange data with them
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_slew 45
set clock_max_skew 25
# the root of the tree drove its first branch 128 um up the central channel, whose routed wire then slowed its
# edge to 102 ps
set clock_buffer_distance 80
set partition_clock_pin dsp_clk
set trunk_buffer BUFx24_ASAP7_75t_L
# the spine's root at the core's south edge drove the 138 um up to the fork as one wire, whose far end reached
# 86 ps at SS, and the fork and each row's tap drove two branches of 82 and 76 um from one buffer; a repeater
# halfway up and a buffer for each branch keep every stretch to one wire of 82 um or less on a buffer of its own
set trunk_wire_limit 75
set trunk_split 1
set trunk_split_offset 2
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set trunk_delay_step 20
set trunk_delay_limit 12
# registers that exchange data with the partitions: the strips, the configuration fabric and the idle sequencers
set partition_neighbours {u_sym_retime.* u_dec_retime.* u_cfg_fabric.* g_lpi*}
# the clock budget of the hierarchy: partition pins at T, those registers within a 100 ps window around T + I,
# and every register by 595 ps
set clock_pin_limit 250
set clock_window 100
set clock_latest 595

# repair after the tree
# a slew margin of 25% keeps data nets under 75 ps, and a hold margin of 12 ps covers 5 ps more hold uncertainty
# and the few picoseconds by which flat timing can read hold worse
set slew_margin 25
set hold_margin 12
# hold repair pads by default the ends that already meet the margin: after the tree that added about 50 cells,
# but on the global routes it took ends at 13 to 25 ps to 32 to 40 ps with 1,825 cells, where 115 meet the margin.
# Its chains of BUFx2 and BUFx4 also paid 0.073 um2 for each 10 ps or so, where the kit's delay cells give 13 to
# 37 ps for 0.058 to 0.102 um2; the dont-use list bars them with the platform's other weak cells, but every hold
# cell drives one short net, so hold repair alone may use them
set hold_padding 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# the router's extraction and timing reach the partitions' clock pins about 15 ps sooner at FF than sign-off does
# (146.5 against 161.0 ps at u_port6/dsp_clk, on the trunk with a repeater and a buffer for each branch) and the
# data about 5 ps sooner, so a hold check at a partition input reads about 10 ps better in the flow; hold repair
# gives those checks the constraints' 5 ps of hold uncertainty plus these 10
set partition_hold_uncertainty 15
set case_analysis_ports {scan_en scan_mode}

# routing
set clock_routing_layers M5-M7
set route_adjustments {
  M2-M3 0.3
  M4-M7 0.15
}

# fill
# each threshold voltage has its own fill cells, which continue its implant beside its cells
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
