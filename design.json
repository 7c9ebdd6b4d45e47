{
  "top": "hekate_iecc",
  "files": [
    "rtl/iecc_ecc_encode.sv",
    "rtl/iecc_ecc_syndrome.sv",
    "rtl/iecc_ecc_correct.sv",
    "rtl/iecc_clock_gate.sv",
    "rtl/iecc_sram_256x128.sv",
    "rtl/iecc_sram_64x28.sv",
    "rtl/iecc_sram_64x256.sv",
    "rtl/iecc_reset_tree.sv",
    "rtl/iecc_host_port.sv",
    "rtl/iecc_request_arbiter.sv",
    "rtl/iecc_request_crossbar.sv",
    "rtl/iecc_response_crossbar.sv",
    "rtl/iecc_config.sv",
    "rtl/iecc_tag_lookup.sv",
    "rtl/iecc_check_queue.sv",
    "rtl/iecc_read_tracker.sv",
    "rtl/iecc_hold_buffer.sv",
    "rtl/iecc_fill_slots.sv",
    "rtl/iecc_check_cache.sv",
    "rtl/iecc_interleaver.sv",
    "rtl/iecc_channel_decode.sv",
    "rtl/iecc_write_merge.sv",
    "rtl/iecc_channel.sv",
    "rtl/hekate_iecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hekate_iecc_tb",
    "files": [
      "tb/iecc_bench_pkg.sv",
      "tb/iecc_reference_model.sv",
      "tb/iecc_noc_model.sv",
      "tb/iecc_link_model.sv",
      "tb/hekate_iecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream +then=random_order",
      "+test=byte_enables +then=rewrites",
      "+test=same_set +then=shared_channel",
      "+test=hold_full +then=held_beats",
      "+test=errors +then=beat_one_first",
      "+test=reset +then=hot_lines",
      "+test=config +then=port_answers",
      "+test=backpressure",
      "+test=hazards +then=flush_victim",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iecc_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_pc_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
