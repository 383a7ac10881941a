{
  "top": "canopy_tse",
  "files": [
    "rtl/tse_sync.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_ram_2p_128x64.sv",
    "rtl/tse_ram_1p_256x64.sv",
    "rtl/tse_prbs_expand.sv",
    "rtl/tse_prbs_jump.sv",
    "rtl/tse_popcount.sv",
    "rtl/tse_calendar.sv",
    "rtl/tse_byte_packer.sv",
    "rtl/tse_gen_loop.sv",
    "rtl/tse_gen.sv",
    "rtl/tse_err_counter.sv",
    "rtl/tse_err_ring.sv",
    "rtl/tse_chk.sv",
    "rtl/tse_lane_regs.sv",
    "rtl/tse_lane.sv",
    "rtl/tse_regfile.sv",
    "rtl/tse_apb_bridge.sv",
    "rtl/canopy_tse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "canopy_tse_tb",
    "files": [
      "tb/canopy_tse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tb/err_carry.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2",
      "+test=apb,err_carry +regfile_preload=u_counters:tb/err_carry.hex",
      "+case=cm_error,cm_error_sharp",
      "+case=dead_channel,dead_channel_sharp",
      "+case=every_channel,resync_bits",
      "+case=errors,errors_sharp",
      "+case=frame_pulse,frame_pulse_sharp",
      "+case=gmp_edges,gmp_edges_sharp",
      "+case=restart,restart_sharp",
      "+case=swap_resize,swap_resize_sharp",
      "+case=trace_basic,trace_basic_sharp"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
