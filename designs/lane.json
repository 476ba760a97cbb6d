{
  "top": "scan_lane",
  "files": [
    "rtl/lib/dse_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/rf_64x64.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x256.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lane/bit_reader.sv",
    "rtl/lane/byte_fifo.sv",
    "rtl/lane/code_length_decoder.sv",
    "rtl/lane/copy_engine.sv",
    "rtl/lane/dfa.sv",
    "rtl/lane/fill_fifo.sv",
    "rtl/lane/hit_out.sv",
    "rtl/lane/huff_build.sv",
    "rtl/lane/huff_decode.sv",
    "rtl/lane/inflate.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/scan_lane.sv",
    "rtl/lane/token_queue.sv",
    "rtl/lane/window.sv"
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
    "sync": false
  },
  "bench": {
    "top": "scan_slice_tb",
    "files": [
      "rtl/top/apb_if.sv",
      "rtl/top/csr.sv",
      "rtl/top/dispatch.sv",
      "rtl/top/fetch.sv",
      "rtl/top/ingress.sv",
      "rtl/top/merge.sv",
      "rtl/top/reorder.sv",
      "rtl/top/reset_follow.sv",
      "rtl/top/restore.sv",
      "rtl/top/scan_slice.sv",
      "rtl/top/staging.sv",
      "tb/apb_master.sv",
      "tb/fetch_source.sv",
      "tb/hit_sink.sv",
      "tb/scan_lane_tb.sv",
      "tb/scan_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stream +case=short_match +serial=1 +pace=2",
      "+test=stream +case=stored +serial=1 +pace=1 +latency=64",
      "+test=stream +case=straddle +latency=0 +req_stall=20 +seed=3 +then=stream:high_address",
      "+test=stream +case=copies +hit_stall=30 +latency=0 +seed=5",
      "+test=stream +case=members +seed=23 +then=serial:flush",
      "+test=stream +case=malformed +serial=1 +seed=6 +then=serial:reserved_flags",
      "+test=dense +case=dense +seed=7 +then=reorder_room:reorder_room",
      "+test=core_reset +case=small +latency=0 +seed=11 +then=rounds:rounds",
      "+test=apb_reset +then=table_busy +case=small +req_stall=10 +seed=13",
      "+test=reset_sweep +case=small +seed=17 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=bad_descriptor +case=bad_descriptor +seed=29 +then=serial:late_error,serial:end_address"
    ],
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/specification.rst",
  "model": "model/slice.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
