{
  "top": "bulkhead_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/word_fifo.sv",
    "rtl/status_counter.sv",
    "rtl/csa_tree.sv",
    "rtl/booth_multiplier.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/mbist_seq.sv",
    "rtl/jtag_tap.sv",
    "rtl/link_rx.sv",
    "rtl/ctrl_regs.sv",
    "rtl/slot_tracker.sv",
    "rtl/histogram_pipeline.sv",
    "rtl/symbol_folder.sv",
    "rtl/flux_estimator.sv",
    "rtl/event_buffer.sv",
    "rtl/llr_expander.sv",
    "rtl/llr_tx.sv",
    "rtl/bulkhead_core.sv",
    "rtl/bulkhead_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "tag_clk",
      "period_ns": 10.4167,
      "target_ns": 10.4167
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "bulkhead_tb",
    "files": [
      "tb/bulkhead_tb_pkg.sv",
      "tb/bulkhead_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_m64",
      "+test=partial",
      "+test=idle",
      "+test=exact",
      "+test=config",
      "+test=overflow",
      "+test=resets",
      "+test=mbist",
      "+test=acquire",
      "+test=gap",
      "+test=histogram"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bulkhead_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
