// A core reset that cuts a SLOT_CFG access must leave no part of it behind: a SLOT_CFG read
// that the core performs in the first frame after the sweep must return the reset values of
// the register map (delay 1, enable 1), whatever the cut access had read.
//
// Times are rising clk edges after edge b of the last core reset (interface specification,
// sections "Core reset" and "Access schedule"): the core is ready from edge b + 257, and frame
// phase 10 falls in the cycles after edges b + 267 + 16n. A transfer's request edge is the first
// rising pclk edge after a given clk edge, and c is the first rising clk edge after it.
//
// For J = 0 to 31 the bench sets slot A to delay 37 and enable 0, starts a SLOT_CFG read of
// slot A with its request edge after edge b + 441, so that c lies between b + 442 and b + 451
// and the core reads the state word in the phase-10 cycle after edge b + 459, and pulls rst_n
// low at edges a to a + 2 with a = b + 444 + J. The core's registers take their reset values
// at a + 2, so the reset falls on each cycle from before the read to after its answer.
//
// After each reset, and after the power-up reset, a SLOT_CFG read of slot B has its request
// edge after edge b + 254, so that c lies between b + 255 and b + 264. The register file takes
// it at c + 2 (c + 3 only where the synchronizer's first sample is undecided, which simulation
// does not give), at or after the ready edge b + 257 and at or before b + 266, so the core
// performs it before the phase-10 cycle of the first frame. The read must be answered OKAY
// with 0x101.
//
// The bench sees only the ports. That the read of slot B falls in the first frame follows from
// the timing above and is not checked here: the case in tests/slot_reset_case.sh shows that a
// fault there is seen.
//
// Plusargs: +clk_period_ns=P (default 1.25). pclk runs at 10 ns.
module slot_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOT_A = 3;
  localparam int SLOT_B = 9;
  localparam logic [11:0] ADDR_SLOT_A = 12'h400 + 12'(4 * SLOT_A);
  localparam logic [11:0] ADDR_SLOT_B = 12'h400 + 12'(4 * SLOT_B);
  localparam logic [31:0] CFG_A = 32'h0000_0025;
  localparam logic [31:0] CFG_RESET = 32'h0000_0101;
  localparam int TRIALS = 32;
  // request edges and reset edges, in rising clk edges after edge b of the last core reset
  localparam int FIRST_REQUEST_AFTER = 254;
  localparam int WRITE_REQUEST_AFTER = 300;
  localparam int CUT_REQUEST_AFTER = 249 + 16 * 12;
  localparam int FIRST_RESET = CUT_REQUEST_AFTER + 3;
  // latest end of a transfer before the next request edge, in clk cycles
  localparam int LEAD = 30;
  localparam real PCLK_PERIOD = 10.0;
  localparam int APB_TIMEOUT = 2000;

  real         clk_half = 0.625;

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
  logic [33:0] east_smp;
  logic [33:0] east_res;
  logic [15:0] scan_out;

  int          failures = 0;
  longint      cycle = 0;
  realtime     edge_time [longint];
  longint      b_edge;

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
    .west_smp (34'd0),
    .west_res (34'd0),
    .east_smp (east_smp),
    .east_res (east_res),
    .scan_en  (1'b0),
    .scan_in  (16'd0),
    .scan_out (scan_out)
  );

  initial begin
    real period;
    if ($value$plusargs("clk_period_ns=%f", period)) begin
      clk_half = period / 2.0;
    end
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  initial begin
    #3.31;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // rising clk edges, numbered from 1, with the time of the last few
  always @(posedge clk) begin
    cycle++;
    edge_time[cycle] = $realtime;
    if (edge_time.exists(cycle - 4)) begin
      edge_time.delete(cycle - 4);
    end
  end

  // One APB transfer whose access phase starts at the first rising pclk edge after rising clk
  // edge number after_edge (the request edge of the interface specification). Returns after
  // the edge with pready high, or after APB_TIMEOUT pclk cycles without it.
  task automatic apb(input longint after_edge, input logic write, input logic [11:0] address,
                     input logic [31:0] data, output logic [31:0] read_data, output logic error,
                     output logic answered);
    int waited = 0;
    forever begin
      @(negedge pclk);
      if ($realtime + 1.5 * PCLK_PERIOD
          > edge_time[cycle] + real'(after_edge - cycle) * (edge_time[cycle] - edge_time[cycle - 1])) begin
        break;
      end
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT);
    answered = pready === 1'b1;
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // returns at the falling clk edge after rising edge number
  task automatic wait_edge(input longint number);
    do @(negedge clk); while (cycle < number);
  endtask

  // core reset: rst_n sampled low at rising clk edges a to a + 2; b_edge is a + 3, the first
  // edge that samples it high again
  task automatic core_reset(input longint a);
    wait_edge(a - 1);
    rst_n = 1'b0;
    wait_edge(a + 2);
    rst_n = 1'b1;
    b_edge = a + 3;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    logic        answered;
    longint      b;
    string       name;
    int          cut_answered = 0;
    int          cut_refused = 0;

    repeat (20) @(negedge clk);
    presetn = 1'b1;
    core_reset(cycle + 1);

    for (int j = 0; j <= TRIALS; j++) begin
      b = b_edge;

      // the read of slot B in the first frame after the last reset
      if (j == 0) begin
        $sformat(name, "after the power-up reset");
      end else begin
        $sformat(name, "after the reset at J = %0d", j - 1);
      end
      apb(b + FIRST_REQUEST_AFTER, 1'b0, ADDR_SLOT_B, 32'd0, data, error, answered);
      if (!answered) begin
        $display("FAIL slot-reset: %s: the first-frame read of SLOT_CFG[%0d] was not answered", name, SLOT_B);
        failures++;
      end else if (error !== 1'b0 || data !== CFG_RESET) begin
        $display("FAIL slot-reset: %s: the first-frame read of SLOT_CFG[%0d] gave 0x%08h with pslverr %b, 0x%08h OKAY expected",
                 name, SLOT_B, data, error, CFG_RESET);
        failures++;
      end else begin
        $display("%s: first-frame read of SLOT_CFG[%0d] 0x%08h OKAY", name, SLOT_B, data);
      end
      if (j == TRIALS) begin
        break;
      end

      apb(b + WRITE_REQUEST_AFTER, 1'b1, ADDR_SLOT_A, CFG_A, data, error, answered);
      if (!answered || error !== 1'b0) begin
        $display("FAIL slot-reset: J = %0d: the write of SLOT_CFG[%0d] was %s", j, SLOT_A,
                 answered ? "refused" : "not answered");
        failures++;
      end
      if (cycle >= b + CUT_REQUEST_AFTER - LEAD) begin
        $display("FAIL slot-reset: J = %0d: the write of SLOT_CFG[%0d] ended at edge b + %0d, too late for the cut read's request",
                 j, SLOT_A, cycle - b);
        failures++;
      end

      // the read of slot A, cut by the core reset
      fork
        apb(b + CUT_REQUEST_AFTER, 1'b0, ADDR_SLOT_A, 32'd0, data, error, answered);
        core_reset(b + FIRST_RESET + j);
      join
      if (!answered) begin
        $display("FAIL slot-reset: J = %0d: the cut read of SLOT_CFG[%0d] was not answered", j, SLOT_A);
        failures++;
      end else if (error === 1'b0 && data === CFG_A) begin
        cut_answered++;
      end else if (error === 1'b1 && data === 32'd0) begin
        cut_refused++;
      end else begin
        $display("FAIL slot-reset: J = %0d: the cut read of SLOT_CFG[%0d] gave 0x%08h with pslverr %b",
                 j, SLOT_A, data, error);
        failures++;
      end
      if (cycle >= b_edge + FIRST_REQUEST_AFTER - LEAD) begin
        $display("FAIL slot-reset: J = %0d: the cut read ended at edge b + %0d, too late for the first-frame read",
                 j, cycle - b_edge);
        failures++;
      end
    end

    $display("%0d cut reads answered before the reset, %0d refused after it", cut_answered, cut_refused);
    if (failures == 0) begin
      $display("PASS slot-reset: %0d resets, each followed by a first-frame SLOT_CFG read that returned the reset values",
               TRIALS + 1);
    end
    $finish;
  end

endmodule
