{
  "top": "tiree_frc",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/clock_reset.v",
    "rtl/sram_frame.v",
    "rtl/sram_twoclock.v",
    "rtl/ingress_tap.v",
    "rtl/write_packer.v",
    "rtl/write_ecc.v",
    "rtl/buffer_multiply.v",
    "rtl/buffer_progress.v",
    "rtl/buffer_reader.v",
    "rtl/buffer_state.v",
    "rtl/buffer_writer.v",
    "rtl/buffer_control.v",
    "rtl/frame_store.v",
    "rtl/read_path.v",
    "rtl/decoder_fetch.v",
    "rtl/decoder_substream.v",
    "rtl/decoder_parse.v",
    "rtl/decoder_reconstruct.v",
    "rtl/decoder_previous_line.v",
    "rtl/decoder_history.v",
    "rtl/decoder_color.v",
    "rtl/decoder_output.v",
    "rtl/slice_decoder.v",
    "rtl/pixel_ring.v",
    "rtl/reg_ring.v",
    "rtl/reg_bridge.v",
    "rtl/tiree_frc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.6803,
      "target_ns": 0.6803
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiree_frc_tb",
    "files": [
      "tb/tiree_frc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=columns",
      "+test=replay",
      "+test=params",
      "+test=geometry",
      "+test=ecc",
      "+test=registers",
      "+test=reset_traffic",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_min +seed=3",
      "+test=frame_gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsc.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 27
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
