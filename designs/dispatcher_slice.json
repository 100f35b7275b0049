{
  "top": "dispatcher_slice",
  "files": [
    "rtl/dispatcher_pkg.sv",
    "rtl/common/sram_128x64_1r1w.sv",
    "rtl/slice/dispatch_queue.sv",
    "rtl/slice/dispatcher_slice.sv",
    "rtl/slice/elephant_table.sv",
    "rtl/slice/reorder_buffer.sv",
    "rtl/slice/sketch_meter.sv",
    "rtl/slice/sketch_row.sv",
    "rtl/slice/slice_intake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dispatcher_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/rr_arbiter.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/apb_slave.sv",
      "rtl/top/core_regs.sv",
      "rtl/top/dispatch_xbar.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/engine_credit.sv",
      "rtl/top/promo_token.sv",
      "rtl/top/rank_select.sv",
      "rtl/top/return_xbar.sv",
      "tb/dispatcher_tb_pkg.sv",
      "tb/dispatcher_tb.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_engines.sv",
      "tb/tb_pb_sink.sv",
      "tb/tb_pb_source.sv",
      "tb/tb_scoreboard.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.mem"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_core +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_apb +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_min +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=epoch +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=backpressure +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=returns +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=engine_stop +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=rewrite +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=elephants +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=burst +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=model_cex +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/dispatcher_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dispatcher_slice/config.mk",
    "sdc": [
      "constraints/dispatcher_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
