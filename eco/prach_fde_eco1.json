{
  "top": "prach_fde",
  "files": [
    "build/prach_fde_eco1/src/rtl/sync_cell.sv",
    "build/prach_fde_eco1/src/rtl/reset_sync.sv",
    "build/prach_fde_eco1/src/rtl/clock_gate.sv",
    "build/prach_fde_eco1/src/rtl/memory_clock_gate.sv",
    "build/prach_fde_eco1/src/rtl/sram_256x128.sv",
    "build/prach_fde_eco1/src/rtl/sram_256x64.sv",
    "build/prach_fde_eco1/src/rtl/sram_128x64.sv",
    "build/prach_fde_eco1/src/rtl/smp_in.sv",
    "build/prach_fde_eco1/src/rtl/nco_cordic.sv",
    "build/prach_fde_eco1/src/rtl/nco_mixer.sv",
    "build/prach_fde_eco1/src/rtl/decim_queue.sv",
    "build/prach_fde_eco1/src/rtl/decim_pairing.sv",
    "build/prach_fde_eco1/src/rtl/decim_fir.sv",
    "build/prach_fde_eco1/src/rtl/decim_engine.sv",
    "build/prach_fde_eco1/src/rtl/capture.sv",
    "build/prach_fde_eco1/src/rtl/bank_array.sv",
    "build/prach_fde_eco1/src/rtl/xform_bfly.sv",
    "build/prach_fde_eco1/src/rtl/xform_dft3.sv",
    "build/prach_fde_eco1/src/rtl/xform_lane.sv",
    "build/prach_fde_eco1/src/rtl/xform_engine.sv",
    "build/prach_fde_eco1/src/rtl/bin_out.sv",
    "build/prach_fde_eco1/src/rtl/occ_ctrl.sv",
    "build/prach_fde_eco1/src/rtl/apb_regs.sv",
    "build/prach_fde_eco1/src/rtl/cfg_cdc.sv",
    "build/prach_fde_eco1/src/rtl/txp_pipe.sv",
    "build/prach_fde_eco1/src/rtl/prach_fde.sv"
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
  "spec": "doc/interface.rst",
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
      "constraints/func.sdc"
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
