// Read deframer: captured PHY words back into bursts, statuses kept in line order.
module dlc_rx_deframer (
  input  logic         clk_mc,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [287:0] in_word,
  input  logic         in_word_valid,
  input  logic         in_first,
  input  logic         in_ack_valid,
  input  logic         in_ack_err,
  output logic         out_valid,
  output logic [359:0] out_burst,
  output logic         out_status_valid,
  output logic         out_status_err
);

  logic         in_run;
  logic [2:0]   phase;     // word of the run, modulo five
  logic [287:0] partial;   // UIs of the burst begun, per pin, UI 0 in the low bits

  // A word of a run whose first word was not taken is dropped, which covers
  // a capture that restarts in the middle of a run after a reset.
  logic       live;
  logic [2:0] position;

  assign live     = in_valid && in_word_valid && (in_first || in_run);
  assign position = in_first ? 3'd0 : phase;

  // BURSTS

  logic [359:0] burst;
  logic [287:0] begun;

  always_comb begin
    for (int p = 0; p < 18; p++) begin
      logic [15:0] rest;
      logic [15:0] pins;
      rest = partial[16*p +: 16];
      pins = in_word[16*p +: 16];
      case (position)
        3'd0: begin
          burst[20*p +: 20]  = {4'd0, pins};
          begun[16*p +: 16]  = pins;
        end
        3'd1: begin
          burst[20*p +: 20]  = {pins[3:0], rest};
          begun[16*p +: 16]  = {4'd0, pins[15:4]};
        end
        3'd2: begin
          burst[20*p +: 20]  = {pins[7:0], rest[11:0]};
          begun[16*p +: 16]  = {8'd0, pins[15:8]};
        end
        3'd3: begin
          burst[20*p +: 20]  = {pins[11:0], rest[7:0]};
          begun[16*p +: 16]  = {12'd0, pins[15:12]};
        end
        default: begin
          burst[20*p +: 20]  = {pins, rest[3:0]};
          begun[16*p +: 16]  = {12'd0, pins[15:12]};
        end
      endcase
    end
  end

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      in_run           <= 1'b0;
      phase            <= 3'd0;
      out_valid        <= 1'b0;
      out_status_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        in_run <= live;
      end
      if (live) begin
        phase <= position == 3'd4 ? 3'd0 : position + 3'd1;
      end
      out_valid        <= live && position != 3'd0;
      out_status_valid <= in_valid && in_ack_valid;
    end
    if (live) begin
      partial <= begun;
    end
    out_burst      <= burst;
    out_status_err <= in_ack_err;
  end

endmodule
