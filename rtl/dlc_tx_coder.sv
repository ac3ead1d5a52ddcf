// Write burst coder: CRC, line code, inversion, boundary mirroring and Gray mapping.
module dlc_tx_coder
  import dlc_code_pkg::*;
(
  input  logic         clk_mc,
  input  logic         rst,
  input  logic         flush,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_write,
  input  logic [31:0]  in_addr,
  input  logic [255:0] in_wdata,
  input  logic [3:0]   fifo_free,
  output logic         out_valid,
  output logic         out_write,
  output logic [31:0]  out_addr,
  output logic [359:0] out_burst
);

  // Levels of one pin's burst, UI 0 in bits [19:18]
  typedef logic [19:0] pin_levels_t;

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

  function automatic logic outer(input logic [1:0] level);
    return level[1] == level[0];
  endfunction

  function automatic logic [1:0] gray(input logic [1:0] level);
    return {level[1], level[1] ^ level[0]};
  endfunction

  logic accept;

  logic        s1_valid;
  logic        s1_write;
  logic [31:0] s1_addr;
  pin_levels_t s1_levels [16];

  logic        s2_valid;
  logic        s2_write;
  logic [31:0] s2_addr;
  pin_levels_t s2_levels [16];
  logic [15:0] s2_flag;

  logic [1:0]  previous [18];

  // INPUT HANDSHAKE

  // A burst in every cycle, but only with a FIFO entry free for each burst
  // in the pipeline, because the FIFO gives no ready of its own.
  logic [1:0] in_flight;

  assign in_flight = {1'b0, s1_valid} + {1'b0, s2_valid} + {1'b0, out_valid};
  assign in_ready  = !rst && !flush && (fifo_free > {2'b00, in_flight});
  assign accept    = in_valid && in_ready;

  // STAGE 1: CRC AND CODE WORDS

  logic [7:0]  crc [2];
  pin_levels_t canonical [16];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      crc[g] = crc8(in_wdata[128*g +: 128]);
    end
    for (int d = 0; d < 16; d++) begin
      logic [15:0] data;
      data = in_wdata[16*d +: 16];
      canonical[d] = {encode7(data[6:0]), encode7(data[13:7]), encode3({crc[d/8][d%8], data[15:14]})};
    end
  end

  always_ff @(posedge clk_mc) begin
    if (rst || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
    s1_write  <= in_write;
    s1_addr   <= in_addr;
    s1_levels <= canonical;
  end

  // STAGE 2: INVERSION

  pin_levels_t inverted [16];
  logic [15:0] invert;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      logic [9:0] zero;
      logic [1:0] pair [5];
      logic [2:0] quad [2];
      for (int u = 0; u < 10; u++) begin
        zero[u] = s1_levels[d][2*u +: 2] == 2'd0;
      end
      for (int k = 0; k < 5; k++) begin
        pair[k] = {1'b0, zero[2*k]} + {1'b0, zero[2*k + 1]};
      end
      quad[0]     = {1'b0, pair[0]} + {1'b0, pair[1]};
      quad[1]     = {1'b0, pair[2]} + {1'b0, pair[3]};
      invert[d]   = {1'b0, quad[0]} + {1'b0, quad[1]} + {2'b00, pair[4]} > 4'd5;
      inverted[d] = s1_levels[d] ^ {20{invert[d]}};
    end
  end

  always_ff @(posedge clk_mc) begin
    if (rst || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_write  <= s1_write;
    s2_addr   <= s1_addr;
    s2_levels <= inverted;
    s2_flag   <= invert;
  end

  // STAGE 3: FLAGS, BOUNDARY MIRRORING, GRAY MAPPING

  pin_levels_t line [18];
  logic [359:0] burst;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [7:0]  flag;
      logic [16:0] info;
      flag = s2_flag[8*g +: 8];
      info = {1'b0, flag[7:6], flag[5:0], flag[7], flag[6:0]};
      line[9*g + 8] = {encode7(info[6:0]), encode7(info[13:7]), encode3(info[16:14])};
      for (int j = 0; j < 8; j++) begin
        line[9*g + j] = s2_levels[8*g + j];
      end
    end

    for (int p = 0; p < 18; p++) begin
      logic       mirror_first;
      logic       mirror_second;
      logic [1:0] last_first;
      mirror_first  = outer(line[p][19:18]) && previous[p] == ~line[p][19:18];
      last_first    = line[p][13:12] ^ {2{mirror_first}};
      mirror_second = outer(line[p][11:10]) && last_first == ~line[p][11:10];
      for (int u = 0; u < 4; u++) begin
        burst[20*p + 2*u +: 2]     = gray(line[p][18 - 2*u +: 2] ^ {2{mirror_first}});
        burst[20*p + 2*u + 8 +: 2] = gray(line[p][10 - 2*u +: 2] ^ {2{mirror_second}});
      end
      burst[20*p + 16 +: 2] = gray(line[p][3:2]);
      burst[20*p + 18 +: 2] = gray(line[p][1:0]);
    end
  end

  always_ff @(posedge clk_mc) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
    out_write <= s2_write;
    out_addr  <= s2_addr;
    out_burst <= burst;
  end

  // Each pin's next burst steps from the last symbol of this one, which the
  // boundary mirroring never changes.
  always_ff @(posedge clk_mc) begin
    for (int p = 0; p < 18; p++) begin
      if (rst || flush) begin
        previous[p] <= 2'd1;
      end else if (s2_valid && s2_write) begin
        previous[p] <= line[p][1:0];
      end
    end
  end

endmodule
