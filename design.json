{
  "top": "doris_chip",
  "files": [
    "rtl/doris_pkg.sv",
    "rtl/audio_decim.sv",
    "rtl/audio_decim_coeffs.sv",
    "rtl/chan_filter.sv",
    "rtl/chan_filter_coeffs.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic_disc.sv",
    "rtl/correlator.sv",
    "rtl/doris_chip.sv",
    "rtl/doris_core.sv",
    "rtl/history.sv",
    "rtl/hop_seq.sv",
    "rtl/host_ring.sv",
    "rtl/mpx_tx.sv",
    "rtl/output_fifo.sv",
    "rtl/output_stage.sv",
    "rtl/quality.sv",
    "rtl/rds_demod.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sorter.sv",
    "rtl/spi_master.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/stamp_counter.sv",
    "rtl/station_table.sv",
    "rtl/switch_ctrl.sv",
    "rtl/sync_2ff.sv",
    "rtl/tuner_rx.sv",
    "rtl/word_handoff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "tuna_clk",
      "period_ns": 34.265,
      "target_ns": 34.265
    },
    {
      "port": "tunb_clk",
      "period_ns": 34.265,
      "target_ns": 34.265
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "doris_tb",
    "files": [
      "tb/tuner_source.sv",
      "tb/ring_master.sv",
      "tb/spi_tuner.sv",
      "tb/mpx_receiver.sv",
      "tb/doris_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CLOCK_GATE_MODEL"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=switch_lag",
      "+test=resets",
      "+test=host",
      "+test=lag_edges",
      "+test=qd_follow",
      "+test=twin",
      "+test=memories",
      "+test=stopped",
      "+test=sync_record",
      "+test=memories +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/doris.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/doris_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
