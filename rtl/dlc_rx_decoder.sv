// Read burst decoder: flags, inversion removal, code words and CRC check.
module dlc_rx_decoder
  import dlc_code_pkg::*;
(
  input  logic         clk_mc,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [359:0] in_burst,
  input  logic         in_status_valid,
  input  logic         in_status_err,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_ok,
  output logic         out_status_valid,
  output logic         out_status_err
);

  // CRC-8 written as one parity per bit, so that each becomes a balanced tree
  function automatic logic [7:0] crc8_serial(input logic [127:0] data);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 127; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ data[i]}} & 8'h1D);
    end
    return crc;
  endfunction

  function automatic logic [7:0][127:0] crc8_masks();
    logic [7:0][127:0] masks;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 128; i++) begin
        masks[j][i] = crc8_serial(128'd1 << i)[j] ^ crc8_serial(128'd0)[j];
      end
    end
    return masks;
  endfunction

  // Folded at elaboration, so neither synthesis nor simulation repeats it
  localparam logic [7:0][127:0] CRC_MASKS = crc8_masks();

  localparam logic [7:0] CRC_OF_ZERO = crc8_serial(128'd0);

  function automatic logic [7:0] crc8(input logic [127:0] data);
    for (int j = 0; j < 8; j++) begin
      crc8[j] = CRC_OF_ZERO[j] ^ ^(data & CRC_MASKS[j]);
    end
  endfunction

  // STAGE 1: LEVELS, FLAGS AND CODE WORDS

  // Each DQ word is decoded both plain and mirrored, and the pin's flag
  // picks one afterwards, so the flag decode and the word decode run side
  // by side instead of in series.
  logic [19:0]  levels [18];
  logic [255:0] data;
  logic [7:0]   crc_received [2];
  logic [17:0]  legal;      // every word of the pin in the code
  logic [15:0]  differ;     // flag and copy differ

  always_comb begin
    for (int p = 0; p < 18; p++) begin
      for (int u = 0; u < 10; u++) begin
        logic [1:0] code;
        code = in_burst[20*p + 2*u +: 2];
        levels[p][18 - 2*u +: 2] = {code[1], code[1] ^ code[0]};
      end
    end

    for (int g = 0; g < 2; g++) begin
      logic [19:0] dbi;
      logic [15:0] info;
      logic [7:0]  flag;
      dbi  = levels[9*g + 8];
      info = {decode3_value(dbi[3:0])[1:0], decode7_value(dbi[11:4]), decode7_value(dbi[19:12])};
      flag = info[7:0];

      legal[9*g + 8]   = decode7_legal(dbi[19:12]) && decode7_legal(dbi[11:4]) && decode3_legal(dbi[3:0]);
      differ[8*g +: 8] = flag ^ info[15:8];

      for (int j = 0; j < 8; j++) begin
        logic [19:0] pin;
        logic [6:0]  first;
        logic [6:0]  second;
        logic [2:0]  tail;
        pin    = levels[9*g + j];
        first  = flag[j] ? decode7_value(~pin[19:12]) : decode7_value(pin[19:12]);
        second = flag[j] ? decode7_value(~pin[11:4]) : decode7_value(pin[11:4]);
        tail   = decode3_value(pin[3:0] ^ {4{flag[j]}});
        legal[9*g + j] = decode7_legal(pin[19:12]) && decode7_legal(pin[11:4]) && decode3_legal(pin[3:0]);
        data[128*g + 16*j +: 16] = {tail[1:0], second, first};
        crc_received[g][j]       = tail[2];
      end
    end
  end

  logic         s1_valid;
  logic [255:0] s1_data;
  logic [7:0]   s1_crc [2];
  logic [17:0]  s1_legal;
  logic [15:0]  s1_differ;
  logic         s1_status_valid;
  logic         s1_status_err;

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      s1_valid        <= 1'b0;
      s1_status_valid <= 1'b0;
    end else begin
      s1_valid        <= in_valid;
      s1_status_valid <= in_status_valid;
    end
    s1_data       <= data;
    s1_crc        <= crc_received;
    s1_legal      <= legal;
    s1_differ     <= differ;
    s1_status_err <= in_status_err;
  end

  // STAGE 2: CRC CHECK

  // The per-pin checks are gathered here rather than in stage 1, whose flag
  // path spans the whole byte group.
  logic ok;

  always_comb begin
    ok = &s1_legal && s1_differ == 16'd0;
    for (int g = 0; g < 2; g++) begin
      ok = ok && crc8(s1_data[128*g +: 128]) == s1_crc[g];
    end
  end

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      out_valid        <= 1'b0;
      out_status_valid <= 1'b0;
    end else begin
      out_valid        <= s1_valid;
      out_status_valid <= s1_status_valid;
    end
    out_data       <= s1_data;
    out_ok         <= ok;
    out_status_err <= s1_status_err;
  end

endmodule
