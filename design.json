{
  "top": "shelduck_scl",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/line_buffer_ram.sv",
    "rtl/coefficient_ram.sv",
    "rtl/coefficient_bank.sv",
    "rtl/horizontal_scaler.sv",
    "rtl/input_buffer.sv",
    "rtl/line_reader.sv",
    "rtl/line_writer.sv",
    "rtl/partition_registers.sv",
    "rtl/picture_placer.sv",
    "rtl/pixel_gearbox.sv",
    "rtl/pixel_settings.sv",
    "rtl/raster_timing.sv",
    "rtl/read_phase_loop.sv",
    "rtl/rgb_to_ycbcr.sv",
    "rtl/vertical_interp.sv",
    "rtl/ycbcr_to_rgb.sv",
    "rtl/pixel_side.sv",
    "rtl/scaler_partition.sv",
    "rtl/link_framer.sv",
    "rtl/slot_map.sv",
    "rtl/word_bus_stage.sv",
    "rtl/stream_unpacker.sv",
    "rtl/word_arbiter.sv",
    "rtl/link_fifo.sv",
    "rtl/stream_demux.sv",
    "rtl/read_return_stage.sv",
    "rtl/reg_port.sv",
    "rtl/shelduck_scl.sv"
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
      "tb/shelduck_scl_tb_pkg.sv",
      "tb/link_source.sv",
      "tb/register_monitor.sv",
      "tb/output_checker.sv",
      "tb/shelduck_scl_tb.sv"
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
      "constraints/shelduck_scl.func.sdc"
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