// Channel partition: request window, retry controller, transmit and receive paths of one PHY channel.
module dlc_channel #(
  parameter int RETRY_DEPTH = 144
) (
  input  logic         clk_mc,
  input  logic         pclk,
  input  logic         rclk,
  output logic         tclk_out,
  input  logic         rst_n,
  input  logic         prst_n,
  input  logic         rrst_n,

  // PHY
  output logic [287:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_first,
  output logic         phy_tx_cmd_valid,
  output logic         phy_tx_cmd_write,
  output logic [31:0]  phy_tx_cmd_addr,
  input  logic [287:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_first,
  input  logic         phy_rx_ack_valid,
  input  logic         phy_rx_ack_err,
  output logic         phy_train_req,
  input  logic         phy_train_done,

  // requests and replay pair
  input  logic         req_valid,
  input  logic [39:0]  req_cmd,
  input  logic [255:0] req_wdata,
  input  logic         req_lost,
  output logic         req_ready,
  output logic [7:0]   replay_wr_addr,
  output logic         replay_rd_en,
  output logic [7:0]   replay_rd_addr,
  input  logic [255:0] replay_rdata,

  // read results
  output logic         rsp_valid,
  output logic [255:0] rsp_rdata,
  output logic         rsp_err,
  output logic [6:0]   rsp_tag,
  input  logic         rsp_hold,

  // registers
  input  logic [3:0]   ctl_retry_limit,
  input  logic [15:0]  ctl_timeout,
  input  logic [19:0]  ctl_train_timeout,
  input  logic         ctl_restart,
  input  logic [3:0]   ctl_clear,
  output logic [15:0]  sts_crc_errors,
  output logic [15:0]  sts_ack_errors,
  output logic [15:0]  sts_retrains,
  output logic [15:0]  sts_lost_writes,
  output logic         sts_failed,
  output logic         sts_training,
  output logic         sts_ready,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,          // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int INDEX_BITS = $clog2(RETRY_DEPTH);
  localparam int COUNT_BITS = $clog2(RETRY_DEPTH + 1);

  assign tclk_out = pclk;
  assign scan_out = 8'd0;

  // RESETS

  logic rst_n_mc;
  logic prst_n_p;
  logic rrst_n_r;
  logic rst_mc;
  logic rst_p;
  logic rst_r;

  dlc_sync u_reset_mc (
    .clk (clk_mc),
    .d   (rst_n),
    .q   (rst_n_mc)
  );

  dlc_sync u_reset_p (
    .clk (pclk),
    .d   (prst_n),
    .q   (prst_n_p)
  );

  dlc_sync u_reset_r (
    .clk (rclk),
    .d   (rrst_n),
    .q   (rrst_n_r)
  );

  assign rst_mc = !rst_n_mc;
  assign rst_p  = !prst_n_p;
  assign rst_r  = !rrst_n_r;

  // The crossing FIFOs take rst_n from a flop of their own. Its copies into
  // pclk and rclk are bounded like every crossing, which the reset net of
  // the whole core could not meet. The FIFOs leave reset a cycle after the
  // core, which waits for them anyway.
  logic rst_far;

  always_ff @(posedge clk_mc) begin
    rst_far <= rst_mc;
  end

  // REGISTER INPUTS

  // Settings are taken into flops at the boundary. Restart and the counter
  // clears act on their rising edges.
  logic [3:0]  retry_limit;
  logic [15:0] timeout;
  logic [19:0] train_timeout;
  logic        restart_level;
  logic        restart_last;
  logic [3:0]  clear_level;
  logic [3:0]  clear_last;
  logic        restart;
  logic [3:0]  clear;

  always_ff @(posedge clk_mc) begin
    retry_limit   <= ctl_retry_limit;
    timeout       <= ctl_timeout;
    train_timeout <= ctl_train_timeout;
    if (rst_mc) begin
      restart_level <= 1'b0;
      restart_last  <= 1'b0;
      clear_level   <= 4'd0;
      clear_last    <= 4'd0;
    end else begin
      restart_level <= ctl_restart;
      restart_last  <= restart_level;
      clear_level   <= ctl_clear;
      clear_last    <= clear_level;
    end
  end

  assign restart = restart_level && !restart_last;
  assign clear   = clear_level & ~clear_last;

  logic train_done;

  dlc_sync u_train_done (
    .clk (clk_mc),
    .d   (phy_train_done),
    .q   (train_done)
  );

  // WINDOW

  logic                  run;
  logic                  drop;
  logic                  failed;
  logic                  accept_next;
  logic                  reissue;
  logic [1:0]            retire;
  logic                  abandon;
  logic                  reissue_valid;
  logic                  reissue_write;
  logic [31:0]           reissue_addr;
  logic [255:0]          reissue_wdata;
  logic                  reissue_taken;
  logic                  issue_valid;
  logic                  issue_ready;
  logic                  issue_write;
  logic [31:0]           issue_addr;
  logic [255:0]          issue_wdata;
  logic                  oldest_write;
  logic [6:0]            oldest_tag;
  logic                  second_write;
  logic [INDEX_BITS-1:0] fetch_index;
  logic                  fetch_write;
  logic [31:0]           fetch_addr;
  logic [INDEX_BITS-1:0] issue_index;
  logic [7:0]            replay_issue;
  logic [COUNT_BITS-1:0] pending;
  logic                  issued_one;
  logic                  issued_two;
  logic                  empty;
  logic                  drain_ready;
  logic [COUNT_BITS-1:0] window_writes;
  logic                  lost_valid;
  logic                  lost_write;
  logic [6:0]            lost_tag;

  dlc_window #(
    .RETRY_DEPTH (RETRY_DEPTH)
  ) u_window (
    .clk_mc         (clk_mc),
    .rst            (rst_mc),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_cmd        (req_cmd),
    .req_wdata      (req_wdata),
    .req_lost       (req_lost),
    .req_ready      (req_ready),
    .replay_wr_addr (replay_wr_addr),
    .rsp_hold       (rsp_hold),
    .run            (run),
    .drop           (drop),
    .failed         (failed),
    .accept_next    (accept_next),
    .reissue        (reissue),
    .retire         (retire),
    .abandon        (abandon),
    .reissue_valid  (reissue_valid),
    .reissue_write  (reissue_write),
    .reissue_addr   (reissue_addr),
    .reissue_wdata  (reissue_wdata),
    .reissue_taken  (reissue_taken),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_wdata    (issue_wdata),
    .oldest_write   (oldest_write),
    .oldest_tag     (oldest_tag),
    .second_write   (second_write),
    .fetch_index    (fetch_index),
    .fetch_write    (fetch_write),
    .fetch_addr     (fetch_addr),
    .issue_index    (issue_index),
    .replay_issue   (replay_issue),
    .pending        (pending),
    .issued_one     (issued_one),
    .issued_two     (issued_two),
    .empty          (empty),
    .drain_ready    (drain_ready),
    .window_writes  (window_writes),
    .lost_valid     (lost_valid),
    .lost_write     (lost_write),
    .lost_tag       (lost_tag)
  );

  // TRANSMIT PATH

  logic         tx_flush;
  logic         tx_flush_done;
  logic         tx_reset;
  logic [3:0]   fifo_free;
  logic         coded_valid;
  logic         coded_write;
  logic [31:0]  coded_addr;
  logic [359:0] coded_burst;

  dlc_tx_coder u_coder (
    .clk_mc    (clk_mc),
    .rst       (rst_mc),
    .flush     (tx_flush),
    .in_valid  (issue_valid),
    .in_ready  (issue_ready),
    .in_write  (issue_write),
    .in_addr   (issue_addr),
    .in_wdata  (issue_wdata),
    .fifo_free (fifo_free),
    .out_valid (coded_valid),
    .out_write (coded_write),
    .out_addr  (coded_addr),
    .out_burst (coded_burst)
  );

  logic         head_reset;
  logic         head_valid;
  logic         head_two;
  logic         head_write;
  logic [31:0]  head_addr;
  logic [359:0] head_burst;
  logic         head_pop;
  logic         head_flush;
  logic         gearbox_idle;

  dlc_tx_fifo u_tx_fifo (
    .clk_mc     (clk_mc),
    .rst_mc     (rst_far),
    .scan_en    (scan_en),
    .wr_valid   (coded_valid),
    .wr_write   (coded_write),
    .wr_addr    (coded_addr),
    .wr_burst   (coded_burst),
    .wr_free    (fifo_free),
    .wr_reset   (tx_reset),
    .flush      (tx_flush),
    .flush_done (tx_flush_done),
    .pclk       (pclk),
    .rst_p      (rst_p),
    .rd_reset   (head_reset),
    .rd_valid   (head_valid),
    .rd_two     (head_two),
    .rd_write   (head_write),
    .rd_addr    (head_addr),
    .rd_burst   (head_burst),
    .rd_pop     (head_pop),
    .rd_flush   (head_flush),
    .rd_idle    (gearbox_idle)
  );

  dlc_tx_gearbox u_gearbox (
    .pclk             (pclk),
    .rst              (head_reset),
    .flush            (head_flush),
    .head_valid       (head_valid),
    .head_two         (head_two),
    .head_write       (head_write),
    .head_addr        (head_addr),
    .head_burst       (head_burst),
    .pop              (head_pop),
    .idle             (gearbox_idle),
    .phy_tx_data      (phy_tx_data),
    .phy_tx_valid     (phy_tx_valid),
    .phy_tx_first     (phy_tx_first),
    .phy_tx_cmd_valid (phy_tx_cmd_valid),
    .phy_tx_cmd_write (phy_tx_cmd_write),
    .phy_tx_cmd_addr  (phy_tx_cmd_addr)
  );

  // RECEIVE PATH

  logic         discard;
  logic         stopped;
  logic         rx_reset;
  logic         captured_valid;
  logic [287:0] captured_word;
  logic         captured_word_valid;
  logic         captured_first;
  logic         captured_ack_valid;
  logic         captured_ack_err;

  dlc_rx_capture u_capture (
    .rclk             (rclk),
    .rst_r            (rst_r),
    .phy_rx_data      (phy_rx_data),
    .phy_rx_valid     (phy_rx_valid),
    .phy_rx_first     (phy_rx_first),
    .phy_rx_ack_valid (phy_rx_ack_valid),
    .phy_rx_ack_err   (phy_rx_ack_err),
    .clk_mc           (clk_mc),
    .rst_mc           (rst_far),
    .stop             (phy_train_req),
    .discard          (discard),
    .stopped          (stopped),
    .rx_reset         (rx_reset),
    .out_valid        (captured_valid),
    .out_word         (captured_word),
    .out_word_valid   (captured_word_valid),
    .out_first        (captured_first),
    .out_ack_valid    (captured_ack_valid),
    .out_ack_err      (captured_ack_err)
  );

  logic         framed_valid;
  logic [359:0] framed_burst;
  logic         framed_status_valid;
  logic         framed_status_err;

  dlc_rx_deframer u_deframer (
    .clk_mc           (clk_mc),
    .rst              (rx_reset),
    .in_valid         (captured_valid),
    .in_word          (captured_word),
    .in_word_valid    (captured_word_valid),
    .in_first         (captured_first),
    .in_ack_valid     (captured_ack_valid),
    .in_ack_err       (captured_ack_err),
    .out_valid        (framed_valid),
    .out_burst        (framed_burst),
    .out_status_valid (framed_status_valid),
    .out_status_err   (framed_status_err)
  );

  logic         burst_valid;
  logic [255:0] burst_data;
  logic         burst_ok;
  logic         status_valid;
  logic         status_err;

  dlc_rx_decoder u_decoder (
    .clk_mc           (clk_mc),
    .rst              (rx_reset),
    .in_valid         (framed_valid),
    .in_burst         (framed_burst),
    .in_status_valid  (framed_status_valid),
    .in_status_err    (framed_status_err),
    .out_valid        (burst_valid),
    .out_data         (burst_data),
    .out_ok           (burst_ok),
    .out_status_valid (status_valid),
    .out_status_err   (status_err)
  );

  // RETRY CONTROL

  dlc_retry_ctrl #(
    .RETRY_DEPTH (RETRY_DEPTH)
  ) u_retry_ctrl (
    .clk_mc         (clk_mc),
    .rst            (rst_mc),
    .rst_n          (rst_n),
    .tx_reset       (tx_reset),
    .rx_reset       (rx_reset),
    .retry_limit    (retry_limit),
    .timeout        (timeout),
    .train_timeout  (train_timeout),
    .restart        (restart),
    .clear          (clear),
    .burst_valid    (burst_valid),
    .burst_data     (burst_data),
    .burst_ok       (burst_ok),
    .status_valid   (status_valid),
    .status_err     (status_err),
    .run            (run),
    .drop           (drop),
    .failed         (failed),
    .accept_next    (accept_next),
    .reissue        (reissue),
    .retire         (retire),
    .abandon        (abandon),
    .reissue_valid  (reissue_valid),
    .reissue_write  (reissue_write),
    .reissue_addr   (reissue_addr),
    .reissue_wdata  (reissue_wdata),
    .reissue_taken  (reissue_taken),
    .oldest_write   (oldest_write),
    .oldest_tag     (oldest_tag),
    .second_write   (second_write),
    .fetch_index    (fetch_index),
    .fetch_write    (fetch_write),
    .fetch_addr     (fetch_addr),
    .issue_index    (issue_index),
    .replay_issue   (replay_issue),
    .pending        (pending),
    .issued_one     (issued_one),
    .issued_two     (issued_two),
    .empty          (empty),
    .drain_ready    (drain_ready),
    .window_writes  (window_writes),
    .lost_valid     (lost_valid),
    .lost_write     (lost_write),
    .lost_tag       (lost_tag),
    .replay_rd_en   (replay_rd_en),
    .replay_rd_addr (replay_rd_addr),
    .replay_rdata   (replay_rdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .rsp_err        (rsp_err),
    .rsp_tag        (rsp_tag),
    .tx_flush       (tx_flush),
    .tx_flush_done  (tx_flush_done),
    .train_req      (phy_train_req),
    .train_done     (train_done),
    .discard        (discard),
    .stopped        (stopped),
    .crc_errors     (sts_crc_errors),
    .ack_errors     (sts_ack_errors),
    .retrains       (sts_retrains),
    .lost_writes    (sts_lost_writes),
    .sts_failed     (sts_failed),
    .sts_training   (sts_training),
    .sts_ready      (sts_ready)
  );

  // CHECKS
  // From a random start the state holds only after the first reset, so the
  // checks stay off while rst_n is low and until the synchronized reset has
  // been released.

  a_replay_read_alone: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst_mc !== 1'b0)
    !(replay_rd_en && req_ready));

endmodule
