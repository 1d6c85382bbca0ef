{
  "top": "tpg_top",
  "files": [
    "rtl/tpg_pkg.sv",
    "rtl/tpg_bit_count.sv",
    "rtl/tpg_cell_sums.sv",
    "rtl/tpg_clock_gate.sv",
    "rtl/tpg_clock_mux.sv",
    "rtl/tpg_code_arbiter.sv",
    "rtl/tpg_compress.sv",
    "rtl/tpg_core_regs.sv",
    "rtl/tpg_crossing_counter.sv",
    "rtl/tpg_event_counter.sv",
    "rtl/tpg_handshake_rx.sv",
    "rtl/tpg_handshake_tx.sv",
    "rtl/tpg_lane.sv",
    "rtl/tpg_linearizer.sv",
    "rtl/tpg_out_fifo.sv",
    "rtl/tpg_part.sv",
    "rtl/tpg_part_input.sv",
    "rtl/tpg_part_regs.sv",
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
    "rtl/tpg_tot_fsm.sv",
    "rtl/tpg_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 26.667,
      "target_ns": 26.667
    },
    {
      "port": "sc_clk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpg_tb",
    "files": [
      "model/tpg_ref_model.sv",
      "tb/tpg_tb_pkg.sv",
      "tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=max_tot",
      "+test=restart",
      "+test=clamp",
      "+test=one_half",
      "+test=overflow",
      "+test=registers",
      "+test=reset_each",
      "+test=reset_all",
      "+test=enable",
      "+test=fe_first"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpg_ref_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "tpg_pll",
    "tpg_part"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/tpg_top/config.mk",
    "sdc": [
      "constraints/tpg_top.sdc",
      "constraints/tpg_top_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
