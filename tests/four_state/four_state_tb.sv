module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.625;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam int PASSTHROUGH = 3;
  localparam int READY_WAIT = 256 + 64;
  localparam int APB_TIMEOUT = 200;
  localparam int SAMPLES = 4;
  localparam int SAMPLE_SPACING = 16;
  localparam int RESULT_WAIT = 160;

  // register map and reset values
  localparam int REGISTERS = 15;
  localparam logic [11:0] ADDRESSES [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024,
    12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h048, 12'h400};
  localparam logic [31:0] RESET_VALUES [REGISTERS] = '{
    32'h0, 32'h8, 32'h400, 32'h0, 32'h0, 32'h0, 32'h200, 32'h400,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h101};
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_DROP_INPUT = 12'h040;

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

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int failures = 0;
  int cycle = 0;
  bit monitor_on = 1'b0;
  int results = 0;

  task automatic fail(input string what);
    failures++;
    $error("FAIL %s", what);
  endtask

  // control outputs, once both resets have acted and the pass-through has flushed
  always @(negedge clk) begin
    cycle++;
    if (monitor_on) begin
      if ($isunknown({pready, pslverr, irq})) begin
        fail($sformatf("cycle %0d: pready %b, pslverr %b, irq %b", cycle, pready, pslverr, irq));
      end
      if ($isunknown({east_smp[33], east_res[33]})) begin
        fail($sformatf("cycle %0d: east_smp[33] %b, east_res[33] %b", cycle, east_smp[33], east_res[33]));
      end
      if (east_res[33] === 1'b1) begin
        results++;
        if ($isunknown(east_res)) begin
          fail($sformatf("cycle %0d: result word %b", cycle, east_res));
        end
      end
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("cycle %0d: scan_out %b", cycle, scan_out));
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT);
    read_data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      fail($sformatf("%s of 0x%03h not completed after %0d pclk cycles (pready %b)",
                     write ? "write" : "read", address, waited, pready));
    end else if ($isunknown({error, write ? 32'd0 : read_data})) begin
      fail($sformatf("%s of 0x%03h completed with pslverr %b, prdata %h",
                     write ? "write" : "read", address, error, read_data));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  logic [31:0] data;
  logic error;
  int reset_clk_cycles;
  int reset_pclk_cycles;

  initial begin
    if (!$value$plusargs("reset_clk_cycles=%d", reset_clk_cycles)) begin
      reset_clk_cycles = 4;
    end
    if (!$value$plusargs("reset_pclk_cycles=%d", reset_pclk_cycles)) begin
      reset_pclk_cycles = 2;
    end

    // both resets low with both clocks running, from an unknown start
    fork
      begin
        repeat (reset_clk_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (reset_pclk_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (3) @(posedge pclk);
    wait_clk(PASSTHROUGH);
    monitor_on = 1'b1;

    // during the initialization sweep every access is refused
    apb_access(1'b0, ADDR_CTRL, 32'd0, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("read during the initialization sweep gave pslverr %b", error));
    end

    // reset values, before any write opens a clock gate
    wait_clk(READY_WAIT);
    for (int i = 0; i < REGISTERS; i++) begin
      apb_access(1'b0, ADDRESSES[i], 32'd0, data, error);
      if (error !== 1'b0 || data !== RESET_VALUES[i]) begin
        fail($sformatf("read of 0x%03h gave %h, pslverr %b; reset value %h",
                       ADDRESSES[i], data, error, RESET_VALUES[i]));
      end
    end

    // a few samples of antenna 0, slots 0 to 3
    apb_access(1'b1, ADDR_CTRL, 32'h1, data, error);
    @(negedge clk);
    for (int i = 0; i < SAMPLES; i++) begin
      west_smp = {1'b1, 2'd0, 7'(i), 12'(-128 * (i + 1)), 12'(256 * (i + 1))};
      @(negedge clk);
      west_smp = '0;
      repeat (SAMPLE_SPACING - 1) @(negedge clk);
    end
    wait_clk(RESULT_WAIT);
    if (results != SAMPLES) begin
      fail($sformatf("%0d results on east_res for %0d samples", results, SAMPLES));
    end
    apb_access(1'b0, ADDR_DROP_INPUT, 32'd0, data, error);
    if (data !== 32'd0) begin
      fail($sformatf("DROP_INPUT %h after %0d samples", data, SAMPLES));
    end

    if (failures == 0) begin
      $display("PASS four-state: control outputs known from reset on, %0d registers read their reset values, %0d samples gave known results",
               REGISTERS, results);
    end else begin
      $display("FAIL four-state: %0d faults", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    fail("time-out");
    $display("FAIL four-state: time-out");
    $finish;
  end

endmodule
