// Request stage and retry window of one channel, with the hazard compare and the replay slots.
module dlc_window #(
  parameter  int RETRY_DEPTH = 128,
  localparam int INDEX_BITS  = $clog2(RETRY_DEPTH),
  localparam int COUNT_BITS  = $clog2(RETRY_DEPTH + 1)
) (
  input  logic                  clk_mc,
  input  logic                  rst,
  input  logic                  rst_n,          // raw channel reset, read by the checks alone
  input  logic                  scan_en,

  // requests from the top
  input  logic                  req_valid,
  input  logic [39:0]           req_cmd,
  input  logic [255:0]          req_wdata,
  input  logic                  req_lost,       // accepted by the port while failed
  output logic                  req_ready,
  output logic [7:0]            replay_wr_addr,
  input  logic                  rsp_hold,

  // channel state
  input  logic                  run,            // normal operation, takes are issued
  input  logic                  drop,           // link failed, takes are dropped
  input  logic                  failed,         // transfers now are lost
  input  logic                  accept_next,    // transfers allowed in the next cycle
  input  logic                  reissue,        // coder fed from the reissue path
  input  logic [1:0]            retire,         // oldest entries verified or dropped
  input  logic                  abandon,        // every issued entry counts as unissued

  // reissue path
  input  logic                  reissue_valid,
  input  logic                  reissue_write,
  input  logic [31:0]           reissue_addr,
  input  logic [255:0]          reissue_wdata,
  output logic                  reissue_taken,

  // coder
  output logic                  issue_valid,
  input  logic                  issue_ready,
  output logic                  issue_write,
  output logic [31:0]           issue_addr,
  output logic [255:0]          issue_wdata,

  // entry reads
  output logic                  oldest_write,
  output logic [6:0]            oldest_tag,
  output logic                  second_write,
  input  logic [INDEX_BITS-1:0] fetch_index,
  output logic                  fetch_write,
  output logic [31:0]           fetch_addr,

  // pointers and counts
  output logic [INDEX_BITS-1:0] issue_index,
  output logic [7:0]            replay_issue,   // replay slot of the next write to issue
  output logic [COUNT_BITS-1:0] pending,        // entries not issued
  output logic                  issued_one,
  output logic                  issued_two,
  output logic                  empty,
  output logic                  drain_ready,
  output logic [COUNT_BITS-1:0] window_writes,  // unverified writes in the window

  // requests dropped in the link-failed state
  output logic                  lost_valid,
  output logic                  lost_write,
  output logic [6:0]            lost_tag
);

  localparam logic [INDEX_BITS-1:0] LAST  = INDEX_BITS'(RETRY_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] DEPTH = COUNT_BITS'(RETRY_DEPTH);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == LAST) ? '0 : index + 1'b1;
  endfunction

  // REQUEST STAGE

  // Two slots in a ring. A slot's registers load from the port while it is
  // the free slot under the write pointer, so the late req_valid drives only
  // the valid bits. The compare takes the head's address and kind from a
  // copy of its own, whose next value is prepared for both outcomes of the
  // take so that the take only selects.
  logic [1:0]   slot_valid;
  logic [1:0]   slot_lost;
  logic [39:0]  slot_cmd [2];
  logic [255:0] slot_wdata [2];
  logic         write_sel;
  logic         read_sel;
  logic [39:0]  head_cmd;
  logic         head_valid;
  logic         head_lost;
  logic         head_write;
  logic [31:0]  head_addr;

  logic         transfer;
  logic         normal_take;
  logic         lost_take;
  logic         take;

  assign transfer     = req_valid && req_ready;
  assign take         = normal_take || lost_take;
  assign head_valid   = slot_valid[read_sel];
  assign head_lost    = slot_lost[read_sel];
  assign head_cmd     = slot_cmd[read_sel];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         gclk;
    logic [39:0]  cmd;
    logic [255:0] wdata;

    dlc_clock_gate u_gate (
      .clk     (clk_mc),
      .en      (req_ready && write_sel == 1'(s)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      cmd   <= req_cmd;
      wdata <= req_wdata;
    end

    assign slot_cmd[s]   = cmd;
    assign slot_wdata[s] = wdata;
  end

  logic [32:0] compare_taken;
  logic [32:0] compare_kept;

  assign compare_taken = slot_valid[!read_sel] ? {slot_cmd[!read_sel][39], slot_cmd[!read_sel][31:0]}
                                               : {req_cmd[39], req_cmd[31:0]};
  assign compare_kept  = head_valid ? {head_write, head_addr} : {req_cmd[39], req_cmd[31:0]};

  always_ff @(posedge clk_mc) begin
    {head_write, head_addr} <= take ? compare_taken : compare_kept;
  end

  logic [1:0] stage_count;
  logic [1:0] stage_next;

  assign stage_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign stage_next  = stage_count + {1'b0, transfer} - {1'b0, take};

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      slot_valid <= 2'b00;
      slot_lost  <= 2'b00;
      write_sel  <= 1'b0;
      read_sel   <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (transfer && write_sel == 1'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_lost[s]  <= failed || req_lost;
        end else if (take && read_sel == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end else if (failed) begin
          slot_lost[s]  <= 1'b1;
        end
      end
      if (transfer) begin
        write_sel <= !write_sel;
      end
      if (take) begin
        read_sel <= !read_sel;
      end
      req_ready <= accept_next && stage_next != 2'd2;
    end
  end

  // Requests in the stage when the link fails, those that arrive while it is
  // failed and those that the port accepted while it was failed are all
  // dropped, so such a write gets no slot.
  always_ff @(posedge clk_mc) begin
    if (rst) begin
      replay_wr_addr <= 8'd0;
    end else if (transfer && req_cmd[39] && !failed && !req_lost) begin
      replay_wr_addr <= replay_wr_addr + 8'd1;
    end
  end

  // WINDOW POINTERS

  logic [INDEX_BITS-1:0] oldest;
  logic [INDEX_BITS-1:0] second;
  logic [INDEX_BITS-1:0] third;
  logic [INDEX_BITS-1:0] fourth;
  logic [INDEX_BITS-1:0] alloc;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] issued;
  logic                  full;

  logic [INDEX_BITS-1:0] oldest_next;
  logic [COUNT_BITS-1:0] used_next;
  logic [COUNT_BITS-1:0] issued_next;
  logic                  issued_one_next;
  logic                  issued_two_next;
  logic                  full_next;
  logic                  empty_next;
  logic                  issue_event;
  logic                  slot_freed;
  logic [7:0]            replay_oldest;
  logic [7:0]            replay_oldest_next;

  logic [COUNT_BITS-1:0] writes_kept;
  logic [COUNT_BITS-1:0] writes_taken;

  assign issue_event  = normal_take || reissue_taken;
  assign writes_kept  = window_writes - COUNT_BITS'(slot_freed);
  assign writes_taken = window_writes + 1'b1 - COUNT_BITS'(slot_freed);

  // The counts are prepared for each number of retired entries and for both
  // outcomes of the take, which arrive late and only select among them.
  always_comb begin
    logic [COUNT_BITS-1:0] used_kept [4];
    logic [COUNT_BITS-1:0] used_taken [4];
    logic [COUNT_BITS-1:0] issued_kept [4];
    logic [COUNT_BITS-1:0] issued_taken [4];
    for (int r = 0; r < 4; r++) begin
      used_kept[r]    = used - COUNT_BITS'(r);
      used_taken[r]   = used - COUNT_BITS'(r) + 1'b1;
      issued_kept[r]  = issued - COUNT_BITS'(r) + COUNT_BITS'(reissue_taken);
      issued_taken[r] = issued - COUNT_BITS'(r) + 1'b1;
    end

    case (retire)
      2'd1:    oldest_next = second;
      2'd2:    oldest_next = third;
      default: oldest_next = oldest;
    endcase

    if (normal_take) begin
      used_next       = used_taken[retire];
      issued_next     = abandon ? '0 : issued_taken[retire];
      issued_one_next = !abandon;
      issued_two_next = !abandon && issued_taken[retire] > COUNT_BITS'(1);
      full_next       = used_taken[retire] == DEPTH;
      empty_next      = 1'b0;
    end else begin
      used_next       = used_kept[retire];
      issued_next     = abandon ? '0 : issued_kept[retire];
      issued_one_next = !abandon && issued_kept[retire] != '0;
      issued_two_next = !abandon && issued_kept[retire] > COUNT_BITS'(1);
      full_next       = used_kept[retire] == DEPTH;
      empty_next      = used_kept[retire] == '0;
    end

    // Every write held by the window or the stage is lost once the link has
    // failed, so all slots are free then.
    slot_freed = (retire != 2'd0 && oldest_write) || (retire == 2'd2 && second_write);
    if (failed) begin
      replay_oldest_next = replay_wr_addr;
    end else begin
      replay_oldest_next = slot_freed ? replay_oldest + 8'd1 : replay_oldest;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      oldest        <= '0;
      second        <= INDEX_BITS'(1);
      third         <= INDEX_BITS'(2);
      fourth        <= INDEX_BITS'(3);
      alloc         <= '0;
      issue_index   <= '0;
      used          <= '0;
      issued        <= '0;
      pending       <= '0;
      issued_one    <= 1'b0;
      issued_two    <= 1'b0;
      full          <= 1'b0;
      empty         <= 1'b1;
      replay_oldest <= 8'd0;
      replay_issue  <= 8'd0;
      window_writes <= '0;
    end else begin
      window_writes <= (normal_take && head_write) ? writes_taken : writes_kept;
      oldest <= oldest_next;
      case (retire)
        2'd1: begin
          second <= third;
          third  <= fourth;
          fourth <= next_index(fourth);
        end
        2'd2: begin
          second <= fourth;
          third  <= next_index(fourth);
          fourth <= next_index(next_index(fourth));
        end
        default: ;
      endcase
      if (normal_take) begin
        alloc <= next_index(alloc);
      end
      if (abandon) begin
        issue_index  <= oldest_next;
        replay_issue <= replay_oldest_next;
      end else if (issue_event) begin
        issue_index  <= next_index(issue_index);
        replay_issue <= replay_issue + 8'(issue_write);
      end
      used          <= used_next;
      issued        <= issued_next;
      issued_one    <= issued_one_next;
      issued_two    <= issued_two_next;
      full          <= full_next;
      empty         <= empty_next;
      replay_oldest <= replay_oldest_next;
      if (abandon) begin
        pending <= used_next;
      end else begin
        pending <= pending - COUNT_BITS'(reissue_taken);
      end
    end
  end

  // TABLE

  // An entry is written in the cycle after its take. live marks an entry
  // that is in the window and not yet verified.
  logic                  table_write;
  logic [INDEX_BITS-1:0] table_index;
  logic [39:0]           table_cmd;
  logic                  bypass_valid;
  logic                  bypass_write;
  logic [31:0]           bypass_addr;

  logic [39:0]           entry_cmd [RETRY_DEPTH];
  logic [RETRY_DEPTH-1:0] live;

  logic                  recent_write;
  logic [31:0]           recent_addr;

  // The bypass keeps its own copy of the command taken last, so the compare
  // does not share a net with the table write data.
  always_ff @(posedge clk_mc) begin
    if (rst) begin
      table_write  <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      table_write  <= normal_take;
      bypass_valid <= table_write;
    end
    table_index  <= alloc;
    table_cmd    <= head_cmd;
    recent_write <= head_write;
    recent_addr  <= head_addr;
    bypass_write <= recent_write;
    bypass_addr  <= recent_addr;
  end

  for (genvar e = 0; e < RETRY_DEPTH; e++) begin : g_entry
    logic        gclk;
    logic [39:0] cmd;

    dlc_clock_gate u_gate (
      .clk     (clk_mc),
      .en      (table_write && table_index == INDEX_BITS'(e)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      cmd <= table_cmd;
    end

    assign entry_cmd[e] = cmd;

    always_ff @(posedge clk_mc) begin
      if (rst) begin
        live[e] <= 1'b0;
      end else if (table_write && table_index == INDEX_BITS'(e)) begin
        live[e] <= 1'b1;
      end else if ((retire != 2'd0 && oldest == INDEX_BITS'(e)) || (retire == 2'd2 && second == INDEX_BITS'(e))) begin
        live[e] <= 1'b0;
      end
    end
  end

  // The kinds of the two oldest entries are registered, read from the table
  // one cycle ahead for each number of entries that retire, so that the
  // verification starts from flops. A kind read in the cycle of its entry's
  // table write is stale for one cycle, long before its answer can arrive.
  always_ff @(posedge clk_mc) begin
    case (retire)
      2'd1: begin
        oldest_write <= entry_cmd[second][39];
        second_write <= entry_cmd[third][39];
      end
      2'd2: begin
        oldest_write <= entry_cmd[third][39];
        second_write <= entry_cmd[fourth][39];
      end
      default: begin
        oldest_write <= entry_cmd[oldest][39];
        second_write <= entry_cmd[second][39];
      end
    endcase
  end

  assign oldest_tag   = entry_cmd[oldest][38:32];
  assign fetch_write  = entry_cmd[fetch_index][39];
  assign fetch_addr   = entry_cmd[fetch_index][31:0];
  assign drain_ready  = !empty && !table_write && !bypass_valid;

  // HAZARD COMPARE

  // The compare runs in the take cycle against the table as written, which
  // lags the takes by one cycle. The bypass covers the takes of the two
  // cycles before: recent_* is written into the table in this cycle and
  // bypass_* was written in the last one.
  logic hazard;
  logic bypass_hit;

  always_comb begin
    hazard = 1'b0;
    for (int e = 0; e < RETRY_DEPTH; e++) begin
      if (live[e] && entry_cmd[e][39] != head_write && entry_cmd[e][31:0] == head_addr) begin
        hazard = 1'b1;
      end
    end
  end

  assign bypass_hit = (table_write && recent_write != head_write && recent_addr == head_addr)
                   || (bypass_valid && bypass_write != head_write && bypass_addr == head_addr);

  // TAKE AND ISSUE

  logic read_blocked;

  assign read_blocked = !head_write && rsp_hold;
  assign normal_take  = run && head_valid && !head_lost && !hazard && !bypass_hit && !full && !read_blocked && issue_ready;
  assign lost_take    = head_valid && (drop || (run && head_lost)) && (head_write || empty) && !read_blocked;

  assign issue_valid   = reissue ? reissue_valid : normal_take;
  assign issue_write   = reissue ? reissue_write : head_write;
  assign issue_addr    = reissue ? reissue_addr : head_addr;
  assign issue_wdata   = reissue ? reissue_wdata : slot_wdata[read_sel];
  assign reissue_taken = reissue && reissue_valid && issue_ready;

  assign lost_valid = lost_take;
  assign lost_write = head_write;
  assign lost_tag   = head_cmd[38:32];

  // CHECKS
  // From a random start the state holds only after the first reset, so the
  // checks stay off while rst_n is low and until the synchronized reset has
  // been released.

  a_no_overwrite: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    !(table_write && live[table_index]));

  a_stage_room: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    !transfer || !slot_valid[write_sel]);

  a_issued_in_window: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    issued <= used);

  a_retire_in_window: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    COUNT_BITS'(retire) <= used);

  a_compare_copy: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    !head_valid || {head_write, head_addr} == {head_cmd[39], head_cmd[31:0]});

  logic [7:0] replay_held;

  assign replay_held = replay_wr_addr - replay_oldest;

  a_replay_room: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    replay_held <= 8'(RETRY_DEPTH + 2));

  a_retire_live: assert property (@(posedge clk_mc) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    (retire == 2'd0 || live[oldest]) && (retire != 2'd2 || live[second]));

endmodule
