{
  "top": "doris_chip",
  "files": [
    "build/doris_rel13/src/rtl/doris_pkg.sv",
    "build/doris_rel13/src/rtl/audio_decim.sv",
    "build/doris_rel13/src/rtl/audio_decim_coeffs.sv",
    "build/doris_rel13/src/rtl/chan_filter.sv",
    "build/doris_rel13/src/rtl/chan_filter_coeffs.sv",
    "build/doris_rel13/src/rtl/clk_rst.sv",
    "build/doris_rel13/src/rtl/clock_gate.sv",
    "build/doris_rel13/src/rtl/clock_mux.sv",
    "build/doris_rel13/src/rtl/cordic_disc.sv",
    "build/doris_rel13/src/rtl/correlator.sv",
    "build/doris_rel13/src/rtl/doris_chip.sv",
    "build/doris_rel13/src/rtl/doris_core.sv",
    "build/doris_rel13/src/rtl/history.sv",
    "build/doris_rel13/src/rtl/hop_seq.sv",
    "build/doris_rel13/src/rtl/host_ring.sv",
    "build/doris_rel13/src/rtl/mpx_tx.sv",
    "build/doris_rel13/src/rtl/output_fifo.sv",
    "build/doris_rel13/src/rtl/output_stage.sv",
    "build/doris_rel13/src/rtl/quality.sv",
    "build/doris_rel13/src/rtl/rds_demod.sv",
    "build/doris_rel13/src/rtl/reg_file.sv",
    "build/doris_rel13/src/rtl/reset_sync.sv",
    "build/doris_rel13/src/rtl/sorter.sv",
    "build/doris_rel13/src/rtl/spi_master.sv",
    "build/doris_rel13/src/rtl/sram_256x16.sv",
    "build/doris_rel13/src/rtl/sram_256x64.sv",
    "build/doris_rel13/src/rtl/sram_512x32.sv",
    "build/doris_rel13/src/rtl/sram_64x64.sv",
    "build/doris_rel13/src/rtl/stamp_counter.sv",
    "build/doris_rel13/src/rtl/station_table.sv",
    "build/doris_rel13/src/rtl/switch_ctrl.sv",
    "build/doris_rel13/src/rtl/sync_2ff.sv",
    "build/doris_rel13/src/rtl/tuner_rx.sv",
    "build/doris_rel13/src/rtl/word_handoff.sv"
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
      "build/doris_rel13/src/tb/tuner_source.sv",
      "build/doris_rel13/src/tb/ring_master.sv",
      "build/doris_rel13/src/tb/spi_tuner.sv",
      "build/doris_rel13/src/tb/mpx_receiver.sv",
      "build/doris_rel13/src/tb/doris_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CLOCK_GATE_MODEL"
    ],
    "data": [
      "tests/cases",
      "eco/eco1",
      "eco/rel13"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=switch_lag",
      "+test=resets",
      "+test=host",
      "+test=lag_edges",
      "+test=qd_follow",
      "+test=twin +then=window_order",
      "+test=memories",
      "+test=stopped",
      "+test=sync_record",
      "+test=memories +verilator+rand+reset+2 +verilator+seed+7",
      "+test=frame_errors"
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
