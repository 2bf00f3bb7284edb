{
  "top": "prach_fde",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/clock_gate.sv",
    "rtl/memory_clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/smp_in.sv",
    "rtl/nco_cordic.sv",
    "rtl/nco_mixer.sv",
    "rtl/decim_queue.sv",
    "rtl/decim_pairing.sv",
    "rtl/decim_fir.sv",
    "rtl/decim_engine.sv",
    "rtl/capture.sv",
    "rtl/bank_array.sv",
    "rtl/xform_bfly.sv",
    "rtl/xform_dft3.sv",
    "rtl/xform_lane.sv",
    "rtl/xform_engine.sv",
    "rtl/bin_out.sv",
    "rtl/occ_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/txp_pipe.sv",
    "rtl/prach_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "prach_fde_tb",
    "files": [
      "tb/axis_checker.sv",
      "tb/transit_checker.sv",
      "tb/prach_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back2back +phase=36",
      "+test=tready",
      "+test=errors",
      "+test=memory",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_1100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
