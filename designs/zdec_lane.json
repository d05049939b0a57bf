{
  "top": "zdec_lane",
  "files": [
    "rtl/zdec_pkg.sv",
    "rtl/zdec_ring_pkg.sv",
    "rtl/zdec_clock_gate.sv",
    "rtl/zdec_exec.sv",
    "rtl/zdec_exec_stream.sv",
    "rtl/zdec_fse_builder.sv",
    "rtl/zdec_huf_fse_weights.sv",
    "rtl/zdec_huf_stream.sv",
    "rtl/zdec_huf_table_builder.sv",
    "rtl/zdec_lane.sv",
    "rtl/zdec_lane_arbiter.sv",
    "rtl/zdec_lane_block_writer.sv",
    "rtl/zdec_lane_output.sv",
    "rtl/zdec_lane_port_buffer.sv",
    "rtl/zdec_lit_decoder.sv",
    "rtl/zdec_lit_writer.sv",
    "rtl/zdec_ram_256x32.sv",
    "rtl/zdec_ram_256x64.sv",
    "rtl/zdec_ring_receiver.sv",
    "rtl/zdec_ring_sender.sv",
    "rtl/zdec_seq_decoder.sv",
    "rtl/zdec_seq_engine.sv",
    "rtl/zdec_seq_header.sv",
    "rtl/zdec_seq_resolve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "zdec_tb",
    "files": [
      "rtl/zdec_pkg.sv",
      "rtl/zdec_ring_pkg.sv",
      "rtl/zdec.sv",
      "rtl/zdec_apb.sv",
      "rtl/zdec_apb_fifo.sv",
      "rtl/zdec_dispatch.sv",
      "rtl/zdec_merge.sv",
      "rtl/zdec_parser.sv",
      "rtl/zdec_reset.sv",
      "rtl/zdec_sync.sv",
      "rtl/zdec_top_counters.sv",
      "rtl/zdec_top_fifo.sv",
      "rtl/zdec_top_status.sv",
      "rtl/zdec_xxh.sv",
      "rtl/zdec_xxh_csa.sv",
      "rtl/zdec_xxh_csa7.sv",
      "rtl/zdec_xxh_csa8.sv",
      "rtl/zdec_xxh_final.sv",
      "rtl/zdec_xxh_mul.sv",
      "tb/zdec_tb_stream_check.sv",
      "tb/zdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long_frame",
      "+test=formats",
      "+test=passthrough",
      "+test=errors",
      "+test=order",
      "+test=oversized",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=registers"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/zdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/zdec_lane_func.sdc",
      "constraints/zdec_lane_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_huffman_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
