{
  "top": "nse",
  "files": [
    "rtl/nse_pkg.sv",
    "rtl/tech/ihp/nse_sync.sv",
    "rtl/tech/ihp/nse_clock_gate.sv",
    "rtl/tech/ihp/nse_sram_512x64.sv",
    "rtl/nse_accum.sv",
    "rtl/nse_apb.sv",
    "rtl/nse_cov.sv",
    "rtl/nse_input.sv",
    "rtl/nse_lane.sv",
    "rtl/nse_mem_port.sv",
    "rtl/nse_memctl.sv",
    "rtl/nse_monitor.sv",
    "rtl/nse_power.sv",
    "rtl/nse_power_port.sv",
    "rtl/nse_regs.sv",
    "rtl/nse_reset_sync.sv",
    "rtl/nse_slicer.sv",
    "rtl/nse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nse_tb",
    "files": [
      "tb/nse_model_pkg.sv",
      "tb/nse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2 +next=swapfifo +next_seed=14",
      "+test=tonetable +seed=3",
      "+test=convergence +seed=4",
      "+test=groups +seed=5",
      "+test=slicer +seed=6",
      "+test=collisions +seed=7",
      "+test=apbreset +seed=42 +next=swapenable +next_seed=16",
      "+test=resets +seed=27 +next=swapresets +next_seed=15",
      "+test=registers +seed=36 +next=swapregisters +next_seed=13",
      "+test=random +seed=11",
      "+test=random +seed=12 +test_mode=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/nse_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nse_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
