{
  "top": "fsc_partition",
  "files": [
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_program_bank.sv",
    "rtl/fsc_frame_bank.sv",
    "rtl/fsc_fetch.sv",
    "rtl/fsc_frame.sv",
    "rtl/fsc_scheduler.sv",
    "rtl/fsc_partition_control.sv",
    "rtl/fsc_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fsc_top_tb",
    "files": [
      "rtl/fsc_reset_sync.sv",
      "rtl/fsc_sync.sv",
      "rtl/fsc_readout.sv",
      "rtl/fsc_crossbar.sv",
      "rtl/fsc_axi_slave.sv",
      "rtl/fsc_loader.sv",
      "rtl/fsc_shot.sv",
      "rtl/fsc_top.sv",
      "tb/fsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fsc_partition/config.mk",
    "sdc": [
      "constraints/fsc_partition_func.sdc"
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
