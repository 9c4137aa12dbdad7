{
  "top": "port_partition",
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
    "rtl/port_partition.sv"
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
      "port": "rx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tile_tb",
    "files": [
      "rtl/sram_2p_128x64.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/queue_manager.sv",
      "rtl/free_list.sv",
      "rtl/buffer_bank.sv",
      "rtl/config_unit.sv",
      "rtl/tile_egress.sv",
      "rtl/tile_ingress.sv",
      "rtl/tile_schedule.sv",
      "rtl/switch_tile.sv",
      "tb/tile_model.sv",
      "tb/neighbour_pkg.sv",
      "tb/tile_tests.sv",
      "tb/link_neighbour.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/port/setup.tcl",
    "sdc": [
      "constraints/port_func.sdc"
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
