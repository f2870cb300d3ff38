{
  "top": "peahen_cmp",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_div2.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/in_fifo.sv",
    "rtl/unpacker.sv",
    "rtl/match_window.sv",
    "rtl/scheme1_encoder.sv",
    "rtl/scheme2_encoder.sv",
    "rtl/bit_packer.sv",
    "rtl/block_buffer.sv",
    "rtl/expansion_guard.sv",
    "rtl/bit_aligner.sv",
    "rtl/core_back.sv",
    "rtl/out_fifo.sv",
    "rtl/ctl_regs.sv",
    "rtl/peahen_cmp.sv"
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
      "port": "rst_power_n",
      "active": "low",
      "sync": false
    },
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
      "tb/peahen_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/sldc.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/peahen_cmp/setup.tcl",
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
