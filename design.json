{
  "top": "masbaton_seq",
  "files": [
    "rtl/masbaton_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/skid_buffer.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/gray_publisher.sv",
    "rtl/gray_receiver.sv",
    "rtl/ring_handshake.sv",
    "rtl/seq_decoder.sv",
    "rtl/seq_alu.sv",
    "rtl/seq_regfile.sv",
    "rtl/seq_core.sv",
    "rtl/seq_fifo.sv",
    "rtl/seq_local_regs.sv",
    "rtl/seq_tile.sv",
    "rtl/xbar_input_buffer.sv",
    "rtl/hub_arbiter.sv",
    "rtl/xbar.sv",
    "rtl/swap_residency.sv",
    "rtl/swap_dma.sv",
    "rtl/ctx_store.sv",
    "rtl/tag_lookup.sv",
    "rtl/frame_rx.sv",
    "rtl/frame_tx.sv",
    "rtl/host_if.sv",
    "rtl/ahb_slave.sv",
    "rtl/ctrl_regs.sv",
    "rtl/masbaton_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "link_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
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
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "masbaton_seq_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/ahb_master.sv",
      "tb/host_port.sv",
      "tb/frame_lanes.sv",
      "tb/masbaton_seq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/interp.hex",
      "tests/cases/workload.hex",
      "tests/cases/tag_clear.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core,reset_core_tx",
      "+test=reset_link,flush_link",
      "+test=reset_host,reset_edges",
      "+test=contention",
      "+test=tag",
      "+test=frames,frame_drop",
      "+test=ahb,jump_over_illegal,sram_hold",
      "+test=swap_order,swap_same_slot,swap_wait",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance Evaluation of Adaptive Routers Based on the Number of Virtual Channels and Operating Frequencies, section 3.1"
    ]
  }
}
