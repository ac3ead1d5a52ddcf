// Scheduler port of one channel, with its replay and reorder SRAM pairs.
module dlc_port (
  input  logic         clk_mc,
  input  logic         rst_n,
  input  logic         scan_en,

  // scheduler
  input  logic         sch_req_valid,
  output logic         sch_req_ready,
  input  logic [39:0]  sch_req_cmd,
  input  logic [255:0] sch_req_wdata,
  output logic         sch_rsp_valid,
  input  logic         sch_rsp_ready,
  output logic [255:0] sch_rsp_rdata,
  output logic         sch_rsp_err,
  output logic [6:0]   sch_rsp_tag,

  // partition
  output logic         req_valid,
  output logic [39:0]  req_cmd,
  output logic [255:0] req_wdata,
  output logic         req_lost,       // waited here while the channel was link-failed
  input  logic         req_ready,
  input  logic [7:0]   replay_wr_addr,
  input  logic         replay_rd_en,
  input  logic [7:0]   replay_rd_addr,
  output logic [255:0] replay_rdata,
  input  logic         rsp_valid,
  input  logic [255:0] rsp_rdata,
  input  logic         rsp_err,
  input  logic [6:0]   rsp_tag,
  output logic         rsp_hold,
  input  logic         sts_ready,

  // settings and state, between the register file and the partition
  input  logic [3:0]   regs_retry_limit,
  input  logic [15:0]  regs_timeout,
  input  logic [19:0]  regs_train_timeout,
  input  logic         regs_restart,
  input  logic [3:0]   regs_clear,
  output logic [3:0]   ctl_retry_limit,
  output logic [15:0]  ctl_timeout,
  output logic [19:0]  ctl_train_timeout,
  output logic         ctl_restart,
  output logic [3:0]   ctl_clear,
  input  logic [15:0]  sts_crc_errors,
  input  logic [15:0]  sts_ack_errors,
  input  logic [15:0]  sts_retrains,
  input  logic [15:0]  sts_lost_writes,
  input  logic         sts_failed,
  input  logic         sts_training,
  output logic [15:0]  regs_crc_errors,
  output logic [15:0]  regs_ack_errors,
  output logic [15:0]  regs_retrains,
  output logic [15:0]  regs_lost_writes,
  output logic         regs_failed,
  output logic         regs_training,
  output logic         regs_ready
);

  localparam int RSP_BITS   = 264;   // {err, tag, rdata}
  localparam int FIFO_DEPTH = 8;
  localparam int SIDE_DEPTH = 160;   // results in the reorder pair at most, a multiple of 8

  // RESET

  logic reset_n_sync;
  logic reset;

  dlc_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk_mc),
    .d   (rst_n),
    .q   (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

  // SETTINGS AND STATE STAGE

  // The register file sits at the middle of the block, a few hundred um from
  // the outer partitions. One register stage here, beside the partition,
  // splits that distance in both directions. The interface allows four
  // cycles for a setting to take effect.
  always_ff @(posedge clk_mc) begin
    ctl_retry_limit   <= regs_retry_limit;
    ctl_timeout       <= regs_timeout;
    ctl_train_timeout <= regs_train_timeout;
    ctl_restart       <= regs_restart;
    ctl_clear         <= regs_clear;
    regs_crc_errors   <= sts_crc_errors;
    regs_ack_errors   <= sts_ack_errors;
    regs_retrains     <= sts_retrains;
    regs_lost_writes  <= sts_lost_writes;
    regs_failed       <= sts_failed;
    regs_training     <= sts_training;
    regs_ready        <= sts_ready;
  end

  // REQUEST SKID REGISTER

  logic         head_valid;
  logic [39:0]  head_cmd;
  logic [255:0] head_wdata;
  logic         head_lost;
  logic         skid_valid;
  logic [39:0]  skid_cmd;
  logic [255:0] skid_wdata;
  logic         skid_lost;
  logic         req_ready_out;
  logic         req_ready_port;   // same value, drives only the port
  logic         req_in_fire;
  logic         req_out_fire;
  logic         head_free;
  logic         skid_next;

  assign req_in_fire  = sch_req_valid & req_ready_out;
  assign req_out_fire = head_valid & req_ready;
  assign head_free    = ~head_valid | req_out_fire;

  assign skid_next = ~head_free & (skid_valid | req_in_fire);

  // Ready is low whenever the skid entry is taken, so a request offered then
  // never has to be stored. It also stays low while the channel is not
  // ready, which keeps requests out during its resets and retraining.
  always_ff @(posedge clk_mc) begin
    if (reset) begin
      head_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      req_ready_out  <= 1'b0;
      req_ready_port <= 1'b0;
    end else begin
      if (head_free) head_valid <= skid_valid | req_in_fire;
      skid_valid     <= skid_next;
      req_ready_out  <= ~skid_next & sts_ready;
      req_ready_port <= ~skid_next & sts_ready;
    end
  end

  // The data registers load without looking at sch_req_valid, which arrives
  // late and would otherwise fan out to every bit. What they take while no
  // request is offered is never marked valid.
  always_ff @(posedge clk_mc) begin
    if (req_ready_out) begin
      skid_cmd   <= sch_req_cmd;
      skid_wdata <= sch_req_wdata;
    end
    if (head_free) begin
      head_cmd   <= skid_valid ? skid_cmd : sch_req_cmd;
      head_wdata <= skid_valid ? skid_wdata : sch_req_wdata;
    end
  end

  // A request that waits here in any cycle of the link-failed state is
  // marked lost, whether it came before the failure or during it. The
  // restart takes effect with the port still full, so the partition must
  // drop these requests rather than perform them on the restarted channel.
  always_ff @(posedge clk_mc) begin
    skid_lost <= (~req_ready_out & skid_lost) | sts_failed;
    head_lost <= (head_free ? skid_valid & skid_lost : head_lost) | sts_failed;
  end

  assign sch_req_ready = req_ready_port;
  assign req_valid     = head_valid;
  assign req_cmd       = head_cmd;
  assign req_wdata     = head_wdata;
  assign req_lost      = head_lost;

  // REPLAY PAIR

  logic         replay_write;
  logic         replay_ce;
  logic [7:0]   replay_addr;
  logic [255:0] replay_ram_out;
  logic         replay_read_done;
  logic [255:0] replay_data;

  assign replay_write = req_out_fire & head_cmd[39];
  assign replay_ce    = replay_write | replay_rd_en;
  assign replay_addr  = replay_rd_en ? replay_rd_addr : replay_wr_addr;

  dlc_sram u_replay_lo (
    .clk     (clk_mc),
    .scan_en (scan_en),
    .ce      (replay_ce),
    .we      (replay_write),
    .addr    (replay_addr),
    .wdata   (head_wdata[127:0]),
    .rdata   (replay_ram_out[127:0])
  );

  dlc_sram u_replay_hi (
    .clk     (clk_mc),
    .scan_en (scan_en),
    .ce      (replay_ce),
    .we      (replay_write),
    .addr    (replay_addr),
    .wdata   (head_wdata[255:128]),
    .rdata   (replay_ram_out[255:128])
  );

  always_ff @(posedge clk_mc) begin
    if (reset) replay_read_done <= 1'b0;
    else       replay_read_done <= replay_rd_en;
  end

  always_ff @(posedge clk_mc) begin
    if (replay_read_done) replay_data <= replay_ram_out;
  end

  assign replay_rdata = replay_data;

  // RESPONSE INPUT REGISTER

  logic                rsp_in_valid;
  logic [RSP_BITS-1:0] rsp_in;

  always_ff @(posedge clk_mc) begin
    if (reset) rsp_in_valid <= 1'b0;
    else       rsp_in_valid <= rsp_valid;
  end

  always_ff @(posedge clk_mc) begin
    if (rsp_valid) rsp_in <= {rsp_err, rsp_tag, rsp_rdata};
  end

  // RESPONSE ROUTING

  logic                out_valid;
  logic [RSP_BITS-1:0] out_data;
  logic                second_valid;
  logic [RSP_BITS-1:0] second_data;

  logic [RSP_BITS-1:0] fifo_mem [FIFO_DEPTH];
  logic [2:0]          fifo_wr_ptr;
  logic [2:0]          fifo_rd_ptr;
  logic [3:0]          fifo_count;
  logic [3:0]          fifo_count_next;
  logic                fifo_empty;
  logic                fifo_full;
  logic                fifo_push;
  logic                fifo_pop;
  logic [RSP_BITS-1:0] fifo_push_data;
  logic [3:0]          fifo_claimed;     // entries plus pair reads on their way

  logic [7:0]          pair_wr_ptr;
  logic [7:0]          pair_rd_ptr;
  logic [7:0]          pair_count;
  logic [7:0]          pair_count_next;
  logic                pair_nonempty;
  logic                pair_read;
  logic                pair_read_done;   // read data on the macro outputs
  logic                pair_data_valid;  // read data registered
  logic [RSP_BITS-1:0] pair_data;
  logic [7:0][7:0]     side_mem [SIDE_DEPTH/8];   // err and tag, rows of 8
  logic [7:0]          side_wr_ptr;
  logic [7:0]          side_rd_ptr;
  logic [7:0][7:0]     side_row;         // row of the read in flight
  logic [2:0]          side_column;
  logic [255:0]        pair_ram_out;
  logic                pair_ce;
  logic [7:0]          pair_addr;

  logic                skid_free;
  logic                in_to_out;
  logic                in_to_fifo;
  logic                in_to_pair;
  logic                out_push;
  logic [RSP_BITS-1:0] out_push_data;
  logic                out_fire;

  assign skid_free  = ~second_valid;
  assign fifo_pop   = ~fifo_empty & skid_free;

  // rsp_hold is also the flag that the pair, or a read from it, holds older
  // results than the input register. Nothing may overtake them then.
  assign in_to_out  = rsp_in_valid & ~rsp_hold & fifo_empty & skid_free;
  assign in_to_pair = rsp_in_valid & (rsp_hold | (fifo_full & ~skid_free));
  assign in_to_fifo = rsp_in_valid & ~in_to_out & ~in_to_pair;

  // A pair read is issued only with FIFO room for it and for the reads
  // still in flight, since their data cannot be stopped.
  assign pair_read = ~in_to_pair & pair_nonempty & ~fifo_claimed[3];

  // RESPONSE FIFO

  assign fifo_push      = in_to_fifo | pair_data_valid;
  assign fifo_push_data = pair_data_valid ? pair_data : rsp_in;

  assign fifo_count_next = fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};

  always_ff @(posedge clk_mc) begin
    if (reset) begin
      fifo_wr_ptr  <= 3'd0;
      fifo_rd_ptr  <= 3'd0;
      fifo_count   <= 4'd0;
      fifo_empty   <= 1'b1;
      fifo_full    <= 1'b0;
      fifo_claimed <= 4'd0;
    end else begin
      if (fifo_push) fifo_wr_ptr <= fifo_wr_ptr + 3'd1;
      if (fifo_pop)  fifo_rd_ptr <= fifo_rd_ptr + 3'd1;
      fifo_count   <= fifo_count_next;
      fifo_empty   <= (fifo_count_next == 4'd0);
      fifo_full    <= fifo_count_next[3];
      fifo_claimed <= fifo_claimed + {3'd0, in_to_fifo | pair_read} - {3'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk_mc) begin
    if (fifo_push) fifo_mem[fifo_wr_ptr] <= fifo_push_data;
  end

  // REORDER PAIR

  assign pair_ce   = in_to_pair | pair_read;
  assign pair_addr = in_to_pair ? pair_wr_ptr : pair_rd_ptr;

  dlc_sram u_reorder_lo (
    .clk     (clk_mc),
    .scan_en (scan_en),
    .ce      (pair_ce),
    .we      (in_to_pair),
    .addr    (pair_addr),
    .wdata   (rsp_in[127:0]),
    .rdata   (pair_ram_out[127:0])
  );

  dlc_sram u_reorder_hi (
    .clk     (clk_mc),
    .scan_en (scan_en),
    .ce      (pair_ce),
    .we      (in_to_pair),
    .addr    (pair_addr),
    .wdata   (rsp_in[255:128]),
    .rdata   (pair_ram_out[255:128])
  );

  // The macros hold 256 data bits a slot, so error flag and tag go into a
  // flip-flop ring beside them that moves in step with the pair. Since
  // rsp_hold stops new reads, the pair never holds more than the reads that
  // were in the window when it rose, and the ring is sized for RETRY_DEPTH up
  // to 144 rather than for all 256 slots. Its select is split over the two
  // cycles of the macro read.
  function automatic logic [7:0] side_next(input logic [7:0] pointer);
    return (pointer == 8'(SIDE_DEPTH - 1)) ? 8'd0 : pointer + 8'd1;
  endfunction

  always_ff @(posedge clk_mc) begin
    if (in_to_pair) side_mem[side_wr_ptr[7:3]][side_wr_ptr[2:0]] <= rsp_in[263:256];
    if (pair_read) begin
      side_row    <= side_mem[side_rd_ptr[7:3]];
      side_column <= side_rd_ptr[2:0];
    end
  end

  assign pair_count_next = pair_count + {7'd0, in_to_pair} - {7'd0, pair_read};

  always_ff @(posedge clk_mc) begin
    if (reset) begin
      pair_wr_ptr     <= 8'd0;
      pair_rd_ptr     <= 8'd0;
      side_wr_ptr     <= 8'd0;
      side_rd_ptr     <= 8'd0;
      pair_count      <= 8'd0;
      pair_nonempty   <= 1'b0;
      pair_read_done  <= 1'b0;
      pair_data_valid <= 1'b0;
    end else begin
      if (in_to_pair) begin
        pair_wr_ptr <= pair_wr_ptr + 8'd1;
        side_wr_ptr <= side_next(side_wr_ptr);
      end
      if (pair_read) begin
        pair_rd_ptr <= pair_rd_ptr + 8'd1;
        side_rd_ptr <= side_next(side_rd_ptr);
      end
      pair_count      <= pair_count_next;
      pair_nonempty   <= (pair_count_next != 8'd0);
      pair_read_done  <= pair_read;
      pair_data_valid <= pair_read_done;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (pair_read_done) pair_data <= {side_row[side_column], pair_ram_out};
  end

  // Busy in the next cycle: a write now, data left in the pair (a read now
  // that empties it is still in flight then), or read data being registered
  always_ff @(posedge clk_mc) begin
    if (reset) rsp_hold <= 1'b0;
    else       rsp_hold <= in_to_pair | pair_nonempty | pair_read_done;
  end

  // RESPONSE SKID REGISTER

  assign out_push      = fifo_pop | in_to_out;
  assign out_push_data = fifo_empty ? rsp_in : fifo_mem[fifo_rd_ptr];
  assign out_fire      = out_valid & sch_rsp_ready;

  always_ff @(posedge clk_mc) begin
    if (reset) begin
      out_valid    <= 1'b0;
      second_valid <= 1'b0;
    end else if (~out_valid | out_fire) begin
      out_valid    <= second_valid | out_push;
      second_valid <= 1'b0;
    end else if (out_push) begin
      second_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (skid_free) second_data <= out_push_data;
    if (~out_valid | out_fire) out_data <= second_valid ? second_data : out_push_data;
  end

  assign sch_rsp_valid = out_valid;
  assign sch_rsp_err   = out_data[263];
  assign sch_rsp_tag   = out_data[262:256];
  assign sch_rsp_rdata = out_data[255:0];

  // CHECKS
  // From a random start the bookkeeping holds only after the first reset, so
  // the checks stay off while rst_n is low and until the synchronized reset
  // has been released.

  a_replay_single_port: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    !(replay_rd_en && req_ready));

  a_fifo_room: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    !fifo_push || !fifo_full || fifo_pop);

  a_pair_room: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    !in_to_pair || pair_count < 8'(SIDE_DEPTH));

  a_fifo_claimed: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    fifo_claimed == fifo_count + {3'd0, pair_read_done} + {3'd0, pair_data_valid});

  a_error_without_data: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    !(rsp_valid && rsp_err) || rsp_rdata == '0);

endmodule
