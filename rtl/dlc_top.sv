// Top level: four channel partitions, their scheduler ports and the register file.
module dlc_top (
  input  logic         clk_mc,
  input  logic         clk_cfg,
  input  logic [3:0]   pclk,
  input  logic [3:0]   rclk,
  output logic [3:0]   tclk_out,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic [3:0]   prst_n,
  input  logic [3:0]   rrst_n,

  // scheduler port 0
  input  logic         sch0_req_valid,
  output logic         sch0_req_ready,
  input  logic [39:0]  sch0_req_cmd,
  input  logic [255:0] sch0_req_wdata,
  output logic         sch0_rsp_valid,
  input  logic         sch0_rsp_ready,
  output logic [255:0] sch0_rsp_rdata,
  output logic         sch0_rsp_err,
  output logic [6:0]   sch0_rsp_tag,

  // scheduler port 1
  input  logic         sch1_req_valid,
  output logic         sch1_req_ready,
  input  logic [39:0]  sch1_req_cmd,
  input  logic [255:0] sch1_req_wdata,
  output logic         sch1_rsp_valid,
  input  logic         sch1_rsp_ready,
  output logic [255:0] sch1_rsp_rdata,
  output logic         sch1_rsp_err,
  output logic [6:0]   sch1_rsp_tag,

  // scheduler port 2
  input  logic         sch2_req_valid,
  output logic         sch2_req_ready,
  input  logic [39:0]  sch2_req_cmd,
  input  logic [255:0] sch2_req_wdata,
  output logic         sch2_rsp_valid,
  input  logic         sch2_rsp_ready,
  output logic [255:0] sch2_rsp_rdata,
  output logic         sch2_rsp_err,
  output logic [6:0]   sch2_rsp_tag,

  // scheduler port 3
  input  logic         sch3_req_valid,
  output logic         sch3_req_ready,
  input  logic [39:0]  sch3_req_cmd,
  input  logic [255:0] sch3_req_wdata,
  output logic         sch3_rsp_valid,
  input  logic         sch3_rsp_ready,
  output logic [255:0] sch3_rsp_rdata,
  output logic         sch3_rsp_err,
  output logic [6:0]   sch3_rsp_tag,

  // register port
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   cfg_wstrb,          // ignored, every write takes the whole register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // PHY port 0
  output logic [287:0] phy0_tx_data,
  output logic         phy0_tx_valid,
  output logic         phy0_tx_first,
  output logic         phy0_tx_cmd_valid,
  output logic         phy0_tx_cmd_write,
  output logic [31:0]  phy0_tx_cmd_addr,
  input  logic [287:0] phy0_rx_data,
  input  logic         phy0_rx_valid,
  input  logic         phy0_rx_first,
  input  logic         phy0_rx_ack_valid,
  input  logic         phy0_rx_ack_err,
  output logic         phy0_train_req,
  input  logic         phy0_train_done,

  // PHY port 1
  output logic [287:0] phy1_tx_data,
  output logic         phy1_tx_valid,
  output logic         phy1_tx_first,
  output logic         phy1_tx_cmd_valid,
  output logic         phy1_tx_cmd_write,
  output logic [31:0]  phy1_tx_cmd_addr,
  input  logic [287:0] phy1_rx_data,
  input  logic         phy1_rx_valid,
  input  logic         phy1_rx_first,
  input  logic         phy1_rx_ack_valid,
  input  logic         phy1_rx_ack_err,
  output logic         phy1_train_req,
  input  logic         phy1_train_done,

  // PHY port 2
  output logic [287:0] phy2_tx_data,
  output logic         phy2_tx_valid,
  output logic         phy2_tx_first,
  output logic         phy2_tx_cmd_valid,
  output logic         phy2_tx_cmd_write,
  output logic [31:0]  phy2_tx_cmd_addr,
  input  logic [287:0] phy2_rx_data,
  input  logic         phy2_rx_valid,
  input  logic         phy2_rx_first,
  input  logic         phy2_rx_ack_valid,
  input  logic         phy2_rx_ack_err,
  output logic         phy2_train_req,
  input  logic         phy2_train_done,

  // PHY port 3
  output logic [287:0] phy3_tx_data,
  output logic         phy3_tx_valid,
  output logic         phy3_tx_first,
  output logic         phy3_tx_cmd_valid,
  output logic         phy3_tx_cmd_write,
  output logic [31:0]  phy3_tx_cmd_addr,
  input  logic [287:0] phy3_rx_data,
  input  logic         phy3_rx_valid,
  input  logic         phy3_rx_first,
  input  logic         phy3_rx_ack_valid,
  input  logic         phy3_rx_ack_err,
  output logic         phy3_train_req,
  input  logic         phy3_train_done,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,            // 35:32 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // PORT TO PARTITION

  logic [3:0]        req_valid;
  logic [3:0][39:0]  req_cmd;
  logic [3:0][255:0] req_wdata;
  logic [3:0]        req_ready;
  logic [3:0][7:0]   replay_wr_addr;
  logic [3:0]        replay_rd_en;
  logic [3:0][7:0]   replay_rd_addr;
  logic [3:0][255:0] replay_rdata;
  logic [3:0]        rsp_valid;
  logic [3:0][255:0] rsp_rdata;
  logic [3:0]        rsp_err;
  logic [3:0][6:0]   rsp_tag;
  logic [3:0]        rsp_hold;

  // REGISTERS TO PARTITION

  logic [3:0][3:0]   ctl_retry_limit;
  logic [3:0][15:0]  ctl_timeout;
  logic [3:0][19:0]  ctl_train_timeout;
  logic [3:0]        ctl_restart;
  logic [3:0][3:0]   ctl_clear;
  logic [3:0][15:0]  sts_crc_errors;
  logic [3:0][15:0]  sts_ack_errors;
  logic [3:0][15:0]  sts_retrains;
  logic [3:0][15:0]  sts_lost_writes;
  logic [3:0]        sts_failed;
  logic [3:0]        sts_training;
  logic [3:0]        sts_ready;

  // CHANNEL 0

  dlc_channel u_channel0 (
    .clk_mc            (clk_mc),
    .pclk              (pclk[0]),
    .rclk              (rclk[0]),
    .tclk_out          (tclk_out[0]),
    .rst_n             (rst_n),
    .prst_n            (prst_n[0]),
    .rrst_n            (rrst_n[0]),
    .phy_tx_data       (phy0_tx_data),
    .phy_tx_valid      (phy0_tx_valid),
    .phy_tx_first      (phy0_tx_first),
    .phy_tx_cmd_valid  (phy0_tx_cmd_valid),
    .phy_tx_cmd_write  (phy0_tx_cmd_write),
    .phy_tx_cmd_addr   (phy0_tx_cmd_addr),
    .phy_rx_data       (phy0_rx_data),
    .phy_rx_valid      (phy0_rx_valid),
    .phy_rx_first      (phy0_rx_first),
    .phy_rx_ack_valid  (phy0_rx_ack_valid),
    .phy_rx_ack_err    (phy0_rx_ack_err),
    .phy_train_req     (phy0_train_req),
    .phy_train_done    (phy0_train_done),
    .req_valid         (req_valid[0]),
    .req_cmd           (req_cmd[0]),
    .req_wdata         (req_wdata[0]),
    .req_ready         (req_ready[0]),
    .replay_wr_addr    (replay_wr_addr[0]),
    .replay_rd_en      (replay_rd_en[0]),
    .replay_rd_addr    (replay_rd_addr[0]),
    .replay_rdata      (replay_rdata[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_rdata         (rsp_rdata[0]),
    .rsp_err           (rsp_err[0]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_hold          (rsp_hold[0]),
    .ctl_retry_limit   (ctl_retry_limit[0]),
    .ctl_timeout       (ctl_timeout[0]),
    .ctl_train_timeout (ctl_train_timeout[0]),
    .ctl_restart       (ctl_restart[0]),
    .ctl_clear         (ctl_clear[0]),
    .sts_crc_errors    (sts_crc_errors[0]),
    .sts_ack_errors    (sts_ack_errors[0]),
    .sts_retrains      (sts_retrains[0]),
    .sts_lost_writes   (sts_lost_writes[0]),
    .sts_failed        (sts_failed[0]),
    .sts_training      (sts_training[0]),
    .sts_ready         (sts_ready[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  dlc_port u_port0 (
    .clk_mc         (clk_mc),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sch_req_valid  (sch0_req_valid),
    .sch_req_ready  (sch0_req_ready),
    .sch_req_cmd    (sch0_req_cmd),
    .sch_req_wdata  (sch0_req_wdata),
    .sch_rsp_valid  (sch0_rsp_valid),
    .sch_rsp_ready  (sch0_rsp_ready),
    .sch_rsp_rdata  (sch0_rsp_rdata),
    .sch_rsp_err    (sch0_rsp_err),
    .sch_rsp_tag    (sch0_rsp_tag),
    .req_valid      (req_valid[0]),
    .req_cmd        (req_cmd[0]),
    .req_wdata      (req_wdata[0]),
    .req_ready      (req_ready[0]),
    .replay_wr_addr (replay_wr_addr[0]),
    .replay_rd_en   (replay_rd_en[0]),
    .replay_rd_addr (replay_rd_addr[0]),
    .replay_rdata   (replay_rdata[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_rdata      (rsp_rdata[0]),
    .rsp_err        (rsp_err[0]),
    .rsp_tag        (rsp_tag[0]),
    .rsp_hold       (rsp_hold[0]),
    .sts_ready      (sts_ready[0])
  );

  // CHANNEL 1

  dlc_channel u_channel1 (
    .clk_mc            (clk_mc),
    .pclk              (pclk[1]),
    .rclk              (rclk[1]),
    .tclk_out          (tclk_out[1]),
    .rst_n             (rst_n),
    .prst_n            (prst_n[1]),
    .rrst_n            (rrst_n[1]),
    .phy_tx_data       (phy1_tx_data),
    .phy_tx_valid      (phy1_tx_valid),
    .phy_tx_first      (phy1_tx_first),
    .phy_tx_cmd_valid  (phy1_tx_cmd_valid),
    .phy_tx_cmd_write  (phy1_tx_cmd_write),
    .phy_tx_cmd_addr   (phy1_tx_cmd_addr),
    .phy_rx_data       (phy1_rx_data),
    .phy_rx_valid      (phy1_rx_valid),
    .phy_rx_first      (phy1_rx_first),
    .phy_rx_ack_valid  (phy1_rx_ack_valid),
    .phy_rx_ack_err    (phy1_rx_ack_err),
    .phy_train_req     (phy1_train_req),
    .phy_train_done    (phy1_train_done),
    .req_valid         (req_valid[1]),
    .req_cmd           (req_cmd[1]),
    .req_wdata         (req_wdata[1]),
    .req_ready         (req_ready[1]),
    .replay_wr_addr    (replay_wr_addr[1]),
    .replay_rd_en      (replay_rd_en[1]),
    .replay_rd_addr    (replay_rd_addr[1]),
    .replay_rdata      (replay_rdata[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_rdata         (rsp_rdata[1]),
    .rsp_err           (rsp_err[1]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_hold          (rsp_hold[1]),
    .ctl_retry_limit   (ctl_retry_limit[1]),
    .ctl_timeout       (ctl_timeout[1]),
    .ctl_train_timeout (ctl_train_timeout[1]),
    .ctl_restart       (ctl_restart[1]),
    .ctl_clear         (ctl_clear[1]),
    .sts_crc_errors    (sts_crc_errors[1]),
    .sts_ack_errors    (sts_ack_errors[1]),
    .sts_retrains      (sts_retrains[1]),
    .sts_lost_writes   (sts_lost_writes[1]),
    .sts_failed        (sts_failed[1]),
    .sts_training      (sts_training[1]),
    .sts_ready         (sts_ready[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  dlc_port u_port1 (
    .clk_mc         (clk_mc),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sch_req_valid  (sch1_req_valid),
    .sch_req_ready  (sch1_req_ready),
    .sch_req_cmd    (sch1_req_cmd),
    .sch_req_wdata  (sch1_req_wdata),
    .sch_rsp_valid  (sch1_rsp_valid),
    .sch_rsp_ready  (sch1_rsp_ready),
    .sch_rsp_rdata  (sch1_rsp_rdata),
    .sch_rsp_err    (sch1_rsp_err),
    .sch_rsp_tag    (sch1_rsp_tag),
    .req_valid      (req_valid[1]),
    .req_cmd        (req_cmd[1]),
    .req_wdata      (req_wdata[1]),
    .req_ready      (req_ready[1]),
    .replay_wr_addr (replay_wr_addr[1]),
    .replay_rd_en   (replay_rd_en[1]),
    .replay_rd_addr (replay_rd_addr[1]),
    .replay_rdata   (replay_rdata[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_rdata      (rsp_rdata[1]),
    .rsp_err        (rsp_err[1]),
    .rsp_tag        (rsp_tag[1]),
    .rsp_hold       (rsp_hold[1]),
    .sts_ready      (sts_ready[1])
  );

  // CHANNEL 2

  dlc_channel u_channel2 (
    .clk_mc            (clk_mc),
    .pclk              (pclk[2]),
    .rclk              (rclk[2]),
    .tclk_out          (tclk_out[2]),
    .rst_n             (rst_n),
    .prst_n            (prst_n[2]),
    .rrst_n            (rrst_n[2]),
    .phy_tx_data       (phy2_tx_data),
    .phy_tx_valid      (phy2_tx_valid),
    .phy_tx_first      (phy2_tx_first),
    .phy_tx_cmd_valid  (phy2_tx_cmd_valid),
    .phy_tx_cmd_write  (phy2_tx_cmd_write),
    .phy_tx_cmd_addr   (phy2_tx_cmd_addr),
    .phy_rx_data       (phy2_rx_data),
    .phy_rx_valid      (phy2_rx_valid),
    .phy_rx_first      (phy2_rx_first),
    .phy_rx_ack_valid  (phy2_rx_ack_valid),
    .phy_rx_ack_err    (phy2_rx_ack_err),
    .phy_train_req     (phy2_train_req),
    .phy_train_done    (phy2_train_done),
    .req_valid         (req_valid[2]),
    .req_cmd           (req_cmd[2]),
    .req_wdata         (req_wdata[2]),
    .req_ready         (req_ready[2]),
    .replay_wr_addr    (replay_wr_addr[2]),
    .replay_rd_en      (replay_rd_en[2]),
    .replay_rd_addr    (replay_rd_addr[2]),
    .replay_rdata      (replay_rdata[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_rdata         (rsp_rdata[2]),
    .rsp_err           (rsp_err[2]),
    .rsp_tag           (rsp_tag[2]),
    .rsp_hold          (rsp_hold[2]),
    .ctl_retry_limit   (ctl_retry_limit[2]),
    .ctl_timeout       (ctl_timeout[2]),
    .ctl_train_timeout (ctl_train_timeout[2]),
    .ctl_restart       (ctl_restart[2]),
    .ctl_clear         (ctl_clear[2]),
    .sts_crc_errors    (sts_crc_errors[2]),
    .sts_ack_errors    (sts_ack_errors[2]),
    .sts_retrains      (sts_retrains[2]),
    .sts_lost_writes   (sts_lost_writes[2]),
    .sts_failed        (sts_failed[2]),
    .sts_training      (sts_training[2]),
    .sts_ready         (sts_ready[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  dlc_port u_port2 (
    .clk_mc         (clk_mc),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sch_req_valid  (sch2_req_valid),
    .sch_req_ready  (sch2_req_ready),
    .sch_req_cmd    (sch2_req_cmd),
    .sch_req_wdata  (sch2_req_wdata),
    .sch_rsp_valid  (sch2_rsp_valid),
    .sch_rsp_ready  (sch2_rsp_ready),
    .sch_rsp_rdata  (sch2_rsp_rdata),
    .sch_rsp_err    (sch2_rsp_err),
    .sch_rsp_tag    (sch2_rsp_tag),
    .req_valid      (req_valid[2]),
    .req_cmd        (req_cmd[2]),
    .req_wdata      (req_wdata[2]),
    .req_ready      (req_ready[2]),
    .replay_wr_addr (replay_wr_addr[2]),
    .replay_rd_en   (replay_rd_en[2]),
    .replay_rd_addr (replay_rd_addr[2]),
    .replay_rdata   (replay_rdata[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_rdata      (rsp_rdata[2]),
    .rsp_err        (rsp_err[2]),
    .rsp_tag        (rsp_tag[2]),
    .rsp_hold       (rsp_hold[2]),
    .sts_ready      (sts_ready[2])
  );

  // CHANNEL 3

  dlc_channel u_channel3 (
    .clk_mc            (clk_mc),
    .pclk              (pclk[3]),
    .rclk              (rclk[3]),
    .tclk_out          (tclk_out[3]),
    .rst_n             (rst_n),
    .prst_n            (prst_n[3]),
    .rrst_n            (rrst_n[3]),
    .phy_tx_data       (phy3_tx_data),
    .phy_tx_valid      (phy3_tx_valid),
    .phy_tx_first      (phy3_tx_first),
    .phy_tx_cmd_valid  (phy3_tx_cmd_valid),
    .phy_tx_cmd_write  (phy3_tx_cmd_write),
    .phy_tx_cmd_addr   (phy3_tx_cmd_addr),
    .phy_rx_data       (phy3_rx_data),
    .phy_rx_valid      (phy3_rx_valid),
    .phy_rx_first      (phy3_rx_first),
    .phy_rx_ack_valid  (phy3_rx_ack_valid),
    .phy_rx_ack_err    (phy3_rx_ack_err),
    .phy_train_req     (phy3_train_req),
    .phy_train_done    (phy3_train_done),
    .req_valid         (req_valid[3]),
    .req_cmd           (req_cmd[3]),
    .req_wdata         (req_wdata[3]),
    .req_ready         (req_ready[3]),
    .replay_wr_addr    (replay_wr_addr[3]),
    .replay_rd_en      (replay_rd_en[3]),
    .replay_rd_addr    (replay_rd_addr[3]),
    .replay_rdata      (replay_rdata[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_rdata         (rsp_rdata[3]),
    .rsp_err           (rsp_err[3]),
    .rsp_tag           (rsp_tag[3]),
    .rsp_hold          (rsp_hold[3]),
    .ctl_retry_limit   (ctl_retry_limit[3]),
    .ctl_timeout       (ctl_timeout[3]),
    .ctl_train_timeout (ctl_train_timeout[3]),
    .ctl_restart       (ctl_restart[3]),
    .ctl_clear         (ctl_clear[3]),
    .sts_crc_errors    (sts_crc_errors[3]),
    .sts_ack_errors    (sts_ack_errors[3]),
    .sts_retrains      (sts_retrains[3]),
    .sts_lost_writes   (sts_lost_writes[3]),
    .sts_failed        (sts_failed[3]),
    .sts_training      (sts_training[3]),
    .sts_ready         (sts_ready[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  dlc_port u_port3 (
    .clk_mc         (clk_mc),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sch_req_valid  (sch3_req_valid),
    .sch_req_ready  (sch3_req_ready),
    .sch_req_cmd    (sch3_req_cmd),
    .sch_req_wdata  (sch3_req_wdata),
    .sch_rsp_valid  (sch3_rsp_valid),
    .sch_rsp_ready  (sch3_rsp_ready),
    .sch_rsp_rdata  (sch3_rsp_rdata),
    .sch_rsp_err    (sch3_rsp_err),
    .sch_rsp_tag    (sch3_rsp_tag),
    .req_valid      (req_valid[3]),
    .req_cmd        (req_cmd[3]),
    .req_wdata      (req_wdata[3]),
    .req_ready      (req_ready[3]),
    .replay_wr_addr (replay_wr_addr[3]),
    .replay_rd_en   (replay_rd_en[3]),
    .replay_rd_addr (replay_rd_addr[3]),
    .replay_rdata   (replay_rdata[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_rdata      (rsp_rdata[3]),
    .rsp_err        (rsp_err[3]),
    .rsp_tag        (rsp_tag[3]),
    .rsp_hold       (rsp_hold[3]),
    .sts_ready      (sts_ready[3])
  );

  // REGISTER FILE

  dlc_regs u_regs (
    .clk_cfg           (clk_cfg),
    .rst_cfg_n         (rst_cfg_n),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_irq           (cfg_irq),
    .ctl_retry_limit   (ctl_retry_limit),
    .ctl_timeout       (ctl_timeout),
    .ctl_train_timeout (ctl_train_timeout),
    .ctl_restart       (ctl_restart),
    .ctl_clear         (ctl_clear),
    .sts_crc_errors    (sts_crc_errors),
    .sts_ack_errors    (sts_ack_errors),
    .sts_retrains      (sts_retrains),
    .sts_lost_writes   (sts_lost_writes),
    .sts_failed        (sts_failed),
    .sts_training      (sts_training),
    .sts_ready         (sts_ready)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[35:32] = 4'd0;

endmodule
