{
  "top": "rmu_slice",
  "files": [
    "rtl/common/rmu_clock_gate.sv",
    "rtl/common/rmu_reset_sync.sv",
    "rtl/common/rmu_sram_1024x16.sv",
    "rtl/common/rmu_sram_256x32.sv",
    "rtl/common/rmu_sync2.sv",
    "rtl/slice/uf_pkg.sv",
    "rtl/slice/rmu_slice.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/slice_histogram.sv",
    "rtl/slice/slice_input.sv",
    "rtl/slice/slice_label_port.sv",
    "rtl/slice/slice_scatter.sv",
    "rtl/slice/uf_bank_arbiter.sv",
    "rtl/slice/uf_commit.sv",
    "rtl/slice/uf_engine.sv",
    "rtl/slice/uf_fetch.sv",
    "rtl/slice/uf_lane.sv",
    "rtl/slice/uf_marks.sv",
    "rtl/slice/uf_readout.sv",
    "rtl/slice/uf_recip.sv",
    "rtl/slice/uf_slot.sv",
    "rtl/slice/uf_threshold.sv",
    "rtl/slice/uf_write_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rmu_tb",
    "files": [
      "rtl/common/rmu_sram_1024x32.sv",
      "rtl/top/front_dispatcher.sv",
      "rtl/top/front_preprocessor.sv",
      "rtl/top/front_receiver.sv",
      "rtl/top/front_tile_buffers.sv",
      "rtl/top/out_collector.sv",
      "rtl/top/out_fifo.sv",
      "rtl/top/out_fifo_memory.sv",
      "rtl/top/out_fifo_read.sv",
      "rtl/top/out_fifo_write.sv",
      "rtl/top/rmu.sv",
      "rtl/top/rmu_front.sv",
      "rtl/top/rmu_slice_stage.sv",
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=malformed",
      "+test=patterns +case=patterns,buckets +copies=4",
      "+test=extremes +case=extremes,dots +copies=4",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=patterns",
      "+test=core_reset +seed=5",
      "+test=acc_reset +seed=7",
      "+test=both_reset +seed=11",
      "+test=reset_sweep +seed=3",
      "+test=phantom +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rmu_slice/config.mk",
    "sdc": [
      "flow/rmu_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
