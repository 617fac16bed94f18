module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 5.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] sampled;
  logic [33:0] east_smp;
  logic [33:0] east_res;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  int          cycles;
  int          seed;

  vechta_eq dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .pclk     (pclk),
    .presetn  (1'b0),
    .psel     (1'b0),
    .penable  (1'b0),
    .pwrite   (1'b0),
    .paddr    (12'd0),
    .pwdata   (32'd0),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .irq      (irq),
    .west_smp (34'd0),
    .west_res (34'd0),
    .east_smp (east_smp),
    .east_res (east_res),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run at the shift period. +pclk_lag_ns=D delays pclk by D against clk (clk
  // when D is negative), so that a chain that crosses clocks without a lockup latch shifts
  // one stage short, as a real skew would make it.
  real pclk_lag_ns;

  initial begin
    if (!$value$plusargs("pclk_lag_ns=%f", pclk_lag_ns)) begin
      pclk_lag_ns = 0.0;
    end
    if (pclk_lag_ns < 0.0) begin
      #(-pclk_lag_ns);
    end
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    if (pclk_lag_ns > 0.0) begin
      #(pclk_lag_ns);
    end
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  // Each line gives the value put on scan_in before a rising edge and scan_out as it stood
  // before that value was applied, so a chain of n flops shows scan_in of line t on scan_out
  // of line t + n.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #(2.0 * HALF_PERIOD / 5.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sampled = scan_out;
      scan_in = 16'($urandom());
      $display("SHIFT %0d %b %b", cycle, scan_in, sampled);
      #(2.0 * HALF_PERIOD);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
