{
  "top": "llr_top",
  "files": [
    "rtl/common/llr_pkg.sv",
    "rtl/common/llr_eb.sv",
    "rtl/common/llr_icg.sv",
    "rtl/common/llr_reset_sync.sv",
    "rtl/common/llr_sram_256x128.sv",
    "rtl/common/llr_sram_256x64.sv",
    "rtl/common/llr_sync.sv",
    "rtl/plane/llr_drain.sv",
    "rtl/plane/llr_link_ctrl.sv",
    "rtl/plane/llr_plane.sv",
    "rtl/plane/llr_replay.sv",
    "rtl/plane/llr_rx.sv",
    "rtl/plane/llr_rx_deliver.sv",
    "rtl/plane/llr_rx_deskew.sv",
    "rtl/plane/llr_rx_deskew_fifo.sv",
    "rtl/plane/llr_rx_frame.sv",
    "rtl/plane/llr_rx_lane.sv",
    "rtl/plane/llr_rx_link.sv",
    "rtl/plane/llr_rx_lock.sv",
    "rtl/plane/llr_tx_crc.sv",
    "rtl/plane/llr_tx_fifo.sv",
    "rtl/plane/llr_tx_header.sv",
    "rtl/plane/llr_tx_lane.sv",
    "rtl/plane/llr_tx_sequencer.sv",
    "rtl/top/llr_apb_regs.sv",
    "rtl/top/llr_config_sync.sv",
    "rtl/top/llr_credit.sv",
    "rtl/top/llr_drain_buffer.sv",
    "rtl/top/llr_lap_guard.sv",
    "rtl/top/llr_merge.sv",
    "rtl/top/llr_out_stage.sv",
    "rtl/top/llr_reorder.sv",
    "rtl/top/llr_rx_buffer.sv",
    "rtl/top/llr_stripe.sv",
    "rtl/top/llr_top.sv",
    "rtl/top/llr_tx_host.sv",
    "rtl/top/llr_txq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane0_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "lane1_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "lane2_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "lane3_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "lane4_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "lane5_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "lane6_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "lane7_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "plane0_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "plane1_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "plane2_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "plane3_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "apb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane3_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_llr_top",
    "files": [
      "tb/tb_llr_pkg.sv",
      "tb/tb_apb_driver.sv",
      "tb/tb_host_driver.sv",
      "tb/tb_host_scoreboard.sv",
      "tb/tb_lane_channel.sv",
      "tb/tb_llr_top.sv",
      "tb/tb_plane_clocks.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deskew +seed=2",
      "+test=errors +seed=3",
      "+test=planeloss +seed=4",
      "+test=failover +seed=5",
      "+test=backpressure +seed=6",
      "+test=resets +seed=7",
      "+test=resetsweep +seed=8",
      "+test=apb +seed=9",
      "+test=refail +seed=10",
      "+test=lap +seed=13",
      "+test=coreclk +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/llr_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "llr_plane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_top/setup.tcl",
    "sdc": [
      "constraints/llr_top.func.sdc",
      "constraints/llr_top.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
