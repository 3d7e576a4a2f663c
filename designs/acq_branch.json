{
  "top": "acq_branch",
  "files": [
    "rtl/stilt_pkg.sv",
    "rtl/kit/ihp/sram_512x32.sv",
    "rtl/kit/ihp/sram_512x64.sv",
    "rtl/kit/ihp/clock_gate.sv",
    "rtl/kit/ihp/reset_sync.sv",
    "rtl/nco_sine_rom.sv",
    "rtl/nco_derotator.sv",
    "rtl/pilot_wipe.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/segment_fft.sv",
    "rtl/power_stage.sv",
    "rtl/sweep_engine.sv",
    "rtl/branch_ctrl.sv",
    "rtl/acq_branch.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stilt_acq_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/sample_pipe.sv",
      "rtl/axi_slave.sv",
      "rtl/reg_file.sv",
      "rtl/psum_adder.sv",
      "rtl/map_ctrl.sv",
      "rtl/peak_check.sv",
      "rtl/track_loop.sv",
      "rtl/dmd_out.sv",
      "rtl/stilt_acq.sv",
      "tb/stilt_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=peaks",
      "+test=resets",
      "+test=registers",
      "+test=track",
      "+test=missing",
      "+test=stop",
      "+test=restart +verilator+rand+reset+2 +verilator+seed+15",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_axi +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=axi +verilator+rand+reset+2 +verilator+seed+14"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/acq_branch.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/stilt_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "sweep_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
