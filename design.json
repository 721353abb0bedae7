{
  "top": "mg_evb",
  "files": [
    "rtl/evb_classifier.sv",
    "rtl/evb_clock_gate.sv",
    "rtl/evb_clock_mux.sv",
    "rtl/evb_cluster.sv",
    "rtl/evb_compare_tree.sv",
    "rtl/evb_config_register.sv",
    "rtl/evb_engine.sv",
    "rtl/evb_event_fifo.sv",
    "rtl/evb_gray_sync.sv",
    "rtl/evb_hit_fifo.sv",
    "rtl/evb_ingest.sv",
    "rtl/evb_occ.sv",
    "rtl/evb_packer.sv",
    "rtl/evb_passthrough.sv",
    "rtl/evb_pulse.sv",
    "rtl/evb_pulse_gate.sv",
    "rtl/evb_regport.sv",
    "rtl/evb_reset_control.sv",
    "rtl/evb_reset_sync.sv",
    "rtl/evb_route_stream.sv",
    "rtl/evb_router.sv",
    "rtl/evb_sram.sv",
    "rtl/evb_stamper.sv",
    "rtl/evb_stream_read.sv",
    "rtl/evb_stream_write.sv",
    "rtl/evb_sync.sv",
    "rtl/evb_window.sv",
    "rtl/evb_window_lane.sv",
    "rtl/mg_evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_evt",
      "period_ns": 11.356,
      "target_ns": 11.356
    },
    {
      "port": "clk_shift",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_evt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mg_evb_tb",
    "files": [
      "model/mg_evb_model.sv",
      "tb/mg_evb_scoreboard.sv",
      "tb/mg_evb_hit_driver.sv",
      "tb/mg_evb_reg_host.sv",
      "tb/mg_evb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=registers",
      "+test=windows",
      "+test=pulses",
      "+test=reset_evt",
      "+test=reset_core",
      "+test=reset_sweep",
      "+test=reset_race",
      "+test=backpressure",
      "+test=capture",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mg_evb_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mg_evb_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
