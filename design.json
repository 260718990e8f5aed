{
  "top": "ifp_array",
  "files": [
    "rtl/ifp_tile_pkg.sv",
    "rtl/ifp_sram_2p.sv",
    "rtl/ifp_clock_gate.sv",
    "rtl/ifp_mbist.sv",
    "rtl/ifp_kernel_table.sv",
    "rtl/ifp_addr_gen.sv",
    "rtl/ifp_bank_array.sv",
    "rtl/ifp_butterfly.sv",
    "rtl/ifp_mult_array.sv",
    "rtl/ifp_interp.sv",
    "rtl/ifp_tile_ctrl.sv",
    "rtl/ifp_tile.sv",
    "rtl/ifp_sram_1p.sv",
    "rtl/ifp_sync.sv",
    "rtl/ifp_clock_buffer.sv",
    "rtl/ifp_clock_mux.sv",
    "rtl/ifp_clamp_cell.sv",
    "rtl/ifp_clamp.sv",
    "rtl/ifp_clkrst.sv",
    "rtl/ifp_power_ctrl.sv",
    "rtl/ifp_axil_regs.sv",
    "rtl/ifp_sequencer.sv",
    "rtl/ifp_coef_store.sv",
    "rtl/ifp_stream_in.sv",
    "rtl/ifp_corner_turn.sv",
    "rtl/ifp_stream_out.sv",
    "rtl/ifp_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifp_array_tb",
    "files": [
      "tb/ifp_axis_monitor.sv",
      "tb/ifp_clock_monitor.sv",
      "tb/ifp_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=azimuth",
      "+test=lengths,block_shift",
      "+test=backpressure +seed=3",
      "+test=registers,prog_len,coef_edge,read_ahead",
      "+test=resets +seed=5",
      "+test=power",
      "+test=kernel,kernel_hold",
      "+test=mbist,mbist_start",
      "+test=backpressure +seed=11",
      "+test=resets +seed=2",
      "+test=swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ifp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ifp_array/config.mk",
    "sdc": [
      "constraints/ifp_array.sdc"
    ]
  },
  "goal": {
    "figure": "bench_range_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multidimensional DFT and transpose-free SAR imaging, Chapter 5, Section 5.2",
      "Three-dimensional integration of SAR processors, Chapter 5, Section 5.1 and Chapter 6, Section 6.1.6"
    ]
  }
}
