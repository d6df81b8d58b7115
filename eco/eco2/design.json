{
  "top": "wqe_engine",
  "files": [
    "build/eco2/src/rtl/wqe_pkg.sv",
    "build/eco2/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wqe_tb",
    "files": [
      "build/eco2/src/tb/wqe_ref_pkg.sv",
      "build/eco2/src/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=wrap",
      "+test=bad",
      "+test=fairness +fault=u_ctx_ram3/57/70/1",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +fault=u_ctx_ram0/0/19/1,u_ctx_ram0/0/120/1,u_ctx_ram1/77/54/0,u_ctx_ram2/255/105/1,u_ctx_ram3/140/93/0,u_list_ram0/31/2/1,u_list_ram1/100/28/1,u_list_ram1/255/9/1,u_list_ram2/201/15/1,u_list_ram2/255/30/1,u_list_ram3/64/16/0,u_pool_ram0/9/9/1,u_pool_ram1/128/19/0,u_pool_ram2/33/6/1,u_pool_ram2/255/45/1,u_pool_ram3/250/26/1,u_pool_ram3/3/0/0,u_pool_ram4/190/52/0,u_pool_ram5/200/63/0,u_pool_ram6/1/40/1,u_pool_ram7/254/37/0,u_meta_ram/3/30/1,u_meta_ram/4/1/1",
      "+test=interleave"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/wqe_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/eco2/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
