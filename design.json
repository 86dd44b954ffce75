{
  "top": "fsc_top",
  "files": [
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_reset_sync.sv",
    "rtl/fsc_sync.sv",
    "rtl/fsc_program_bank.sv",
    "rtl/fsc_frame_bank.sv",
    "rtl/fsc_fetch.sv",
    "rtl/fsc_frame.sv",
    "rtl/fsc_scheduler.sv",
    "rtl/fsc_partition_control.sv",
    "rtl/fsc_partition.sv",
    "rtl/fsc_readout.sv",
    "rtl/fsc_crossbar.sv",
    "rtl/fsc_axi_slave.sv",
    "rtl/fsc_loader.sv",
    "rtl/fsc_shot.sv",
    "rtl/fsc_top.sv"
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
      "tb/fsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=feedforward",
      "+test=branch,shotend",
      "+test=frames",
      "+test=measure,remeasure",
      "+test=contention +seed=1",
      "+test=contention +seed=2",
      "+test=slots,slotwait,stallflag",
      "+test=resets,domains,stallreset,resetwrite,resetstatus +phase=0",
      "+test=resets,domains,stallreset,resetwrite,resetstatus +phase=1",
      "+test=axi,shotloads +phase=0",
      "+test=axi,resetphase +phase=1,0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsc_model.py",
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
