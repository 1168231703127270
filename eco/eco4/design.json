{
  "top": "pandanus_rpi",
  "files": [
    "build/eco4/src/rtl/apb_registers.sv",
    "build/eco4/src/rtl/checkpoint_seek.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/clock_mux.sv",
    "build/eco4/src/rtl/core_control.sv",
    "build/eco4/src/rtl/crossing_pointer.sv",
    "build/eco4/src/rtl/delta_expander.sv",
    "build/eco4/src/rtl/divergence_check.sv",
    "build/eco4/src/rtl/fifo_ram_64x64.sv",
    "build/eco4/src/rtl/host_staging.sv",
    "build/eco4/src/rtl/injection_port.sv",
    "build/eco4/src/rtl/line_step.sv",
    "build/eco4/src/rtl/log_reader.sv",
    "build/eco4/src/rtl/pointer_sync.sv",
    "build/eco4/src/rtl/release_control.sv",
    "build/eco4/src/rtl/replay_core.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/return_port.sv",
    "build/eco4/src/rtl/split_counter.sv",
    "build/eco4/src/rtl/sram_256x128.sv",
    "build/eco4/src/rtl/sram_256x64.sv",
    "build/eco4/src/rtl/sync_cell.sv",
    "build/eco4/src/rtl/vector_staging.sv",
    "build/eco4/src/rtl/pandanus_rpi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_emu",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_emu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pclk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pandanus_rpi_tb",
    "files": [
      "build/eco4/src/tb/axi_memory.sv",
      "build/eco4/src/tb/apb_master.sv",
      "build/eco4/src/tb/emulator_model.sv",
      "build/eco4/src/tb/pandanus_rpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco4/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle +then=apb_reset_access",
      "+test=seek +then=quiet_log",
      "+test=host +then=count_read",
      "+test=diverge",
      "+test=errors +then=top_window",
      "+test=disarm +then=count_reset",
      "+test=backpressure +then=event_chain",
      "+test=reset_alone",
      "+test=reset_all +then=pclk_reset_event",
      "+test=reset_sweep",
      "+test=registers +then=core_reset_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/src/model/replay_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pandanus_rpi.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_mcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
