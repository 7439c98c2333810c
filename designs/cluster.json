{
  "top": "mma_cluster",
  "files": [
    "rtl/mma_pkg.sv",
    "rtl/delay_line.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/pe.sv",
    "rtl/pe_array.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_seq.sv",
    "rtl/weight_store.sv",
    "rtl/accumulate.sv",
    "rtl/result_out.sv",
    "rtl/tile_regs.sv",
    "rtl/mbist.sv",
    "rtl/mma_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/round_robin.sv",
    "rtl/flop_fifo.sv",
    "rtl/startup_timer.sv",
    "rtl/src_ingress.sv",
    "rtl/port_framer.sv",
    "rtl/tile_allocator.sv",
    "rtl/dispatch.sv",
    "rtl/combine.sv",
    "rtl/reorder.sv",
    "rtl/reorder_bist.sv",
    "rtl/ctl_axil.sv",
    "rtl/ctl_bridge.sv",
    "rtl/cluster_regs.sv",
    "rtl/mma_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctl",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mma_tb",
    "files": [
      "model/mma_model_pkg.sv",
      "tb/mma_bench_pkg.sv",
      "tb/mma_router.sv",
      "tb/mma_receiver.sv",
      "tb/mma_axi_master.sv",
      "tb/mma_tb.sv"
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mma_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "mma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
