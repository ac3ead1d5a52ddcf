{
  "top": "dlc_top",
  "files": [
    "rtl/dlc_code_pkg.sv",
    "rtl/dlc_sync.sv",
    "rtl/dlc_clock_gate.sv",
    "rtl/dlc_tx_coder.sv",
    "rtl/dlc_tx_fifo.sv",
    "rtl/dlc_tx_gearbox.sv",
    "rtl/dlc_rx_capture.sv",
    "rtl/dlc_rx_deframer.sv",
    "rtl/dlc_rx_decoder.sv",
    "rtl/dlc_window.sv",
    "rtl/dlc_retry_ctrl.sv",
    "rtl/dlc_channel.sv",
    "rtl/dlc_sram.sv",
    "rtl/dlc_port.sv",
    "rtl/dlc_regs.sv",
    "rtl/dlc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "pclk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low"
    },
    {
      "port": "prst_n[0]",
      "active": "low"
    },
    {
      "port": "prst_n[1]",
      "active": "low"
    },
    {
      "port": "prst_n[2]",
      "active": "low"
    },
    {
      "port": "prst_n[3]",
      "active": "low"
    },
    {
      "port": "rrst_n[0]",
      "active": "low"
    },
    {
      "port": "rrst_n[1]",
      "active": "low"
    },
    {
      "port": "rrst_n[2]",
      "active": "low"
    },
    {
      "port": "rrst_n[3]",
      "active": "low"
    }
  ],
  "bench": {
    "top": "dlc_tb",
    "files": [
      "tb/dlc_tb_pkg.sv",
      "tb/dlc_tb_lane.sv",
      "tb/dlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc",
      "+test=retrain",
      "+test=linkfail",
      "+test=hazard",
      "+test=reset",
      "+test=stall",
      "+test=window",
      "+test=ring",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dlc_ref.py",
  "macros": [
    "fakeram_256x128",
    "dlc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dlc_top/config.mk",
    "sdc": [
      "constraints/dlc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
