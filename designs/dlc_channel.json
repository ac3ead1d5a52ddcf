{
  "top": "dlc_channel",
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
    "rtl/dlc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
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
      "port": "prst_n",
      "active": "low"
    },
    {
      "port": "rrst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "dlc_tb",
    "files": [
      "rtl/dlc_sram.sv",
      "rtl/dlc_port.sv",
      "rtl/dlc_regs.sv",
      "rtl/dlc_top.sv",
      "tb/dlc_tb_pkg.sv",
      "tb/dlc_tb_lane.sv",
      "tb/dlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dlc_channel/config.mk",
    "sdc": [
      "constraints/dlc_channel.sdc"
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
