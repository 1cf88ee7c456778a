{
  "top": "gc_lane",
  "files": [
    "rtl/gc_pkg.sv",
    "rtl/gc_sync.sv",
    "rtl/gc_reset_sync.sv",
    "rtl/gc_clock_gate.sv",
    "rtl/lane_*.sv",
    "rtl/gc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gc_tb",
    "files": [
      "rtl/gc_sram.sv",
      "rtl/gc_control_pipe.sv",
      "rtl/gc_data_pipe.sv",
      "rtl/gc_apb.sv",
      "rtl/gc_symbol_timer.sv",
      "rtl/gc_phasor.sv",
      "rtl/gc_landing_fifo.sv",
      "rtl/gc_write_xbar.sv",
      "rtl/gc_bank_arbiter.sv",
      "rtl/gc_bank.sv",
      "rtl/gc_read_schedule.sv",
      "rtl/gc_read_window.sv",
      "rtl/gc_readout.sv",
      "rtl/gc_top.sv",
      "tb/models/icg_cell.sv",
      "model/gc_model_pkg.sv",
      "tb/gc_tb_pkg.sv",
      "tb/gc_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=acceptance",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_apb",
      "+test=errors",
      "+test=reprogram",
      "+test=part_offsets",
      "+test=alignment",
      "+test=staggered",
      "+test=envelope_overflow",
      "+test=bank_rewrite"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
