{
  "top": "mma_tile",
  "files": [
    "build/march_diagnosis/src/rtl/mma_pkg.sv",
    "build/march_diagnosis/src/rtl/delay_line.sv",
    "build/march_diagnosis/src/rtl/clock_gate.sv",
    "build/march_diagnosis/src/rtl/sram_sp_256x128.sv",
    "build/march_diagnosis/src/rtl/sram_1r1w_128x64.sv",
    "build/march_diagnosis/src/rtl/pe.sv",
    "build/march_diagnosis/src/rtl/pe_array.sv",
    "build/march_diagnosis/src/rtl/tile_queue.sv",
    "build/march_diagnosis/src/rtl/tile_seq.sv",
    "build/march_diagnosis/src/rtl/weight_store.sv",
    "build/march_diagnosis/src/rtl/accumulate.sv",
    "build/march_diagnosis/src/rtl/result_out.sv",
    "build/march_diagnosis/src/rtl/tile_regs.sv",
    "build/march_diagnosis/src/rtl/mbist.sv",
    "build/march_diagnosis/src/rtl/mma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mma_tb",
    "files": [
      "build/march_diagnosis/src/rtl/reset_sync.sv",
      "build/march_diagnosis/src/rtl/sram_1r1w_64x64.sv",
      "build/march_diagnosis/src/rtl/round_robin.sv",
      "build/march_diagnosis/src/rtl/flop_fifo.sv",
      "build/march_diagnosis/src/rtl/startup_timer.sv",
      "build/march_diagnosis/src/rtl/src_ingress.sv",
      "build/march_diagnosis/src/rtl/port_framer.sv",
      "build/march_diagnosis/src/rtl/tile_allocator.sv",
      "build/march_diagnosis/src/rtl/dispatch.sv",
      "build/march_diagnosis/src/rtl/combine.sv",
      "build/march_diagnosis/src/rtl/reorder.sv",
      "build/march_diagnosis/src/rtl/reorder_bist.sv",
      "build/march_diagnosis/src/rtl/ctl_axil.sv",
      "build/march_diagnosis/src/rtl/ctl_bridge.sv",
      "build/march_diagnosis/src/rtl/cluster_regs.sv",
      "build/march_diagnosis/src/rtl/mma_cluster.sv",
      "build/march_diagnosis/src/model/mma_model_pkg.sv",
      "build/march_diagnosis/src/tb/mma_bench_pkg.sv",
      "build/march_diagnosis/src/tb/mma_router.sv",
      "build/march_diagnosis/src/tb/mma_receiver.sv",
      "build/march_diagnosis/src/tb/mma_axi_master.sv",
      "build/march_diagnosis/src/tb/mma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=balanced +seed=3",
      "+test=virus +seed=4",
      "+test=backpressure +seed=5",
      "+test=core_reset +seed=6",
      "+test=control_reset +seed=7",
      "+test=registers +seed=8",
      "+test=errors +seed=9",
      "+test=blocks +seed=10",
      "+test=bist +seed=11",
      "+test=march +seed=12"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/plan.rst",
  "model": "build/march_diagnosis/src/model/mma_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
