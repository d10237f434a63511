{
  "top": "canastero_ec",
  "files": [
    "rtl/model_multiplier.sv",
    "rtl/complex_multiplier.sv",
    "rtl/carry_save_tree.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/update_term.sv",
    "rtl/driver_model.sv",
    "rtl/lane.sv",
    "rtl/error_unit.sv",
    "rtl/pass_control.sv",
    "rtl/dsp_core.sv",
    "rtl/conv_port.sv",
    "rtl/pair_fifo.sv",
    "rtl/clock_control.sv",
    "rtl/ring_node.sv",
    "rtl/framer_stage.sv",
    "rtl/canastero_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.7817,
      "target_ns": 6.7817
    },
    {
      "port": "clk_conv",
      "period_ns": 30.5176,
      "target_ns": 30.5176
    },
    {
      "port": "clk_sys",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_conv_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canastero_ec_tb",
    "files": [
      "model/ec_model_pkg.sv",
      "tb/canastero_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stop_restart +seed=1",
      "+test=stop_restart +seed=2",
      "+test=reset_dsp",
      "+test=reset_conv",
      "+test=reset_ring",
      "+test=framer",
      "+test=commission",
      "+test=ring_races",
      "+test=corners",
      "+test=test_mode",
      "+test=cancel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
