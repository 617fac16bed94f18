module mutant_formal;
  reg clk = 1'b0;

  // clk toggles in every solver step, every other input of the unit is free
  always @($global_clock) begin
    clk <= !clk;
  end

  mutant_unit u_unit (
    .clk (clk)
  );
endmodule
