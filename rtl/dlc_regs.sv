// AXI4-Lite register file with the channel controls and the interrupt.
module dlc_regs (
  input  logic             clk_cfg,
  input  logic             rst_cfg_n,

  // AXI4-Lite
  // The low address bits and the unused data bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             cfg_awvalid,
  output logic             cfg_awready,
  input  logic [11:0]      cfg_awaddr,
  input  logic             cfg_wvalid,
  output logic             cfg_wready,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_bvalid,
  input  logic             cfg_bready,
  output logic [1:0]       cfg_bresp,
  input  logic             cfg_arvalid,
  output logic             cfg_arready,
  input  logic [11:0]      cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             cfg_rvalid,
  input  logic             cfg_rready,
  output logic [31:0]      cfg_rdata,
  output logic [1:0]       cfg_rresp,
  output logic             cfg_irq,

  // channel controls, to clk_mc
  output logic [3:0][3:0]  ctl_retry_limit,
  output logic [3:0][15:0] ctl_timeout,
  output logic [3:0][19:0] ctl_train_timeout,
  output logic [3:0]       ctl_restart,
  output logic [3:0][3:0]  ctl_clear,

  // channel counters and state, from clk_mc
  input  logic [3:0][15:0] sts_crc_errors,
  input  logic [3:0][15:0] sts_ack_errors,
  input  logic [3:0][15:0] sts_retrains,
  input  logic [3:0][15:0] sts_lost_writes,
  input  logic [3:0]       sts_failed,
  input  logic [3:0]       sts_training,
  input  logic [3:0]       sts_ready
);

  localparam logic [31:0] BLOCK_ID = 32'h444C_0001;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h002;
  localparam logic [4:0] CHANNEL_BLOCK   = 5'b00010;   // 0x100 to 0x17F

  localparam logic [2:0] REG_CTRL          = 3'd0;
  localparam logic [2:0] REG_TIMEOUT       = 3'd1;
  localparam logic [2:0] REG_TRAIN_TIMEOUT = 3'd2;
  localparam logic [2:0] REG_STATUS        = 3'd3;
  localparam logic [2:0] REG_CRC_ERRORS    = 3'd4;   // first of the four counters
  localparam logic [2:0] REG_ACK_ERRORS    = 3'd5;
  localparam logic [2:0] REG_RETRAINS      = 3'd6;

  // RESET

  logic reset_n_sync;
  logic reset;

  dlc_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

  // CHANNEL STATUS SAMPLES

  // The channel outputs are sampled once before any logic. They come from
  // clk_mc flip-flops across the top, and that path has only one clk_mc
  // period into a clk_cfg edge.
  logic [3:0][15:0] crc_errors;
  logic [3:0][15:0] ack_errors;
  logic [3:0][15:0] retrains;
  logic [3:0][15:0] lost_writes;
  logic [3:0]       failed;
  logic [3:0]       training;
  logic [3:0]       ready;
  logic [3:0]       failed_seen;

  always_ff @(posedge clk_cfg) begin
    crc_errors  <= sts_crc_errors;
    ack_errors  <= sts_ack_errors;
    retrains    <= sts_retrains;
    lost_writes <= sts_lost_writes;
    failed      <= sts_failed;
    training    <= sts_training;
    ready       <= sts_ready;
    failed_seen <= failed;
  end

  // WRITE CHANNEL

  // Address and data may arrive in different cycles. Whichever comes first
  // is held, and the write is taken in the cycle in which both are there.
  logic        aw_fire;
  logic        w_fire;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word;
  logic [19:0] w_data;
  logic        have_aw;
  logic        have_w;
  logic        write_take;
  logic [9:0]  write_word;
  logic [19:0] write_data;
  logic        bvalid_next;
  logic        aw_held_next;
  logic        w_held_next;

  assign aw_fire      = cfg_awvalid & cfg_awready;
  assign w_fire       = cfg_wvalid & cfg_wready;
  assign have_aw      = aw_held | aw_fire;
  assign have_w       = w_held | w_fire;
  assign write_take   = have_aw & have_w;
  assign write_word   = aw_held ? aw_word : cfg_awaddr[11:2];
  assign write_data   = w_held ? w_data : cfg_wdata[19:0];
  assign bvalid_next  = write_take | (cfg_bvalid & ~cfg_bready);
  assign aw_held_next = have_aw & ~write_take;
  assign w_held_next  = have_w & ~write_take;

  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_bvalid  <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      cfg_awready <= ~aw_held_next & ~bvalid_next;
      cfg_wready  <= ~w_held_next & ~bvalid_next;
      cfg_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_fire) aw_word <= cfg_awaddr[11:2];
    if (w_fire)  w_data  <= cfg_wdata[19:0];
  end

  assign cfg_bresp = 2'b00;

  // WRITE DECODE

  logic       write_channels;
  logic [1:0] write_channel;
  logic [2:0] write_reg;
  logic [3:0] write_ctrl;
  logic [3:0] write_timeout;
  logic [3:0] write_train_timeout;
  logic [3:0] write_counter [4];
  logic [3:0] irq_clear;
  logic [3:0] irq_status;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable;
  logic [3:0] irq_enable_next;

  assign write_channels = write_take & (write_word[9:5] == CHANNEL_BLOCK);
  assign write_channel  = write_word[4:3];
  assign write_reg      = write_word[2:0];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_ctrl[n]          = write_channels & (write_channel == 2'(n)) & (write_reg == REG_CTRL);
      write_timeout[n]       = write_channels & (write_channel == 2'(n)) & (write_reg == REG_TIMEOUT);
      write_train_timeout[n] = write_channels & (write_channel == 2'(n)) & (write_reg == REG_TRAIN_TIMEOUT);
      for (int k = 0; k < 4; k++) begin
        write_counter[n][k] = write_channels & (write_channel == 2'(n))
                              & (write_reg == REG_CRC_ERRORS + 3'(k));
      end
    end
  end

  // CHANNEL CONTROLS

  // Restart and clears are held for exactly one clk_cfg cycle. The channel
  // acts on their rising edges, and writes are at least two cycles apart.
  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      for (int n = 0; n < 4; n++) begin
        ctl_retry_limit[n]   <= 4'h4;
        ctl_timeout[n]       <= 16'h0200;
        ctl_train_timeout[n] <= 20'hF_FFFF;
        ctl_restart[n]       <= 1'b0;
        ctl_clear[n]         <= 4'd0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (write_ctrl[n])          ctl_retry_limit[n]   <= write_data[3:0];
        if (write_timeout[n])       ctl_timeout[n]       <= write_data[15:0];
        if (write_train_timeout[n]) ctl_train_timeout[n] <= write_data[19:0];
        ctl_restart[n] <= write_ctrl[n] & write_data[8];
        ctl_clear[n]   <= write_counter[n];
      end
    end
  end

  // INTERRUPT

  // A link failure seen in the same cycle as a write of 1 to its status bit
  // sets the bit, so no failure goes unreported.
  assign irq_clear       = (write_take && write_word == WORD_IRQ_STATUS) ? write_data[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | (failed & ~failed_seen);
  assign irq_enable_next = (write_take && write_word == WORD_IRQ_ENABLE) ? write_data[3:0]
                                                                        : irq_enable;

  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      cfg_irq    <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      cfg_irq    <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ CHANNEL

  logic        ar_fire;
  logic        rvalid_next;
  logic [1:0]  read_channel;
  logic [31:0] read_value;

  assign ar_fire      = cfg_arvalid & cfg_arready;
  assign rvalid_next  = ar_fire | (cfg_rvalid & ~cfg_rready);
  assign read_channel = cfg_araddr[6:5];

  // Values from before any write taken in the same cycle
  always_comb begin
    read_value = 32'd0;
    if (cfg_araddr[11:2] == WORD_ID) begin
      read_value = BLOCK_ID;
    end else if (cfg_araddr[11:2] == WORD_IRQ_STATUS) begin
      read_value = {28'd0, irq_status};
    end else if (cfg_araddr[11:2] == WORD_IRQ_ENABLE) begin
      read_value = {28'd0, irq_enable};
    end else if (cfg_araddr[11:7] == CHANNEL_BLOCK) begin
      case (cfg_araddr[4:2])
        REG_CTRL:          read_value = {28'd0, ctl_retry_limit[read_channel]};
        REG_TIMEOUT:       read_value = {16'd0, ctl_timeout[read_channel]};
        REG_TRAIN_TIMEOUT: read_value = {12'd0, ctl_train_timeout[read_channel]};
        REG_STATUS:        read_value = {29'd0, ready[read_channel], training[read_channel],
                                             failed[read_channel]};
        REG_CRC_ERRORS:    read_value = {16'd0, crc_errors[read_channel]};
        REG_ACK_ERRORS:    read_value = {16'd0, ack_errors[read_channel]};
        REG_RETRAINS:      read_value = {16'd0, retrains[read_channel]};
        default:           read_value = {16'd0, lost_writes[read_channel]};
      endcase
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (reset) begin
      cfg_arready <= 1'b0;
      cfg_rvalid  <= 1'b0;
    end else begin
      cfg_arready <= ~rvalid_next;
      cfg_rvalid  <= rvalid_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_fire) cfg_rdata <= read_value;
  end

  assign cfg_rresp = 2'b00;

  // CHECKS
  // From a random start the bookkeeping holds only after the first reset, so
  // the checks stay off while rst_cfg_n is low and until the synchronized reset
  // has been released.

  a_write_after_response: assert property (@(posedge clk_cfg) disable iff (rst_cfg_n !== 1'b1 || reset !== 1'b0)
    !(write_take && cfg_bvalid));

  a_irq_set_wins: assert property (@(posedge clk_cfg) disable iff (rst_cfg_n !== 1'b1 || reset !== 1'b0)
    (failed & ~failed_seen & ~irq_status_next) == 4'd0);

endmodule
