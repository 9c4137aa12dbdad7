{
  "top": "switch_tile",
  "files": [
    "rtl/link_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_follow.sv",
    "rtl/async_fifo.sv",
    "rtl/receive_cell_buffer.sv",
    "rtl/receive_tables.sv",
    "rtl/port_receive.sv",
    "rtl/transmit_credit.sv",
    "rtl/transmit_egress.sv",
    "rtl/transmit_link.sv",
    "rtl/port_transmit.sv",
    "rtl/port_partition.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/queue_manager.sv",
    "rtl/free_list.sv",
    "rtl/buffer_bank.sv",
    "rtl/config_unit.sv",
    "rtl/tile_egress.sv",
    "rtl/tile_ingress.sv",
    "rtl/tile_schedule.sv",
    "rtl/switch_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p0_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "p1_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "p2_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "p3_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "p4_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "p5_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "p6_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "p7_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_model.sv",
      "tb/neighbour_pkg.sv",
      "tb/tile_tests.sv",
      "tb/link_neighbour.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=latency +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_tx +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_rx +verilator+rand+reset+2 +verilator+seed+5",
      "+test=errors +verilator+rand+reset+2 +verilator+seed+6",
      "+test=config +verilator+rand+reset+2 +verilator+seed+7",
      "+test=hotspot",
      "+test=bursts",
      "+test=idle",
      "+test=routing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tile_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "port_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/setup.tcl",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
