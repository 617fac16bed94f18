// ICGx1 with an unknown enable taken as a closed gate. A simulator runs a flop's block on a
// 0 to X clock change as on a real edge, so the kit-style model clears the flops behind a gate
// whose enable is still unknown, and a reset that relies on that edge looks sound.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
