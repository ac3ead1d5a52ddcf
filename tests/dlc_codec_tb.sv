// Unit bench of the coder and decoder: code tables, line rules and error detection.
module dlc_codec_tb;
  import dlc_code_pkg::*;

  // CLOCK AND RESET

  logic clk_mc = 1'b0;
  logic rst = 1'b1;

  always #333 clk_mc = ~clk_mc;

  int errors = 0;

  task automatic fail(input string message);
    $display("%t %s", $time, message);
    errors++;
  endtask

  // REFERENCE TABLES

  // Built here from the definition of the code, not from the package.
  logic [7:0] word7 [128];
  int         value7 [256];   // -1 where the word is not in the code

  function automatic bit maximum_step(input logic [1:0] from, input logic [1:0] to);
    return (from == 2'd0 && to == 2'd3) || (from == 2'd3 && to == 2'd0);
  endfunction

  function automatic bit no_maximum_step(input logic [7:0] word);
    for (int k = 0; k < 3; k++) begin
      if (maximum_step(word[7 - 2*k -: 2], word[5 - 2*k -: 2])) return 0;
    end
    return 1;
  endfunction

  function automatic logic [3:0] word3(input logic [2:0] value);
    return {value[2] ? 2'd2 : 2'd1, value[1:0]};
  endfunction

  task automatic build_tables();
    int count;
    int outer;
    count = 0;
    outer = 0;
    for (int w = 0; w < 256; w++) begin
      value7[w] = -1;
    end
    for (int w = 0; w < 256; w++) begin
      if (no_maximum_step(8'(w)) && (w / 64 == 1 || w / 64 == 2)) begin
        word7[count] = 8'(w);
        value7[w] = count;
        count++;
      end
    end
    for (int w = 0; w < 64; w++) begin
      if (no_maximum_step(8'(w))) begin
        outer++;
        if (count < 128) begin
          word7[count] = 8'(w);
          value7[w] = count;
          value7[255 - w] = count;
          count++;
        end
      end
    end
    if (count != 128 || outer != 39) fail("code does not have 100 inner and 39 outer words");
  endtask

  task automatic check_package();
    for (int v = 0; v < 128; v++) begin
      if (encode7(7'(v)) != word7[v]) fail($sformatf("encode7 of %0d", v));
    end
    for (int w = 0; w < 256; w++) begin
      if (decode7_legal(8'(w)) != (value7[w] >= 0)) fail($sformatf("decode7_legal of %0d", w));
      if (value7[w] >= 0 && decode7_value(8'(w)) != 7'(value7[w])) fail($sformatf("decode7_value of %0d", w));
    end
    for (int v = 0; v < 8; v++) begin
      if (encode3(3'(v)) != word3(3'(v))) fail($sformatf("encode3 of %0d", v));
    end
    for (int w = 0; w < 16; w++) begin
      bit legal;
      legal = w / 4 == 1 || w / 4 == 2;
      if (decode3_legal(4'(w)) != legal) fail($sformatf("decode3_legal of %0d", w));
      if (legal && decode3_value(4'(w)) != {w[3], w[1:0]}) fail($sformatf("decode3_value of %0d", w));
    end
  endtask

  // REFERENCE CODER

  function automatic logic [7:0] crc8(input logic [127:0] data);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 127; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h1D : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_of(input logic [255:0] data);
    return {crc8(data[255:128]), crc8(data[127:0])};
  endfunction

  function automatic logic [1:0] gray(input logic [1:0] level);
    case (level)
      2'd0:    return 2'b00;
      2'd1:    return 2'b01;
      2'd2:    return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  function automatic logic [1:0] level(input logic [1:0] code);
    case (code)
      2'b00:   return 2'd0;
      2'b01:   return 2'd1;
      2'b11:   return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  typedef logic [1:0] symbols_t [10];

  function automatic symbols_t code_pin(input logic [16:0] info, input bit dq, input logic [1:0] previous,
                                        output bit flag);
    symbols_t s;
    int zeros;
    for (int u = 0; u < 4; u++) begin
      s[u]     = word7[info[6:0]][7 - 2*u -: 2];
      s[4 + u] = word7[info[13:7]][7 - 2*u -: 2];
    end
    s[8] = word3(info[16:14])[3:2];
    s[9] = word3(info[16:14])[1:0];
    zeros = 0;
    for (int u = 0; u < 10; u++) begin
      if (s[u] == 0) zeros++;
    end
    flag = dq && zeros > 5;
    for (int u = 0; u < 10; u++) begin
      if (flag) s[u] = 3 - s[u];
    end
    if (maximum_step(previous, s[0])) begin
      for (int u = 0; u < 4; u++) s[u] = 3 - s[u];
    end
    if (maximum_step(s[3], s[4])) begin
      for (int u = 4; u < 8; u++) s[u] = 3 - s[u];
    end
    return s;
  endfunction

  // Codes a burst with the given CRC bits and moves the previous symbols on.
  function automatic logic [359:0] code_burst(input logic [255:0] data, input logic [15:0] crc,
                                              ref logic [1:0] previous [18]);
    logic [359:0] burst;
    for (int g = 0; g < 2; g++) begin
      logic [7:0] flags;
      symbols_t   s;
      bit         flag;
      for (int j = 0; j < 9; j++) begin
        int p;
        p = 9*g + j;
        if (j < 8) begin
          s = code_pin({crc[8*g + j], data[128*g + 16*j +: 16]}, 1, previous[p], flag);
          flags[j] = flag;
        end else begin
          s = code_pin({1'b0, flags[7:6], flags[5:0], flags[7], flags[6:0]}, 0, previous[p], flag);
        end
        for (int u = 0; u < 10; u++) begin
          burst[20*p + 2*u +: 2] = gray(s[u]);
        end
        previous[p] = s[9];
      end
    end
    return burst;
  endfunction

  // GOLDEN VECTORS

  // Written by the reference model: coder cases run as one sequence from a
  // reset, decoder cases one by one.
  logic [651:0] coder_cases [256];     // previous levels, data, burst
  logic [619:0] decoder_cases [336];   // burst, data, 0, group 1 ok, group 0 ok, ok

  task automatic read_vectors();
    $readmemh("tests/cases/coder.hex", coder_cases);
    $readmemh("tests/cases/decoder.hex", decoder_cases);
    foreach (coder_cases[k]) begin
      if ($isunknown(coder_cases[k]) || coder_cases[k][359:0] == '0) fail($sformatf("coder case %0d not read", k));
    end
    foreach (decoder_cases[k]) begin
      if ($isunknown(decoder_cases[k]) || decoder_cases[k][619:260] == '0) fail($sformatf("decoder case %0d not read", k));
    end
  endtask

  // DEVICES

  logic         flush = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_write = 1'b0;
  logic [31:0]  in_addr = '0;
  logic [255:0] in_wdata = '0;
  logic [3:0]   fifo_free;
  logic         coded_valid;
  logic         coded_write;
  logic [31:0]  coded_addr;
  logic [359:0] coded_burst;

  dlc_tx_coder u_coder (
    .clk_mc    (clk_mc),
    .rst       (rst),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_write  (in_write),
    .in_addr   (in_addr),
    .in_wdata  (in_wdata),
    .fifo_free (fifo_free),
    .out_valid (coded_valid),
    .out_write (coded_write),
    .out_addr  (coded_addr),
    .out_burst (coded_burst)
  );

  logic         line_valid = 1'b0;
  logic [359:0] line_burst = '0;
  logic         status_valid = 1'b0;
  logic         status_err = 1'b0;
  logic         decoded_valid;
  logic [255:0] decoded_data;
  logic         decoded_ok;
  logic         decoded_status_valid;
  logic         decoded_status_err;

  dlc_rx_decoder u_decoder (
    .clk_mc           (clk_mc),
    .rst              (rst),
    .in_valid         (line_valid),
    .in_burst         (line_burst),
    .in_status_valid  (status_valid),
    .in_status_err    (status_err),
    .out_valid        (decoded_valid),
    .out_data         (decoded_data),
    .out_ok           (decoded_ok),
    .out_status_valid (decoded_status_valid),
    .out_status_err   (decoded_status_err)
  );

  // A FIFO model behind the coder, drained at random
  int fifo_count = 0;

  assign fifo_free = rst ? 4'd0 : 4'(8 - fifo_count);

  // CODER STIMULUS

  bit driving = 0;
  bit golden = 0;
  int accepted = 0;
  int golden_sent = 0;

  function automatic logic [255:0] random_data();
    logic [6:0] many_zeros [4];
    logic [255:0] data;
    many_zeros = '{7'd100, 7'd0, 7'd101, 7'd103};
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = $urandom;
    end
    // Words with many level-0 symbols make inversion and mirroring frequent.
    for (int d = 0; d < 16; d++) begin
      if ($urandom_range(0, 2) == 0) begin
        data[16*d +: 16] = {2'd0, many_zeros[$urandom_range(0, 3)], many_zeros[$urandom_range(0, 3)]};
      end
    end
    return data;
  endfunction

  // CODER CHECK

  typedef struct {
    logic         write;
    logic [31:0]  addr;
    logic [255:0] data;
  } request_t;

  typedef struct {
    logic [359:0] burst;
    bit           ok;
    logic [255:0] data;
  } job_t;

  request_t   requests [$];
  logic [359:0] golden_bursts [$];
  job_t       jobs [$];
  logic [1:0] model_previous [18];
  logic [1:0] line_previous [18];
  bit         taking = 0;
  int         coded_writes = 0;
  int         flagged = 0;

  // Every process of the bench runs on the falling edge, where the device's
  // outputs are settled, and writes the device's inputs at once. The ready
  // is read a picosecond later, after the new inputs have reached it.
  always @(negedge clk_mc) begin
    if (!rst && coded_valid) begin
      request_t request;
      if (fifo_count == 8) fail("FIFO overrun");
      fifo_count++;
      if (requests.size() == 0) begin
        fail("coder output with no request");
      end else begin
        request = requests.pop_front();
        if (coded_write != request.write || coded_addr != request.addr) fail("command differs");
        if (golden_bursts.size() > 0 && coded_burst != golden_bursts.pop_front()) begin
          fail("burst differs from the golden vector");
        end
        if (request.write) begin
          if (coded_burst != code_burst(request.data, crc_of(request.data), model_previous)) begin
            fail("burst differs from the reference");
          end
          for (int p = 0; p < 18; p++) begin
            for (int u = 0; u < 10; u++) begin
              logic [1:0] now;
              now = level(coded_burst[20*p + 2*u +: 2]);
              if (maximum_step(line_previous[p], now)) fail($sformatf("maximum transition on pin %0d", p));
              line_previous[p] = now;
            end
          end
          for (int p = 8; p < 18; p += 9) begin
            logic [7:0] first_word;
            for (int u = 0; u < 4; u++) first_word[7 - 2*u -: 2] = level(coded_burst[20*p + 2*u +: 2]);
            if (value7[first_word] > 0) flagged++;
          end
          jobs.push_back('{coded_burst, 1'b1, request.data});
          coded_writes++;
        end
      end
    end

    if (rst || flush) begin
      requests.delete();
      for (int p = 0; p < 18; p++) begin
        model_previous[p] = 2'd1;
        line_previous[p]  = 2'd1;
      end
    end

    if (fifo_count > 0 && $urandom_range(0, 2) == 0) fifo_count--;

    // new offer once the last one was taken
    flush = 1'b0;
    if (golden) begin
      if (!in_valid || taking) begin
        in_valid = golden_sent < 256;
        in_write = 1'b1;
        in_addr  = golden_sent;
        if (in_valid) in_wdata = coder_cases[golden_sent][615:360];
      end
    end else if (!driving) begin
      in_valid = 1'b0;
    end else if ($urandom_range(0, 199) == 0) begin
      flush    = 1'b1;
      in_valid = 1'b0;
    end else if (!in_valid || taking) begin
      in_valid = $urandom_range(0, 3) != 0;
      in_write = $urandom_range(0, 4) != 0;
      in_addr  = $urandom;
      in_wdata = random_data();
    end

    // the offer, once settled, is taken at the next rising edge
    #1;
    taking = in_valid && in_ready;
    if (taking && golden) begin
      golden_bursts.push_back(coder_cases[golden_sent][359:0]);
      golden_sent++;
    end
    if (taking) begin
      requests.push_back('{in_write, in_addr, in_wdata});
      accepted++;
    end
  end

  // DECODER CHECK

  typedef struct {
    bit           valid;
    bit           ok;
    logic [255:0] data;
    bit           status_valid;
    bit           status_err;
  } expect_t;

  expect_t pipeline [$];
  bit      statuses = 1;
  int      checked = 0;
  int      caught = 0;
  int      to_catch = 0;

  always @(negedge clk_mc) begin
    if (!rst && (decoded_valid || decoded_status_valid)) begin
      expect_t e;
      if (pipeline.size() == 0) begin
        fail("decoder output with nothing expected");
      end else begin
        e = pipeline.pop_front();
        if (decoded_valid != e.valid || decoded_status_valid != e.status_valid) fail("decoder output out of order");
        if (e.status_valid && decoded_status_err != e.status_err) fail("status error flag lost");
        if (e.valid) begin
          checked++;
          if (decoded_ok != e.ok) fail($sformatf("decoder gives ok %0b, expected %0b", decoded_ok, e.ok));
          if (!e.ok) caught++;
          if (e.ok && decoded_data != e.data) fail("decoded data differ");
        end
      end
    end
  end

  always @(negedge clk_mc) begin
    bit      status;
    expect_t e;
    status = statuses && $urandom_range(0, 3) == 0;
    e = '{0, 0, '0, status, 1'($urandom_range(0, 1))};
    line_valid = 1'b0;
    if (!rst && jobs.size() > 0) begin
      job_t job;
      job = jobs.pop_front();
      if (!job.ok) to_catch++;
      line_valid = 1'b1;
      line_burst = job.burst;
      e.valid = 1;
      e.ok    = job.ok;
      e.data  = job.data;
    end
    if (!rst && (e.valid || e.status_valid)) pipeline.push_back(e);
    status_valid = !rst && e.status_valid;
    status_err   = e.status_err;
  end

  task automatic drain();
    statuses = 0;
    while (jobs.size() > 0 || pipeline.size() > 0) @(negedge clk_mc);
    statuses = 1;
  endtask

  // ERROR INJECTION

  // Every single wrong symbol, on every pin and UI. Level 2 in place of 1 in
  // UI 8 of a DBI pin only sets the unused bit 16, which passes unchanged.
  task automatic symbol_errors(input logic [255:0] data);
    logic [1:0]   previous [18];
    logic [359:0] good;
    for (int p = 0; p < 18; p++) previous[p] = 2'($urandom_range(0, 3));
    good = code_burst(data, crc_of(data), previous);
    jobs.push_back('{good, 1'b1, data});
    for (int p = 0; p < 18; p++) begin
      for (int u = 0; u < 10; u++) begin
        for (int l = 0; l < 4; l++) begin
          logic [359:0] bad;
          if (level(good[20*p + 2*u +: 2]) == 2'(l)) continue;
          bad = good;
          bad[20*p + 2*u +: 2] = gray(2'(l));
          jobs.push_back('{bad, p % 9 == 8 && u == 8 && l == 2, data});
        end
      end
    end
  endtask

  // Every two-bit error among a group's 128 data and 8 CRC bits, coded into
  // legal words with consistent flags, so that only the CRC can catch it.
  task automatic crc_pairs(input logic [255:0] data);
    logic [1:0]  previous [18];
    logic [15:0] crc;
    crc = crc_of(data);
    for (int p = 0; p < 18; p++) previous[p] = 2'd1;
    for (int g = 0; g < 2; g++) begin
      for (int a = 0; a < 136; a++) begin
        for (int b = a + 1; b < 136; b++) begin
          logic [255:0] bad_data;
          logic [15:0]  bad_crc;
          bad_data = data;
          bad_crc  = crc;
          if (a < 128) bad_data[128*g + a] ^= 1'b1; else bad_crc[8*g + a - 128] ^= 1'b1;
          if (b < 128) bad_data[128*g + b] ^= 1'b1; else bad_crc[8*g + b - 128] ^= 1'b1;
          jobs.push_back('{code_burst(bad_data, bad_crc, previous), 1'b0, bad_data});
          if (jobs.size() > 64) @(negedge clk_mc);
        end
      end
    end
  endtask

  // SEQUENCE

  initial begin
    int seed;
    int bursts;
    bursts = 3000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("bursts=%d", bursts));
    build_tables();
    check_package();
    read_vectors();

    repeat (4) @(negedge clk_mc);
    rst = 1'b0;

    golden = 1;
    while (golden_sent < 256) @(negedge clk_mc);
    golden = 0;
    foreach (decoder_cases[k]) begin
      jobs.push_back('{decoder_cases[k][619:260], decoder_cases[k][0], decoder_cases[k][259:4]});
    end
    drain();
    if (golden_bursts.size() != 0) fail("golden coder cases left over");

    driving = 1;
    while (accepted < bursts) @(negedge clk_mc);
    driving = 0;
    repeat (8) @(negedge clk_mc);
    drain();

    for (int k = 0; k < 8; k++) symbol_errors(random_data());
    drain();
    crc_pairs(random_data());
    drain();

    $display("requests %0d, coded writes %0d, DBI pins with a flag set %0d, decoder checks %0d, errors caught %0d",
             accepted, coded_writes, flagged, checked, caught);
    if (coded_writes < bursts / 2 || flagged == 0 || caught != to_catch ||
        to_catch < 8 * 538 + 2 * 136 * 135 / 2) begin
      fail("too little was checked");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
