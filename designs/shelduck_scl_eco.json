{
  "top": "shelduck_scl",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/line_buffer_ram.sv",
    "build/eco/src/rtl/coefficient_ram.sv",
    "build/eco/src/rtl/coefficient_bank.sv",
    "build/eco/src/rtl/horizontal_scaler.sv",
    "build/eco/src/rtl/input_buffer.sv",
    "build/eco/src/rtl/line_reader.sv",
    "build/eco/src/rtl/line_writer.sv",
    "build/eco/src/rtl/partition_registers.sv",
    "build/eco/src/rtl/picture_placer.sv",
    "build/eco/src/rtl/pixel_gearbox.sv",
    "build/eco/src/rtl/pixel_settings.sv",
    "build/eco/src/rtl/raster_timing.sv",
    "build/eco/src/rtl/read_phase_loop.sv",
    "build/eco/src/rtl/rgb_to_ycbcr.sv",
    "build/eco/src/rtl/vertical_interp.sv",
    "build/eco/src/rtl/ycbcr_to_rgb.sv",
    "build/eco/src/rtl/pixel_side.sv",
    "build/eco/src/rtl/scaler_partition.sv",
    "build/eco/src/rtl/link_framer.sv",
    "build/eco/src/rtl/slot_map.sv",
    "build/eco/src/rtl/word_bus_stage.sv",
    "build/eco/src/rtl/stream_unpacker.sv",
    "build/eco/src/rtl/word_arbiter.sv",
    "build/eco/src/rtl/link_fifo.sv",
    "build/eco/src/rtl/stream_demux.sv",
    "build/eco/src/rtl/read_return_stage.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/shelduck_scl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lclk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pclk0",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk1",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk2",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk3",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shelduck_scl_tb",
    "files": [
      "build/eco/src/tb/shelduck_scl_tb_pkg.sv",
      "build/eco/src/tb/link_source.sv",
      "build/eco/src/tb/register_monitor.sv",
      "build/eco/src/tb/output_checker.sv",
      "build/eco/src/tb/shelduck_scl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart +outputs=5",
      "+test=restart +outputs=a +cut_line",
      "+test=resets +base=short_frame",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+8 +base=short_frame +low_lclk_ns=12.346",
      "+test=reset_sweep +base=short_frame",
      "+test=act_change +base=short_frame",
      "+test=link_loss +base=short_frame",
      "+test=bank_swap +base=short_frame",
      "+test=collisions +base=long_frame",
      "+test=slot_map",
      "+test=settings +base=ratio_1080to720"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "scaler_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "build/eco/src/constraints/shelduck_scl.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
