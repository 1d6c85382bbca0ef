{
  "top": "tpg_part",
  "files": [
    "rtl/tpg_pkg.sv",
    "rtl/tpg_part.sv",
    "rtl/tpg_part_input.sv",
    "rtl/tpg_lane.sv",
    "rtl/tpg_tot_fsm.sv",
    "rtl/tpg_code_arbiter.sv",
    "rtl/tpg_linearizer.sv",
    "rtl/tpg_cell_sums.sv",
    "rtl/tpg_bit_count.sv",
    "rtl/tpg_event_counter.sv",
    "rtl/tpg_part_regs.sv",
    "rtl/tpg_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tpg_tb",
    "files": [
      "rtl/tpg_clock_mux.sv",
      "rtl/tpg_compress.sv",
      "rtl/tpg_core_regs.sv",
      "rtl/tpg_crossing_counter.sv",
      "rtl/tpg_handshake_rx.sv",
      "rtl/tpg_handshake_tx.sv",
      "rtl/tpg_out_fifo.sv",
      "rtl/tpg_pll_ctrl.sv",
      "rtl/tpg_pll_stub.sv",
      "rtl/tpg_ram_256x32.sv",
      "rtl/tpg_reg_port.sv",
      "rtl/tpg_release.sv",
      "rtl/tpg_release_choice.sv",
      "rtl/tpg_reset_sync.sv",
      "rtl/tpg_ring.sv",
      "rtl/tpg_rmw.sv",
      "rtl/tpg_staging.sv",
      "rtl/tpg_sync.sv",
      "rtl/tpg_top.sv",
      "rtl/tpg_tracker.sv",
      "model/tpg_ref_model.sv",
      "tb/tpg_tb_pkg.sv",
      "tb/tpg_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+period_ns=26.667 +test=workload",
      "+period_ns=26.667 +test=latency",
      "+period_ns=26.667 +test=max_tot",
      "+period_ns=26.667 +test=restart",
      "+period_ns=26.667 +test=clamp",
      "+period_ns=26.667 +test=one_half",
      "+period_ns=26.667 +test=overflow",
      "+period_ns=26.667 +test=registers",
      "+period_ns=26.667 +test=reset_each",
      "+period_ns=26.667 +test=reset_all",
      "+period_ns=26.667 +test=enable",
      "+period_ns=26.667 +test=fe_first"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpg_ref_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/tpg_part/config.mk",
    "sdc": [
      "constraints/tpg_part.sdc",
      "constraints/tpg_part_scan.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
