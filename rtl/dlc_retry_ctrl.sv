// Retry controller of one channel: verification, retraining, reissue, link failure and counters.
module dlc_retry_ctrl #(
  parameter  int RETRY_DEPTH = 128,
  localparam int INDEX_BITS  = $clog2(RETRY_DEPTH),
  localparam int COUNT_BITS  = $clog2(RETRY_DEPTH + 1)
) (
  input  logic                  clk_mc,
  input  logic                  rst,
  input  logic                  rst_n,          // raw channel reset, read by the checks alone
  input  logic                  tx_reset,       // transmit FIFO write side in reset
  input  logic                  rx_reset,       // capture read side in reset

  // settings and requests from the registers
  input  logic [3:0]            retry_limit,
  input  logic [15:0]           timeout,
  input  logic [19:0]           train_timeout,
  input  logic                  restart,        // one cycle per rising edge
  input  logic [3:0]            clear,          // one cycle per rising edge

  // answers from the decoder, the burst ahead of the status
  input  logic                  burst_valid,
  input  logic [255:0]          burst_data,
  input  logic                  burst_ok,
  input  logic                  status_valid,
  input  logic                  status_err,

  // window
  output logic                  run,
  output logic                  drop,
  output logic                  failed,
  output logic                  accept_next,
  output logic                  reissue,
  output logic [1:0]            retire,
  output logic                  abandon,
  output logic                  reissue_valid,
  output logic                  reissue_write,
  output logic [31:0]           reissue_addr,
  output logic [255:0]          reissue_wdata,
  input  logic                  reissue_taken,
  input  logic                  oldest_write,
  input  logic [6:0]            oldest_tag,
  input  logic                  second_write,
  output logic [INDEX_BITS-1:0] fetch_index,
  input  logic                  fetch_write,
  input  logic [31:0]           fetch_addr,
  input  logic [INDEX_BITS-1:0] issue_index,
  input  logic [7:0]            replay_issue,
  input  logic [COUNT_BITS-1:0] pending,
  input  logic                  issued_one,
  input  logic                  issued_two,
  input  logic                  empty,
  input  logic                  drain_ready,
  input  logic [COUNT_BITS-1:0] window_writes,
  input  logic                  lost_valid,
  input  logic                  lost_write,
  input  logic [6:0]            lost_tag,

  // replay pair
  output logic                  replay_rd_en,
  output logic [7:0]            replay_rd_addr,
  input  logic [255:0]          replay_rdata,

  // read results
  output logic                  rsp_valid,
  output logic [255:0]          rsp_rdata,
  output logic                  rsp_err,
  output logic [6:0]            rsp_tag,

  // transmit side
  output logic                  tx_flush,
  input  logic                  tx_flush_done,

  // retraining and capture
  output logic                  train_req,
  input  logic                  train_done,     // synchronized
  output logic                  discard,
  input  logic                  stopped,        // capture writes stopped in rclk

  // status
  output logic [15:0]           crc_errors,
  output logic [15:0]           ack_errors,
  output logic [15:0]           retrains,
  output logic [15:0]           lost_writes,
  output logic                  sts_failed,
  output logic                  sts_training,
  output logic                  sts_ready
);

  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(RETRY_DEPTH - 1);
  localparam int SETTLE_CYCLES = 6;      // capture pointer synchronizer after the stop

  typedef enum logic [3:0] {
    S_RESET,        // a domain of the channel is in reset
    S_FLUSH,        // transmit side flushed until idle
    S_FLUSH_END,    // flush released
    S_DONE_LOW,     // train_done low before the request
    S_REQUEST,      // train_req up, waiting for train_done and the capture stop
    S_SETTLE,
    S_DISCARD,
    S_RELEASE,      // train_req down, waiting for train_done to fall
    S_RESUME,       // waiting for capture writes to run again
    S_REISSUE,
    S_RUN,
    S_FAILED
  } state_t;

  state_t state;
  state_t state_next;

  logic domain_reset;
  logic listen;

  assign domain_reset = tx_reset || rx_reset;
  assign listen       = state == S_RUN || state == S_REISSUE;

  // VERIFICATION

  // A burst is checked against the oldest issued entry, and a status against
  // the entry after the burst's, or the oldest when no burst verified one.
  // Everything after the first failure in a cycle is ignored.
  logic burst_good;
  logic burst_fail;
  logic status_good;
  logic status_fail;
  logic status_expected;
  logic answers;
  logic [15:0] timeout_count;
  logic timeout_fire;
  logic failure;
  logic verified;

  assign answers         = listen && !domain_reset;
  assign burst_good      = burst_valid && issued_one && !oldest_write && burst_ok;
  assign burst_fail      = burst_valid && !burst_good;
  assign status_expected = burst_good ? issued_two && second_write : issued_one && oldest_write;
  assign status_good     = status_valid && !burst_fail && status_expected && !status_err;
  assign status_fail     = status_valid && !burst_fail && !(status_expected && !status_err);
  assign verified        = answers && (burst_good || status_good);
  assign timeout_fire    = timeout != 16'd0 && issued_one && timeout_count >= timeout && !(burst_good || status_good);
  assign failure         = answers && (burst_fail || status_fail || timeout_fire);

  always_ff @(posedge clk_mc) begin
    if (rst || !answers || !issued_one || verified || failure) begin
      timeout_count <= 16'd0;
    end else begin
      timeout_count <= timeout_count + 16'd1;
    end
  end

  // LINK-FAILED DRAIN

  logic drain;

  assign drain = failed && !listen && drain_ready;

  always_comb begin
    if (answers) begin
      retire = 2'(burst_good) + 2'(status_good);
    end else begin
      retire = {1'b0, drain};
    end
  end

  assign abandon = !listen || failure || domain_reset;

  // RETRY LIMIT

  logic [3:0] run_count;
  logic [3:0] run_base;
  logic       limit_hit;

  assign run_base  = verified ? 4'd0 : run_count;
  assign limit_hit = run_base >= retry_limit;

  // STATE

  logic [19:0] train_count;
  logic        train_expired;
  logic [2:0]  settle_count;
  logic        restart_pending;
  logic        restart_go;
  logic        reset_seen;        // rst_n was among the resets
  logic        enter_failed;
  logic        retrain_event;
  logic [2:0]  inflight;

  assign train_expired = train_timeout != 20'd0 && train_count >= train_timeout;
  assign restart_go    = state == S_FAILED && restart_pending && empty;

  always_comb begin
    state_next    = state;
    enter_failed  = 1'b0;
    retrain_event = 1'b0;

    case (state)
      S_RESET: begin
        if (failed) begin
          state_next = S_FAILED;
        end else begin
          state_next    = S_FLUSH;
          retrain_event = !reset_seen;
        end
      end
      S_FLUSH: begin
        if (tx_flush_done) begin
          state_next = S_FLUSH_END;
        end
      end
      S_FLUSH_END: begin
        if (!tx_flush_done) begin
          state_next = failed ? S_FAILED : S_DONE_LOW;
        end
      end
      S_DONE_LOW: begin
        if (!train_done) begin
          state_next = S_REQUEST;
        end else if (train_expired) begin
          enter_failed = 1'b1;
        end
      end
      S_REQUEST: begin
        if (train_done && stopped) begin
          state_next = S_SETTLE;
        end else if (train_expired) begin
          enter_failed = 1'b1;
        end
      end
      S_SETTLE: begin
        if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
          state_next = S_DISCARD;
        end
      end
      S_DISCARD: begin
        state_next = S_RELEASE;
      end
      S_RELEASE: begin
        if (!train_done) begin
          state_next = S_RESUME;
        end else if (train_expired) begin
          enter_failed = 1'b1;
        end
      end
      S_RESUME: begin
        if (!stopped) begin
          state_next = S_REISSUE;
        end
      end
      S_REISSUE: begin
        if (pending == '0) begin
          state_next = S_RUN;
        end
      end
      S_FAILED: begin
        if (restart_go) begin
          state_next    = S_FLUSH;
          retrain_event = 1'b1;
        end
      end
      default: ;
    endcase

    if (failure) begin
      if (limit_hit) begin
        enter_failed = 1'b1;
      end else begin
        state_next    = S_FLUSH;
        retrain_event = 1'b1;
      end
    end

    if (enter_failed) begin
      state_next = S_FLUSH;
    end

    if (domain_reset) begin
      state_next    = S_RESET;
      enter_failed  = 1'b0;
      retrain_event = 1'b0;
    end
  end

  logic failed_next;

  assign failed_next = failed ? !restart_go : enter_failed;

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      state           <= S_RESET;
      failed          <= 1'b0;
      restart_pending <= 1'b0;
      reset_seen      <= 1'b1;
      run_count       <= 4'd0;
      train_req       <= 1'b0;
      tx_flush        <= 1'b0;
      discard         <= 1'b0;
      sts_failed      <= 1'b0;
      sts_training    <= 1'b0;
      sts_ready       <= 1'b0;
    end else begin
      state <= state_next;

      failed <= failed_next;

      if (restart_go || !failed) begin
        restart_pending <= 1'b0;
      end else if (restart) begin
        restart_pending <= 1'b1;
      end

      if (state == S_RESET && !domain_reset) begin
        reset_seen <= 1'b0;
      end

      if (restart_go) begin
        run_count <= 4'd0;
      end else if (failure && !limit_hit) begin
        run_count <= run_base + 4'd1;
      end else if (verified) begin
        run_count <= 4'd0;
      end

      train_req    <= state_next == S_REQUEST || state_next == S_SETTLE || state_next == S_DISCARD;
      tx_flush     <= state_next == S_FLUSH;
      discard      <= state_next == S_DISCARD;
      sts_failed   <= failed_next;
      sts_training <= !failed_next && state_next != S_RESET && state_next != S_REISSUE
                   && state_next != S_RUN && state_next != S_FAILED;
      sts_ready    <= accept_next;
    end
  end

  assign run         = state == S_RUN;
  assign drop        = failed && state != S_RESET;
  assign reissue     = state == S_REISSUE;
  assign accept_next = state_next == S_RUN || (failed_next && state_next != S_RESET);

  // WAIT COUNTERS

  logic waiting;

  assign waiting = state == S_DONE_LOW || state == S_REQUEST || state == S_RELEASE;

  always_ff @(posedge clk_mc) begin
    if (rst || state_next != state || !waiting) begin
      train_count <= 20'd0;
    end else begin
      train_count <= train_count + 20'd1;
    end
    if (rst || state != S_SETTLE) begin
      settle_count <= 3'd0;
    end else begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // REISSUE

  // Entries are fetched from the window in order, one a cycle, and a write
  // reads its replay slot at the fetch. Its data reach the coder four cycles
  // later. When the coder refuses an entry, everything fetched after it is
  // dropped and the fetch starts again at that entry.
  logic       launch;
  logic       rewind;
  logic [7:0] replay_slot;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [31:0] addr;
  } fetch_t;

  fetch_t fetch [4];

  assign rewind   = fetch[3].valid && !reissue_taken;
  assign inflight = 3'(fetch[0].valid) + 3'(fetch[1].valid) + 3'(fetch[2].valid) + 3'(fetch[3].valid);
  assign launch   = state == S_REISSUE && !failure && !domain_reset && !rewind
                 && COUNT_BITS'(inflight) < pending;

  always_ff @(posedge clk_mc) begin
    if (state != S_REISSUE || rewind) begin
      fetch_index <= issue_index;
      replay_slot <= replay_issue;
    end else if (launch) begin
      fetch_index <= (fetch_index == LAST) ? '0 : fetch_index + 1'b1;
      replay_slot <= replay_slot + 8'(fetch_write);
    end
  end

  always_ff @(posedge clk_mc) begin
    if (rst || state != S_REISSUE || failure || domain_reset || rewind) begin
      for (int s = 0; s < 4; s++) begin
        fetch[s].valid <= 1'b0;
      end
      replay_rd_en <= 1'b0;
    end else begin
      fetch[0].valid <= launch;
      for (int s = 1; s < 4; s++) begin
        fetch[s].valid <= fetch[s-1].valid;
      end
      replay_rd_en <= launch && fetch_write;
    end
    fetch[0].write <= fetch_write;
    fetch[0].addr  <= fetch_addr;
    for (int s = 1; s < 4; s++) begin
      fetch[s].write <= fetch[s-1].write;
      fetch[s].addr  <= fetch[s-1].addr;
    end
    replay_rd_addr <= replay_slot;
    if (fetch[2].valid) begin
      reissue_wdata <= replay_rdata;
    end
  end

  assign reissue_valid = fetch[3].valid;
  assign reissue_write = fetch[3].write;
  assign reissue_addr  = fetch[3].addr;

  // READ RESULTS

  // Error results come from the drain of the window and from reads dropped
  // at the stage. Their data are zero, selected by state so that the data
  // path sees only flops.
  logic read_good;
  logic read_error;

  assign read_good  = answers && burst_good;
  assign read_error = (drain && !oldest_write) || (lost_valid && !lost_write);

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_good || read_error;
    end
    rsp_err   <= read_error;
    rsp_tag   <= (lost_valid && !lost_write) ? lost_tag : oldest_tag;
    rsp_rdata <= (listen && !empty) ? burst_data : 256'd0;
  end

  // COUNTERS

  // The writes of the window are counted as lost together in the first
  // cycle of the link-failed state, so the count is complete at once.
  logic        failed_last;
  logic [15:0] event_count [4];
  logic [15:0] counter [4];
  logic [16:0] counter_sum [4];

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      failed_last <= 1'b0;
    end else begin
      failed_last <= failed;
    end
  end

  always_comb begin
    event_count[0] = 16'(answers && burst_valid && !burst_ok);
    event_count[1] = 16'(answers && status_valid && status_err && !burst_fail);
    event_count[2] = 16'(retrain_event);
    event_count[3] = 16'(lost_valid && lost_write);
    if (failed && !failed_last) begin
      event_count[3] = event_count[3] + 16'(window_writes);
    end
    for (int c = 0; c < 4; c++) begin
      counter_sum[c] = {1'b0, counter[c]} + {1'b0, event_count[c]};
    end
  end

  always_ff @(posedge clk_mc) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || clear[c]) begin
        counter[c] <= 16'd0;
      end else if (counter_sum[c][16]) begin
        counter[c] <= 16'hFFFF;
      end else begin
        counter[c] <= counter_sum[c][15:0];
      end
    end
  end

  assign crc_errors  = counter[0];
  assign ack_errors  = counter[1];
  assign retrains    = counter[2];
  assign lost_writes = counter[3];

  // CHECKS
  // From a random start the state holds only after the first reset, so the
  // checks stay off while rst_n is low and until the synchronized reset has
  // been released.

  a_no_replay_read_in_run: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    !(replay_rd_en && (state == S_RUN || state == S_FAILED)));

  a_request_with_done_low: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    !(state == S_DONE_LOW && state_next == S_REQUEST && train_done));

  a_results_exclusive: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    !(read_good && read_error) && !(drain && !oldest_write && lost_valid && !lost_write));

  // Holds only with a PHY that answers every command once and in order.
  a_answer_for_issued: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    !(state == S_RUN && answers) || ((!burst_valid && !status_valid) || issued_one) && (!(burst_valid && status_valid) || issued_two));

  a_inflight_pending: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    COUNT_BITS'(inflight) <= pending);

endmodule
