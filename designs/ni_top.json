{
  "top": "ni_top",
  "files": [
    "rtl/ni_pkg.sv",
    "rtl/ni_rx_pkg.sv",
    "rtl/ni_clock_gate.sv",
    "rtl/ni_completion.sv",
    "rtl/ni_flit_fifo.sv",
    "rtl/ni_inject_port.sv",
    "rtl/ni_rx_admit.sv",
    "rtl/ni_rx_drain.sv",
    "rtl/ni_rx_engine.sv",
    "rtl/ni_rx_frame.sv",
    "rtl/ni_rx_head_queue.sv",
    "rtl/ni_rx_msg_table.sv",
    "rtl/ni_rx_priority.sv",
    "rtl/ni_rx_queue.sv",
    "rtl/ni_rx_write_port.sv",
    "rtl/ni_send_admit.sv",
    "rtl/ni_send_engine.sv",
    "rtl/ni_send_packet.sv",
    "rtl/ni_send_queue.sv",
    "rtl/ni_send_reader.sv",
    "rtl/ni_slice.sv",
    "rtl/ni_slice_regs.sv",
    "rtl/ni_sram_1r1w_128x64.sv",
    "rtl/ni_sram_1r1w_64x64.sv",
    "rtl/ni_sram_1rw_256x64.sv",
    "rtl/ni_sync2.sv",
    "rtl/ni_ring_node.sv",
    "rtl/ni_top.sv",
    "rtl/ni_top_arbiter.sv",
    "rtl/ni_top_eject.sv",
    "rtl/ni_top_inject.sv",
    "rtl/ni_top_merge.sv",
    "rtl/ni_top_mirror.sv",
    "rtl/ni_top_regs.sv",
    "rtl/ni_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ni_tb",
    "files": [
      "tb/ni_tb_pkg.sv",
      "tb/ni_ref_model.sv",
      "tb/ni_core_model.sv",
      "tb/ni_router_model.sv",
      "tb/ni_ring_master.sv",
      "tb/ni_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency +many_to_one",
      "+test=single_slice +ej_credit_delay=5 +data_rate",
      "+test=ooo +seed=2 +request_burst",
      "+test=backpressure +seed=3",
      "+test=credit_starve +seed=4",
      "+test=chan_reprogram +seed=5",
      "+test=ring +inject_round_robin",
      "+test=irq +eager",
      "+test=reset_mesh +seed=6",
      "+test=reset_ring +seed=7 +verilator+rand+reset+2",
      "+test=admission +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ni_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "ni_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ni_top_func.sdc",
      "constraints/ni_top_ports.sdc",
      "constraints/ni_top_crossings.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}