// Four-state reset check of the top: from X, idle inputs, every clock running.
`timescale 1ns/1ps

module reset_tb;

`include "reset_ports.svh"

  // CLOCKS
  // clk_cfg toggles with every clk_mc rising edge. Each PHY clock runs at
  // 1 GHz with a phase of its own.

  initial begin
    clk_mc  = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #0.333 clk_mc = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.333 clk_mc = 1'b0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_phy_clock
    initial begin
      pclk[c] = 1'b0;
      #(0.137 * c + 0.05);
      forever #0.5 pclk[c] = ~pclk[c];
    end
    initial begin
      rclk[c] = 1'b0;
      #(0.113 * c + 0.29);
      forever #0.5 rclk[c] = ~rclk[c];
    end
  end

  // CHECKS

  int      faults [string];
  realtime first_fault [string];

  function automatic void check(input string name, input bit unknown, input bit enabled);
    if (!enabled || !unknown) return;
    if (!faults.exists(name)) begin
      faults[name] = 0;
      first_fault[name] = $realtime;
    end
    faults[name]++;
  endfunction

  // RESETS AND SAMPLES
  // Every reset is low from time 0 and is released after the shortest hold
  // of the interface (4 ns, 5.4 ns for rst_cfg_n), each at a time of its own.
  // Outputs are sampled at every falling edge of clk_mc from 16 clk_cfg
  // cycles after the last release, which covers the synchronizers and the
  // crossing resets of both FIFOs.

  localparam realtime SETTLE = 16 * 1.332;
  localparam int      WINDOW = 2000;   // clk_mc cycles

  realtime release_at [string];

  initial begin
    realtime last;
    int      samples;

    rst_n     = 1'b0;
    rst_cfg_n = 1'b0;
    prst_n    = '0;
    rrst_n    = '0;
    release_at["rst_n"]     = 4.0 + 0.071;
    release_at["rst_cfg_n"] = 5.4 + 0.023;
    for (int c = 0; c < 4; c++) begin
      release_at[$sformatf("prst_n[%0d]", c)] = 4.0 + 0.19 * c + 0.031;
      release_at[$sformatf("rrst_n[%0d]", c)] = 4.0 + 0.17 * c + 0.407;
    end

    fork
      #(release_at["rst_n"]) rst_n = 1'b1;
      #(release_at["rst_cfg_n"]) rst_cfg_n = 1'b1;
    join_none
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int n = c;
        #(release_at[$sformatf("prst_n[%0d]", n)]) prst_n[n] = 1'b1;
        #(release_at[$sformatf("rrst_n[%0d]", n)]) rrst_n[n] = 1'b1;
      join_none
    end

    last = 0.0;
    foreach (release_at[name]) begin
      $display("%s released at %0.3f ns", name, release_at[name]);
      if (release_at[name] > last) last = release_at[name];
    end
    #(last + SETTLE);
    $display("checks from %0.3f ns for %0d clk_mc cycles", $realtime, WINDOW);

    samples = 0;
    repeat (WINDOW) begin
      @(negedge clk_mc);
      samples++;
      check_outputs();
    end

    if (faults.size() == 0) begin
      $display("%0d samples, no control output X or Z", samples);
      $display("RESET PASS");
    end
    else begin
      $display("output, samples X or Z, first at (ns)");
      foreach (faults[name]) $display("%s %0d %0.3f", name, faults[name], first_fault[name]);
      $error("%0d outputs X or Z after reset", faults.size());
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
