{
  "top": "vdfe_top",
  "files": [
    "rtl/vdfe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_coef.sv",
    "rtl/sram_capture.sv",
    "rtl/lane_slicer.sv",
    "rtl/port_lane.sv",
    "rtl/port_datapath.sv",
    "rtl/set_ctrl.sv",
    "rtl/capture_ctrl.sv",
    "rtl/port_regs.sv",
    "rtl/vdfe_port.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/crc8.sv",
    "rtl/crc16.sv",
    "rtl/cfg_engine.sv",
    "rtl/cfg_cdc_mgmt.sv",
    "rtl/cfg_cdc_dsp.sv",
    "rtl/cfg_fabric.sv",
    "rtl/top_regs.sv",
    "rtl/sym_retime.sv",
    "rtl/dec_retime.sv",
    "rtl/lpi_seq.sv",
    "build/b1/rtl/mse_mon.sv",
    "rtl/vdfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdfe_tb",
    "files": [
      "build/b1/tb/vdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=baud",
      "+test=capture_idle",
      "+test=framing",
      "+test=mgmt_reset",
      "+test=idle",
      "+test=dsp_reset",
      "+test=registers",
      "+test=mse_restart",
      "+test=reset_write +verilator+rand+reset+2 +verilator+seed+760",
      "+test=silent_port",
      "+test=monitor_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdfe_port_model.py",
  "macros": [
    "vdfe_port",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco_vdfe_top_b1.cfg.tcl",
    "sdc": [
      "build/b0/constraints/vdfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 1.111
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
