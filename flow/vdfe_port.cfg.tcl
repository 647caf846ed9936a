set level partition

# cells
# the clock gates of the DC kind take about 30 ps more setup on their enable than the others
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}
set timing_repair_cells {}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# floorplan
set core_utilization 0.53
# timing-driven global placement buffers the decision fan-out and sizes for slew, which adds about 13% to the
# cell area of the scan netlist
set placement_growth 0.13
set core_aspect 0.5
set core_margin 1.08
set bottom_routing_layer M2
set top_routing_layer M6
set macro_anchors {
  fakeram_256x64  north_east
  fakeram7_128x64 north_centre
}
set macro_halo 1.08
set pin_edge_blockage_width 3.24
set tap_distance 25

# pins, north to south on the west and east edges and west to east on the south edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {
  {sym_valid sym_data[0:47]}
}
set pins_east {
  {dec_valid dec_data[0:3] dec_data[16:27] dec_data[4:7] dec_data[28:39]
   dec_data[8:11] dec_data[40:51] dec_data[12:15] dec_data[52:63]}
}
set pins_south_west {
  scan_in[0:3] scan_out[0:3] scan_en hist_clear lpi_idle dp_clk_en dp_busy rst
}
set pins_south_centre {dsp_clk}
set pins_south_east {
  cfg_req_valid cfg_req_write cfg_req_addr[0:10] cfg_req_wdata[0:31]
  cfg_ack_valid cfg_ack_status[0:2] cfg_ack_rdata[0:31]
}
set pin_centre_pitch 1.0

# power grid
# with M5 and M6 straps of each supply 5.4 um apart, the rails and M5 straps drop about 0.6 mV at the
# 36 mA of a placed partition with both SRAMs at 2 mW, a fifth of the 2.8 mV share at 0.4% of 0.7 V
set supply_pin_layer M6
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m5_offset 1.35
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m6_offset 1.35

# scan
set scan_chains 4
set scan_first_port 0
set scan_clocks {dsp_clk 4}
set scan_column_width 4.0

# placement
set place_density 0.65
set setup_margin 0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_slew 45
set clock_max_skew 25
set sram_buffer_offset 2.0

# repair after the tree
# a slew margin of 25% keeps data nets under 75 ps and a hold margin of 12 ps covers 5 ps more hold uncertainty
# and the 4 to 6 ps by which flat timing reads hold worse than the partition alone
set slew_margin 25
set hold_margin 12
set case_analysis_ports {scan_en}

# routing
# the clock's trunk runs on M5 and M6, as its wire estimate assumes
set clock_routing_layers M5-M6
set route_adjustments {
  M2-M3 0.3
  M4-M6 0.15
}

# fill
# each threshold voltage has its own fill cells, which continue its implant beside its cells
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
