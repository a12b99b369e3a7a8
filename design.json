{
  "top": "cottonwood",
  "files": [
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_line.sv",
    "rtl/lockup_latch.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_control.sv",
    "rtl/reset_control.sv",
    "rtl/scan_control.sv",
    "rtl/pixel_input.sv",
    "rtl/input_fifo.sv",
    "rtl/config_registers.sv",
    "rtl/segmenter_luma.sv",
    "rtl/segmenter_buffer_row.sv",
    "rtl/segmenter_classifier.sv",
    "rtl/segmenter_divider.sv",
    "rtl/segmenter_colors.sv",
    "rtl/segmenter.sv",
    "rtl/mask_buffer.sv",
    "rtl/context_former.sv",
    "rtl/mq_prefix_adder.sv",
    "rtl/mq_probability_table.sv",
    "rtl/mq_interval.sv",
    "rtl/mq_code_register.sv",
    "rtl/mq_byte_fifo.sv",
    "rtl/mq_coder.sv",
    "rtl/packetizer.sv",
    "rtl/output_fifo.sv",
    "rtl/output_port.sv",
    "rtl/cottonwood_core.sv",
    "rtl/cottonwood.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pix_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cottonwood_tb",
    "files": [
      "tb/pixel_source.sv",
      "tb/output_sink.sv",
      "tb/stream_checker.sv",
      "tb/cottonwood_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=text",
      "+test=backpressure",
      "+test=pages",
      "+test=short_tall",
      "+test=config",
      "+test=contexts",
      "+test=reset_mid",
      "+test=reset_stopped",
      "+test=idle",
      "+test=scan",
      "+test=trailing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/page_control.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mps",
    "claimed": 50.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
