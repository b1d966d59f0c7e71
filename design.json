{
  "top": "itx",
  "files": [
    "rtl/txfm_program_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_bit.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/txfm_regfile.sv",
    "rtl/txfm_compressor.sv",
    "rtl/txfm_lane.sv",
    "rtl/txfm_d2u.sv",
    "rtl/txfm_engine.sv",
    "rtl/coef_unpack.sv",
    "rtl/coef_buffer.sv",
    "rtl/transpose_buffer.sv",
    "rtl/reorder_buffer.sv",
    "rtl/res_pack.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/itx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "itx_tb",
    "files": [
      "sim/itx_fault_pkg.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/itx_tb_pkg.sv",
      "tb/itx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=h264",
      "+test=hevc",
      "+test=vp9",
      "+test=av1",
      "+test=backpressure",
      "+test=resets",
      "+test=ahb",
      "+test=illegal",
      "+test=unit4",
      "+test=mbist",
      "+test=review"
    ]
  },
  "spec": "doc/itx.rst",
  "model": "model/itx_model/transform.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/itx_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_kilosample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}