// Read capture register file, written at the PHY pins in rclk and read in clk_mc.
module dlc_rx_capture (
  input  logic         rclk,
  input  logic         rst_r,
  input  logic [287:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_first,
  input  logic         phy_rx_ack_valid,
  input  logic         phy_rx_ack_err,

  input  logic         clk_mc,
  input  logic         rst_mc,
  input  logic         stop,
  input  logic         discard,
  output logic         stopped,
  output logic         rx_reset,
  output logic         out_valid,
  output logic [287:0] out_word,
  output logic         out_word_valid,
  output logic         out_first,
  output logic         out_ack_valid,
  output logic         out_ack_err
);

  function automatic logic [2:0] gray_next(input logic [2:0] code);
    case (code)
      3'b000:  return 3'b001;
      3'b001:  return 3'b011;
      3'b011:  return 3'b010;
      3'b010:  return 3'b110;
      3'b110:  return 3'b111;
      3'b111:  return 3'b101;
      3'b101:  return 3'b100;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  // RESETS

  // Each side stays in reset until its own reset and the far side's copy of
  // it have both ended, so neither side leaves reset facing a stale pointer.
  logic mc_reset_r;      // rst_mc seen in rclk
  logic mc_reset_echo;   // mc_reset_r seen back in clk_mc
  logic r_reset_mc;      // rst_r seen in clk_mc
  logic r_reset_echo;    // r_reset_mc seen back in rclk
  logic reset_r;

  dlc_sync u_mc_reset_r (
    .clk (rclk),
    .d   (rst_mc),
    .q   (mc_reset_r)
  );

  dlc_sync u_mc_reset_echo (
    .clk (clk_mc),
    .d   (mc_reset_r),
    .q   (mc_reset_echo)
  );

  dlc_sync u_r_reset_mc (
    .clk (clk_mc),
    .d   (rst_r),
    .q   (r_reset_mc)
  );

  dlc_sync u_r_reset_echo (
    .clk (rclk),
    .d   (r_reset_mc),
    .q   (r_reset_echo)
  );

  assign reset_r  = rst_r || mc_reset_r || r_reset_echo;
  assign rx_reset = rst_mc || r_reset_mc || mc_reset_echo;

  // WRITE SIDE

  // The entry under the write pointer takes the pins in every cycle, so the
  // pins see a single mux. Only a cycle with a word or a status moves the
  // pointer on, which publishes that entry.
  logic         stop_r;
  logic [2:0]   write_gray;
  logic [291:0] entry [8];

  dlc_sync u_stop_sync (
    .clk (rclk),
    .d   (stop),
    .q   (stop_r)
  );

  // The stop as the write side applies it, returned to the core, which must
  // not discard before it holds nor reissue before it has lifted.
  dlc_sync u_stopped_sync (
    .clk (clk_mc),
    .d   (stop_r),
    .q   (stopped)
  );

  always_ff @(posedge rclk) begin
    if (reset_r) begin
      write_gray <= 3'd0;
    end else if ((phy_rx_valid || phy_rx_ack_valid) && !stop_r) begin
      write_gray <= gray_next(write_gray);
    end
  end

  always_ff @(posedge rclk) begin
    for (int e = 0; e < 8; e++) begin
      if (write_gray == to_gray(3'(e))) begin
        entry[e] <= {phy_rx_ack_err, phy_rx_ack_valid, phy_rx_first, phy_rx_valid, phy_rx_data};
      end
    end
  end

  // READ SIDE

  logic [2:0]   write_gray_mc;
  logic [2:0]   read_gray;
  logic         available;
  logic [291:0] head;

  dlc_sync #(.WIDTH(3)) u_write_sync (
    .clk (clk_mc),
    .d   (write_gray),
    .q   (write_gray_mc)
  );

  assign available = write_gray_mc != read_gray;

  assign head = entry[from_gray(read_gray)];

  always_ff @(posedge clk_mc) begin
    if (rx_reset) begin
      read_gray <= 3'd0;
      out_valid <= 1'b0;
    end else if (discard) begin
      read_gray <= write_gray_mc;
      out_valid <= 1'b0;
    end else begin
      if (available) begin
        read_gray <= gray_next(read_gray);
      end
      out_valid <= available;
    end

    if (available) begin
      {out_ack_err, out_ack_valid, out_first, out_word_valid, out_word} <= head;
    end
  end

endmodule
