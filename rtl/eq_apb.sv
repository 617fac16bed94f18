module eq_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        apb_req,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  output logic        apb_write,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err,
  input  logic        irq_level
);

  logic ack_sync;
  logic start;
  logic finish;

  // crossings from the core
  eq_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ack),
    .q     (ack_sync)
  );

  eq_sync u_sync_irq (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (irq_level),
    .q     (irq)
  );

  // a new request waits until the synchronized acknowledge of the previous one has fallen.
  // presetn clears that synchronizer, so after an apb reset a request starts at once: the core
  // drops an acknowledge that the reset cut within about three clk cycles of seeing the request
  // fall, long before the next request can reach it
  assign start = psel && penable && !pready && !apb_req && !ack_sync;
  assign finish = apb_req && ack_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= finish;
      pslverr <= finish && core_err;
      if (start) begin
        apb_req <= 1'b1;
      end else if (finish) begin
        apb_req <= 1'b0;
      end
      if (finish) begin
        prdata <= core_rdata;
      end
    end
  end

  // held command
  // no reset, because the core may still capture these for a few clk cycles after presetn
  // has dropped the request
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_addr <= paddr;
      apb_wdata <= pwdata;
      apb_write <= pwrite;
    end
  end

endmodule
