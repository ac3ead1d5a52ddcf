// Transmit crossing FIFO of eight coded bursts with their commands, clk_mc into pclk.
module dlc_tx_fifo (
  input  logic         clk_mc,
  input  logic         rst_mc,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic         wr_write,
  input  logic [31:0]  wr_addr,
  input  logic [359:0] wr_burst,
  output logic [3:0]   wr_free,
  output logic         wr_reset,
  input  logic         flush,
  output logic         flush_done,

  input  logic         pclk,
  input  logic         rst_p,
  output logic         rd_reset,
  output logic         rd_valid,
  output logic         rd_two,
  output logic         rd_write,
  output logic [31:0]  rd_addr,
  output logic [359:0] rd_burst,
  input  logic         rd_pop,
  output logic         rd_flush,
  input  logic         rd_idle
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ code[i];
    end
    return value;
  endfunction

  // RESETS

  // Each side stays in reset until its own reset and the far side's copy of
  // it have both ended, so neither side leaves reset facing a stale pointer.
  logic mc_reset_p;      // rst_mc seen in pclk
  logic mc_reset_echo;   // mc_reset_p seen back in clk_mc
  logic p_reset_mc;      // rst_p seen in clk_mc
  logic p_reset_echo;    // p_reset_mc seen back in pclk

  dlc_sync u_mc_reset_p (
    .clk (pclk),
    .d   (rst_mc),
    .q   (mc_reset_p)
  );

  dlc_sync u_mc_reset_echo (
    .clk (clk_mc),
    .d   (mc_reset_p),
    .q   (mc_reset_echo)
  );

  dlc_sync u_p_reset_mc (
    .clk (clk_mc),
    .d   (rst_p),
    .q   (p_reset_mc)
  );

  dlc_sync u_p_reset_echo (
    .clk (pclk),
    .d   (p_reset_mc),
    .q   (p_reset_echo)
  );

  assign wr_reset = rst_mc || p_reset_mc || mc_reset_echo;
  assign rd_reset = rst_p || mc_reset_p || p_reset_echo;

  // WRITE SIDE

  logic       write;
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic [3:0] read_bin;
  logic [3:0] read_gray;
  logic [3:0] read_gray_mc;

  assign write      = wr_valid && !wr_reset;
  assign write_next = write_bin + {3'b000, write};

  dlc_sync #(.WIDTH(4)) u_read_sync (
    .clk (clk_mc),
    .d   (read_gray),
    .q   (read_gray_mc)
  );

  always_ff @(posedge clk_mc) begin
    if (wr_reset) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
      wr_free    <= 4'd0;
    end else begin
      write_bin  <= write_next;
      write_gray <= to_gray(write_next);
      wr_free    <= 4'd8 - (write_next - from_gray(read_gray_mc));
    end
  end

  // ENTRIES

  logic [392:0] entry [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         gclk;
    logic [392:0] data;

    dlc_clock_gate u_gate (
      .clk     (clk_mc),
      .en      (write && write_bin[2:0] == e),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= {wr_write, wr_addr, wr_burst};
    end

    assign entry[e] = data;
  end

  // READ SIDE

  logic [3:0] write_gray_p;
  logic [3:0] write_bin_p;
  logic [3:0] count;

  dlc_sync #(.WIDTH(4)) u_write_sync (
    .clk (pclk),
    .d   (write_gray),
    .q   (write_gray_p)
  );

  dlc_sync u_flush_sync (
    .clk (pclk),
    .d   (flush),
    .q   (rd_flush)
  );

  assign write_bin_p = from_gray(write_gray_p);
  assign count       = write_bin_p - read_bin;
  assign rd_valid    = count != 4'd0;
  assign rd_two      = count[3:1] != 3'd0;

  assign {rd_write, rd_addr, rd_burst} = entry[read_bin[2:0]];

  // A flush drops every entry by moving the read pointer onto the write pointer.
  always_ff @(posedge pclk) begin
    if (rd_reset) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else if (rd_flush) begin
      read_bin  <= write_bin_p;
      read_gray <= write_gray_p;
    end else if (rd_pop) begin
      read_bin  <= read_bin + 4'd1;
      read_gray <= to_gray(read_bin + 4'd1);
    end
  end

  // FLUSH DONE

  // Four phases: flush must stay low until flush_done has fallen, or a done
  // left over from the last flush would end the next one early.
  logic done_p;
  logic done_mc;

  always_ff @(posedge pclk) begin
    if (rd_reset) begin
      done_p <= 1'b0;
    end else begin
      done_p <= rd_flush && !rd_valid && rd_idle;
    end
  end

  dlc_sync u_done_sync (
    .clk (clk_mc),
    .d   (done_p),
    .q   (done_mc)
  );

  assign flush_done = done_mc && write_gray == read_gray_mc;

endmodule
