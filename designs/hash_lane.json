{
  "top": "hash_lane",
  "files": [
    "rtl/common/dedup_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_march.sv",
    "rtl/common/sram_256x128_wrap.sv",
    "rtl/hash_lane/lane_first_set.sv",
    "rtl/hash_lane/lane_word_mux.sv",
    "rtl/hash_lane/lane_transfer.sv",
    "rtl/hash_lane/sha_core.sv",
    "rtl/hash_lane/sha_engine.sv",
    "rtl/hash_lane/lane_staging.sv",
    "rtl/hash_lane/lane_scheduler.sv",
    "rtl/hash_lane/lane_desc_queue.sv",
    "rtl/hash_lane/lane_store.sv",
    "rtl/hash_lane/hash_lane.sv"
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
    "top": "dedup_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff_clear.sv",
      "rtl/common/sram_64x28_wrap.sv",
      "rtl/common/sram_64x256_wrap.sv",
      "rtl/chunker/gear_pkg.sv",
      "rtl/chunker/gear_hash.sv",
      "rtl/chunker/boundary_select.sv",
      "rtl/chunker/chunker.sv",
      "rtl/top/top_round_robin.sv",
      "rtl/top/top_request_track.sv",
      "rtl/top/top_counter.sv",
      "rtl/top/top_lane_capture.sv",
      "rtl/top/top_ingest.sv",
      "rtl/top/top_dispatch.sv",
      "rtl/top/top_mark_forward.sv",
      "rtl/top/top_context_store.sv",
      "rtl/top/top_desc_merge.sv",
      "rtl/top/top_desc_out.sv",
      "rtl/top/top_cfg_port.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/top_bist.sv",
      "rtl/top/dedup_top.sv",
      "tb/sha256_pkg.sv",
      "tb/chunk_model_pkg.sv",
      "tb/stimulus_pkg.sv",
      "tb/dedup_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=backpressure",
      "+test=close",
      "+test=malformed",
      "+test=reset_core,reset_pulse",
      "+test=reset_cfg,reset_register",
      "+test=mbist +sram_fault=u_length_ram,u_lane2,u_context_store",
      "+test=mbist",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": "model/dedup_model/ingest.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "macros/fakeram_256x128.sv",
        "macros/sram_model.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/hash_lane.tcl",
    "sdc": [
      "constraints/hash_lane/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
