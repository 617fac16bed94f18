module eq_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro's own clock gate opens exactly in the cycles of an access. It takes the
  // free-running clock: every access comes while the datapath gate is open (specification,
  // section "Clock gates"), so the macro sees the same edges with ce high as behind that gate.
  logic macro_clk;

  eq_clock_gate u_cg_macro (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
