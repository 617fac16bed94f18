// A SLOT_CFG restart written during a slot's first frame after the sweep, with no restart
// pending, must be carried out by the slot's next frame. With STEP = 0 every frame adapts strongly, so
// equal samples give equal results only from equal states: the second result must equal the
// first (both start from the initial state) and the third must not (it follows an adapted
// frame).
module restart_first_frame_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOT = 5;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STEP = 12'h004;
  localparam logic [11:0] ADDR_SLOT_CFG = 12'h400 + 12'(4 * SLOT);
  localparam int RESULT_WAIT = 120;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [33:0] west_smp = '0;
  logic [33:0] west_res = '0;
  logic [33:0] east_smp;
  logic [33:0] east_res;
  logic [15:0] scan_out;

  logic [23:0] results [$];
  int          failures = 0;

  vechta_eq dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (pclk),
    .presetn  (presetn),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .irq      (irq),
    .west_smp (west_smp),
    .west_res (west_res),
    .east_smp (east_smp),
    .east_res (east_res),
    .scan_en  (1'b0),
    .scan_in  (16'd0),
    .scan_out (scan_out)
  );

  always #0.625 clk = ~clk;

  initial begin
    #3.31;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // results of this instance's slot
  always @(posedge clk) begin
    if (east_res[33] === 1'b1 && east_res[30:24] == 7'(SLOT)) begin
      results.push_back(east_res[23:0]);
      $display("result %0d: yI %0d yQ %0d", results.size(), $signed(east_res[11:0]),
               $signed(east_res[23:12]));
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    if (pslverr !== 1'b0) begin
      $display("FAIL restart-first-frame: write of 0x%03h refused", address);
      failures++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic send_sample(input int in_phase, input int quadrature);
    @(negedge clk);
    west_smp = {1'b1, 2'd0, 7'(SLOT), 12'(quadrature), 12'(in_phase)};
    @(negedge clk);
    west_smp = '0;
  endtask

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    // the sweep takes 256 cycles and requests wait 64 more
    repeat (400) @(negedge clk);
    apb_write(ADDR_STEP, 32'd0);
    apb_write(ADDR_CTRL, 32'd1);

    // first frame, with a restart requested while it runs
    send_sample(1000, 0);
    apb_write(ADDR_SLOT_CFG, 32'h0000_1101);
    repeat (RESULT_WAIT) @(negedge clk);

    send_sample(1000, 0);
    repeat (RESULT_WAIT) @(negedge clk);
    send_sample(1000, 0);
    repeat (RESULT_WAIT) @(negedge clk);

    if (results.size() != 3) begin
      $display("FAIL restart-first-frame: %0d results of slot %0d, 3 expected", results.size(), SLOT);
      failures++;
    end else begin
      if (results[1] !== results[0]) begin
        $display("FAIL restart-first-frame: the second result differs from the first, so the restart written during the first frame was lost");
        failures++;
      end
      if (results[2] === results[0]) begin
        $display("FAIL restart-first-frame: the third result equals the first, so the frames do not adapt and the check sees nothing");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS restart-first-frame: the restart written during the first frame is carried out by the next");
    end
    $finish;
  end

endmodule
