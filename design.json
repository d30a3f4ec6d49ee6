{
  "top": "rx_dfe",
  "files": [
    "rtl/rx_dfe_pkg.sv",
    "rtl/bin_selector.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_controller.sv",
    "rtl/chirp_gate.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/config_interface.sv",
    "rtl/cube_bank.sv",
    "rtl/cube_reader.sv",
    "rtl/cube_writer.sv",
    "rtl/dc_remover.sv",
    "rtl/fft.sv",
    "rtl/fft_delay_memory.sv",
    "rtl/fft_delay_register.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/halfband_decimator.sv",
    "rtl/memory_bist.sv",
    "rtl/packet_link.sv",
    "rtl/radar_cube.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/response_stream.sv",
    "rtl/rx_dfe.sv",
    "rtl/sample_front_end.sv",
    "rtl/sram_single_port.sv",
    "rtl/sram_two_port.sv",
    "rtl/sync_bit.sv",
    "rtl/test_data_register.sv",
    "rtl/window_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_dfe_tb",
    "files": [
      "tb/tap_controller.sv",
      "tb/rx_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=gate",
      "+test=skip",
      "+test=flush",
      "+test=saturate",
      "+test=cube",
      "+test=bist",
      "+test=collar",
      "+test=reset +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/rx_dfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chirp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
