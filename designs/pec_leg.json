{
  "top": "pec_leg",
  "files": [
    "rtl/pec_pkg.sv",
    "rtl/pec_sram_128x64.sv",
    "rtl/pec_sram_256x64.sv",
    "rtl/pec_clock_gate.sv",
    "rtl/pec_fw_multiplier.sv",
    "rtl/pec_lane_step.sv",
    "rtl/pec_lane_mac.sv",
    "rtl/pec_lane_update.sv",
    "rtl/pec_lane.sv",
    "rtl/pec_lane_spare.sv",
    "rtl/pec_delay_line.sv",
    "rtl/pec_error.sv",
    "rtl/pec_leg_seq.sv",
    "rtl/pec_leg_snapshot.sv",
    "rtl/pec_leg_windows.sv",
    "rtl/pec_tracker.sv",
    "rtl/pec_leg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pec_tb",
    "files": [
      "rtl/pec_sram_256x256.sv",
      "rtl/pec_sram_256x32.sv",
      "rtl/pec_sync.sv",
      "rtl/pec_reset_sync.sv",
      "rtl/pec_async_fifo.sv",
      "rtl/pec_ingress.sv",
      "rtl/pec_frame.sv",
      "rtl/pec_top_power_step.sv",
      "rtl/pec_refpower.sv",
      "rtl/pec_egress.sv",
      "rtl/pec_snapshot.sv",
      "rtl/pec_axi.sv",
      "rtl/pec_regs.sv",
      "rtl/pec_top_leg_port.sv",
      "rtl/pec_top.sv",
      "tb/pec_tb_protocol.sv",
      "tb/pec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_leg0",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=moves +skew=4 +burst=6",
      "+test=resets +tracker",
      "+test=mute",
      "+test=saturation",
      "+test=registers",
      "+test=axi",
      "+test=streams",
      "+test=port_resets",
      "+test=shift",
      "+test=step_return +gaps=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pec_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pec_leg/setup.tcl",
    "sdc": [
      "constraints/pec_leg_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Novel Low-Power High-Precision Implementation for Sign-Magnitude DLMS Adaptive Filters, sections 2.2 and 2.3"
    ]
  }
}
