{
  "top": "tpk",
  "files": [
    "rtl/tpk_sync.v",
    "rtl/tpk_reset_sync.v",
    "rtl/tpk_link_reset_sync.v",
    "rtl/tpk_link_reset.v",
    "rtl/tpk_clock_gate.v",
    "rtl/tpk_occ.v",
    "rtl/tpk_test_clock_mux.v",
    "rtl/tpk_sram_512x32.v",
    "rtl/tpk_sram_256x32.v",
    "rtl/tpk_event_counter.v",
    "rtl/tpk_prefix_adder.v",
    "rtl/tpk_tag_input.v",
    "rtl/tpk_tag_fifo.v",
    "rtl/tpk_multiplier_tau.v",
    "rtl/tpk_multiplier_tau_sq.v",
    "rtl/tpk_corrector.v",
    "rtl/tpk_tracking.v",
    "rtl/tpk_saturating_increment.v",
    "rtl/tpk_histogram.v",
    "rtl/tpk_correlator_lane.v",
    "rtl/tpk_correlator.v",
    "rtl/tpk_sorter.v",
    "rtl/tpk_packer_queue.v",
    "rtl/tpk_packer.v",
    "rtl/tpk_output_fifo.v",
    "rtl/tpk_ahb_slave.v",
    "rtl/tpk_bridge.v",
    "rtl/tpk_registers.v",
    "rtl/tpk_copy_register.v",
    "rtl/tpk_increment_stage.v",
    "rtl/tpk_score_adder.v",
    "rtl/tpk_score_adder_stage.v",
    "rtl/tpk.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "tdc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tdc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpk_tb",
    "files": [
      "tb/tpk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forward",
      "+test=hold",
      "+test=search",
      "+test=wrap",
      "+test=tracking",
      "+test=sorter",
      "+test=backpressure",
      "+test=reset_tdc",
      "+test=reset_core",
      "+test=reset_host"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpk_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tpk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tags_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}