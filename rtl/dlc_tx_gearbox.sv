// Transmit gearbox: coded bursts packed into runs of PHY words, with the commands.
module dlc_tx_gearbox (
  input  logic         pclk,
  input  logic         rst,
  input  logic         flush,
  input  logic         head_valid,
  input  logic         head_two,
  input  logic         head_write,
  input  logic [31:0]  head_addr,
  input  logic [359:0] head_burst,
  output logic         pop,
  output logic         idle,
  output logic [287:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_first,
  output logic         phy_tx_cmd_valid,
  output logic         phy_tx_cmd_write,
  output logic [31:0]  phy_tx_cmd_addr
);

  localparam logic [15:0] IDLE_WORD = {8{2'b01}};   // level 1 in every UI

  logic         in_run;
  logic [2:0]   left;        // UI pairs of the current burst still to send
  logic [2:0]   waited;      // cycles a lone write has waited at the head
  logic [287:0] leftover;    // those UIs, per pin, UI 0 in the low bits

  // START AND COMMANDS

  // Inside a run every word but the fifth of each five starts a burst, and
  // the fifth only finishes one. A run ends at the first word that needs a
  // burst while the head holds none or holds a read.
  logic stopped;
  logic need;
  logic start;
  logic read;

  assign stopped = rst || flush;
  assign need    = in_run ? left != 3'd4 : head_two || waited == 3'd4;
  assign start   = !stopped && need && head_valid && head_write;
  assign read    = !stopped && !start && head_valid && !head_write;
  assign pop     = start || read;
  assign idle    = !in_run;

  // WORD

  logic [287:0] word;
  logic [287:0] remainder;

  always_comb begin
    for (int p = 0; p < 18; p++) begin
      logic [19:0] burst;
      logic [15:0] rest;
      logic [15:0] fill;
      burst = head_burst[20*p +: 20];
      rest  = leftover[16*p +: 16];
      fill  = start ? burst[15:0] : IDLE_WORD;
      case (left)
        3'd0: begin
          word[16*p +: 16]      = fill;
          remainder[16*p +: 16] = {12'd0, burst[19:16]};
        end
        3'd1: begin
          word[16*p +: 16]      = {fill[11:0], rest[3:0]};
          remainder[16*p +: 16] = {8'd0, burst[19:12]};
        end
        3'd2: begin
          word[16*p +: 16]      = {fill[7:0], rest[7:0]};
          remainder[16*p +: 16] = {4'd0, burst[19:8]};
        end
        3'd3: begin
          word[16*p +: 16]      = {fill[3:0], rest[11:0]};
          remainder[16*p +: 16] = burst[19:4];
        end
        default: begin
          word[16*p +: 16]      = rest;
          remainder[16*p +: 16] = burst[19:4];
        end
      endcase
      if (stopped) begin
        word[16*p +: 16] = IDLE_WORD;
      end
    end
  end

  // STATE

  always_ff @(posedge pclk) begin
    if (stopped) begin
      in_run <= 1'b0;
      left   <= 3'd0;
    end else if (start) begin
      in_run <= 1'b1;
      left   <= left + 3'd1;
    end else if (in_run && left == 3'd4) begin
      left   <= 3'd0;
    end else begin
      in_run <= 1'b0;
      left   <= 3'd0;
    end

    if (stopped || in_run || !head_valid || !head_write || start) begin
      waited <= 3'd0;
    end else if (waited != 3'd4) begin
      waited <= waited + 3'd1;
    end

    leftover <= remainder;
  end

  // PHY OUTPUTS

  always_ff @(posedge pclk) begin
    if (rst) begin
      phy_tx_valid     <= 1'b0;
      phy_tx_first     <= 1'b0;
      phy_tx_cmd_valid <= 1'b0;
      phy_tx_cmd_write <= 1'b0;
      phy_tx_cmd_addr  <= 32'd0;
    end else begin
      phy_tx_valid     <= start || (in_run && left != 3'd0 && !flush);
      phy_tx_first     <= start && !in_run;
      phy_tx_cmd_valid <= pop;
      phy_tx_cmd_write <= start;
      if (pop) begin
        phy_tx_cmd_addr <= head_addr;
      end
    end
    phy_tx_data <= word;
  end

endmodule
