// One 256x128 SRAM macro with its clock gated on the chip enable.
module dlc_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gclk;

  // The macro clock only toggles in cycles with an access, which keeps the
  // macro inside its power budget. Read data hold between accesses.
  dlc_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_ram (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
