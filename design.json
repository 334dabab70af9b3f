{
  "top": "zrwa_top",
  "files": [
    "rtl/common/zrwa_pkg.sv",
    "rtl/common/zrwa_clock_gate.sv",
    "rtl/common/zrwa_reset_sync.sv",
    "rtl/common/zrwa_rf_128x64.sv",
    "rtl/common/zrwa_sram_256x128.sv",
    "rtl/common/zrwa_sram_256x64.sv",
    "rtl/bank/zrwa_bank.sv",
    "rtl/bank/zrwa_bank_allocator.sv",
    "rtl/bank/zrwa_bank_arbiter.sv",
    "rtl/bank/zrwa_bank_cleanup.sv",
    "rtl/bank/zrwa_bank_clear.sv",
    "rtl/bank/zrwa_bank_control.sv",
    "rtl/bank/zrwa_bank_drain.sv",
    "rtl/bank/zrwa_bank_encode.sv",
    "rtl/bank/zrwa_bank_inflight.sv",
    "rtl/bank/zrwa_bank_insert.sv",
    "rtl/bank/zrwa_bank_lowest.sv",
    "rtl/bank/zrwa_bank_request_queue.sv",
    "rtl/bank/zrwa_bank_walk.sv",
    "rtl/merge/zrwa_merge.sv",
    "rtl/merge/zrwa_merge_completion.sv",
    "rtl/merge/zrwa_merge_pick.sv",
    "rtl/merge/zrwa_merge_queue.sv",
    "rtl/merge/zrwa_merge_runs.sv",
    "rtl/merge/zrwa_merge_table.sv",
    "rtl/merge/zrwa_merge_walk.sv",
    "rtl/top/zrwa_axi_slave.sv",
    "rtl/top/zrwa_command_input.sv",
    "rtl/top/zrwa_dispatch.sv",
    "rtl/top/zrwa_order_queue.sv",
    "rtl/top/zrwa_registers.sv",
    "rtl/top/zrwa_response.sv",
    "rtl/top/zrwa_return_queue.sv",
    "rtl/top/zrwa_spine.sv",
    "rtl/top/zrwa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "axi_clk",
      "period_ns": 2.1333,
      "target_ns": 2.1333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrwa_tb",
    "files": [
      "tb/zrwa_tb_pkg.sv",
      "tb/zrwa_tb_handshake.sv",
      "tb/zrwa_tb_axi.sv",
      "tb/zrwa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=lanes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush",
      "+test=backpressure",
      "+test=full_bank",
      "+test=near_full",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/zrwa_model.py",
  "macros": [
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram_256x64"
    },
    {
      "name": "zrwa_bank"
    },
    {
      "name": "zrwa_merge"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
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
