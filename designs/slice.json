{
  "top": "arborg_slice",
  "files": [
    "rtl/common/arborg_ram_64x256.sv",
    "rtl/common/arborg_ram_64x28.sv",
    "rtl/slice/arborg_hash.sv",
    "rtl/slice/arborg_extractor.sv",
    "rtl/slice/arborg_lookup.sv",
    "rtl/slice/arborg_loader.sv",
    "rtl/slice/arborg_resolver.sv",
    "rtl/slice/arborg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arborg_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/common/arborg_regfile_128x64.sv",
      "rtl/common/arborg_sync.sv",
      "rtl/common/arborg_reset_sync.sv",
      "rtl/top/arborg_ahb_fabric.sv",
      "rtl/top/arborg_ahb_core.sv",
      "rtl/top/arborg_ahb_bridge.sv",
      "rtl/top/arborg_host_regs.sv",
      "rtl/top/arborg_stats_count.sv",
      "rtl/top/arborg_stats_arrival.sv",
      "rtl/top/arborg_stats_jitter.sv",
      "rtl/top/arborg_stats.sv",
      "rtl/top/arborg_top.sv",
      "tb/arborg_tb_pkg.sv",
      "tb/arborg_stats_pkg.sv",
      "tb/arborg_ahb_master.sv",
      "tb/arborg_result_checker.sv",
      "tb/arborg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parse",
      "+test=random",
      "+test=load",
      "+test=stats",
      "+test=review",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arborg_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.tcl",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
