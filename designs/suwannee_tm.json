{
  "top": "suwannee_tm",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_fifo.sv",
    "rtl/common/cdc_fifo.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/port_sched/sched_write_queue.sv",
    "rtl/port_sched/sched_slot_state.sv",
    "rtl/port_sched/sched_calendar.sv",
    "rtl/port_sched/sched_descriptor.sv",
    "rtl/port_sched/sched_departure.sv",
    "rtl/port_sched/port_sched.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/departure_port.sv",
    "rtl/top/enqueue_lane.sv",
    "rtl/top/error_counter.sv",
    "rtl/top/head_slice.sv",
    "rtl/top/refill_lane.sv",
    "rtl/top/register_block.sv",
    "rtl/top/suwannee_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "port_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk4",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk5",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk6",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk7",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "suwannee_tm_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/enqueue_driver.sv",
      "tb/buffer_manager_lane.sv",
      "tb/mac_model.sv",
      "tb/test_program.sv",
      "tb/suwannee_tm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order +seed=1",
      "+test=onebank",
      "+test=bucket",
      "+test=reinsert",
      "+test=resets",
      "+test=minreset +seed=3",
      "+test=errors",
      "+test=apb",
      "+test=weights +seed=2",
      "+test=corners +limit_us=80",
      "+test=sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "port_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/suwannee_tm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dep_rate_min_mcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SAPHO Peripherals, section FIFOs"
    ]
  }
}
