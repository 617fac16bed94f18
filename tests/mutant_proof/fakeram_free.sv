module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in,
  input  logic [255:0] free_data
);

  // no instance connects free_data, so the proof script makes the read data free in every step
  assign rd_out = free_data;

endmodule
