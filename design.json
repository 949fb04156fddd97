{
  "top": "sandpoint",
  "files": [
    "rtl/common/sandpoint_pkg.sv",
    "rtl/link/link_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/link/link_deskew.sv",
    "rtl/link/link_crc_check.sv",
    "rtl/link/link_rx_buffer.sv",
    "rtl/link/link_tx_buffer.sv",
    "rtl/link/link_crc_gen.sv",
    "rtl/link/link_monitor.sv",
    "rtl/link/link_regs.sv",
    "rtl/link/sandpoint_link.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_sp.sv",
    "rtl/top/fabric_ingress.sv",
    "rtl/top/spray.sv",
    "rtl/top/seq_tagger.sv",
    "rtl/top/inflight_store.sv",
    "rtl/top/ctrl_gen.sv",
    "rtl/top/config_unit.sv",
    "rtl/top/reorder_bank.sv",
    "rtl/top/merge.sv",
    "rtl/top/fabric_egress.sv",
    "rtl/top/sandpoint.sv"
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
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.499,
      "target_ns": 2.499
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.499,
      "target_ns": 2.499
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.499,
      "target_ns": 2.499
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.499,
      "target_ns": 2.499
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sandpoint_tb",
    "files": [
      "tb/sandpoint_tb_pkg.sv",
      "tb/far_die.sv",
      "tb/mesh_stop.sv",
      "tb/sandpoint_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=oneway",
      "+test=crc",
      "+test=credits",
      "+test=duplicate",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=far_reset",
      "+test=restart",
      "+test=link_fail",
      "+test=link_ctrl",
      "+test=clock_stop_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sandpoint_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "sandpoint_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sandpoint/config.mk",
    "sdc": [
      "constraints/sandpoint.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
