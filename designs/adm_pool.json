{
  "top": "adm_pool",
  "files": [
    "rtl/adm_pkg.sv",
    "rtl/adm_pool.sv",
    "rtl/adm_pool_check.sv",
    "rtl/adm_pool_config.sv",
    "rtl/adm_pool_stats.sv",
    "rtl/adm_clock_gate.sv",
    "rtl/adm_rf_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adm_tb",
    "files": [
      "rtl/adm_pkg.sv",
      "rtl/adm_top.sv",
      "rtl/adm_ahb_slave.sv",
      "rtl/adm_bridge_core.sv",
      "rtl/adm_crossbar.sv",
      "rtl/adm_east.sv",
      "rtl/adm_pipe.sv",
      "rtl/adm_reset.sv",
      "rtl/adm_epoch.sv",
      "rtl/adm_sync.sv",
      "rtl/adm_egress.sv",
      "rtl/adm_ingress.sv",
      "rtl/adm_ledger.sv",
      "rtl/adm_pipe_config.sv",
      "rtl/adm_predictor.sv",
      "rtl/adm_verdict.sv",
      "rtl/adm_rf_32x46.sv",
      "rtl/adm_ram_64x28.sv",
      "model/adm_model.sv",
      "tb/adm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tight +seed=2",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=directed_a",
      "+test=directed_b",
      "+test=registers",
      "+test=directed_c",
      "+test=pool_status",
      "+test=epoch_exact,epoch_rules",
      "+test=epoch_traffic_quiet,epoch_traffic_busy,epoch_traffic_third",
      "+test=ahb_after_reset,packet_limit"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_pool"
  },
  "spec": "doc/interface.rst",
  "model": "model/adm_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adm_pool/config.mk",
    "sdc": [
      "constraints/adm_pool.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Of Limits and Myths in Branch Prediction, section 8.1.2 (the exception scheme, YAGS)"
    ]
  }
}
