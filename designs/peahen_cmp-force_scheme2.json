{
  "top": "peahen_cmp",
  "files": [
    "build/force_scheme2/src/rtl/clk_gate.sv",
    "build/force_scheme2/src/rtl/sync_bit.sv",
    "build/force_scheme2/src/rtl/rst_sync.sv",
    "build/force_scheme2/src/rtl/clk_div2.sv",
    "build/force_scheme2/src/rtl/sram_2p_256x32.sv",
    "build/force_scheme2/src/rtl/sram_1p_256x32.sv",
    "build/force_scheme2/src/rtl/in_fifo.sv",
    "build/force_scheme2/src/rtl/unpacker.sv",
    "build/force_scheme2/src/rtl/match_window.sv",
    "build/force_scheme2/src/rtl/scheme1_encoder.sv",
    "build/force_scheme2/src/rtl/scheme2_encoder.sv",
    "build/force_scheme2/src/rtl/bit_packer.sv",
    "build/force_scheme2/src/rtl/block_buffer.sv",
    "build/force_scheme2/src/rtl/expansion_guard.sv",
    "build/force_scheme2/src/rtl/bit_aligner.sv",
    "build/force_scheme2/src/rtl/core_back.sv",
    "build/force_scheme2/src/rtl/out_fifo.sv",
    "build/force_scheme2/src/rtl/ctl_regs.sv",
    "build/force_scheme2/src/rtl/peahen_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_host",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_buf",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_buf_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peahen_cmp_tb",
    "files": [
      "build/force_scheme2/src/tb/peahen_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/force_scheme2/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stops",
      "+test=core_reset",
      "+test=host_reset",
      "+test=buf_reset",
      "+test=registers",
      "+test=format",
      "+test=force_switch",
      "+test=force_resets",
      "+test=force_stops",
      "+test=force_workload",
      "+test=short_records"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/force_scheme2/src/model/sldc.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/force_scheme2/eco.tcl",
    "sdc": [
      "constraints/peahen_cmp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
