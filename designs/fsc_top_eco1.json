{
  "top": "fsc_top",
  "files": [
    "build/eco/src/rtl/fsc_clock_gate.sv",
    "build/eco/src/rtl/fsc_reset_sync.sv",
    "build/eco/src/rtl/fsc_sync.sv",
    "build/eco/src/rtl/fsc_program_bank.sv",
    "build/eco/src/rtl/fsc_frame_bank.sv",
    "build/eco/src/rtl/fsc_fetch.sv",
    "build/eco/src/rtl/fsc_frame.sv",
    "build/eco/src/rtl/fsc_scheduler.sv",
    "build/eco/src/rtl/fsc_partition_control.sv",
    "build/eco/src/rtl/fsc_partition.sv",
    "build/eco/src/rtl/fsc_readout.sv",
    "build/eco/src/rtl/fsc_crossbar.sv",
    "build/eco/src/rtl/fsc_axi_slave.sv",
    "build/eco/src/rtl/fsc_loader.sv",
    "build/eco/src/rtl/fsc_shot.sv",
    "build/eco/src/rtl/fsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ctl_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsc_top_tb",
    "files": [
      "build/eco/src/tb/fsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=feedforward +cases=build/eco/src/tests/cases/",
      "+test=branch,shotend +cases=build/eco/src/tests/cases/",
      "+test=frames +cases=build/eco/src/tests/cases/",
      "+test=measure,remeasure +cases=build/eco/src/tests/cases/",
      "+test=contention +seed=1 +cases=build/eco/src/tests/cases/",
      "+test=contention +seed=2 +cases=build/eco/src/tests/cases/",
      "+test=slots,slotwait,stallflag +cases=build/eco/src/tests/cases/",
      "+test=resets,domains,stallreset +phase=0 +cases=build/eco/src/tests/cases/",
      "+test=resets,domains,stallreset +phase=1 +cases=build/eco/src/tests/cases/",
      "+test=axi,shotloads +phase=0 +cases=build/eco/src/tests/cases/",
      "+test=axi,resetphase +phase=1,0 +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/fsc_model.py",
  "macros": [
    "fsc_partition",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fsc_top/config.mk",
    "sdc": [
      "constraints/fsc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mgates_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
