module eq_combine
  import eq_pkg::*;
#(
  parameter int FF_LANES = 2,
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [35:0] ff_sum_i [FF_LANES],
  input  logic signed [35:0] ff_sum_q [FF_LANES],
  input  logic signed [35:0] fb_sum_i,
  input  logic signed [35:0] fb_sum_q,
  output logic out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q
);

  // room for every lane sum at full scale
  localparam int TOTAL_WIDTH = 36 + $clog2(FF_LANES + 1) + 1;
  localparam int SHIFTED_WIDTH = TOTAL_WIDTH - 14;

  if (COMBINE_LATENCY != 2) begin : g_latency_check
    $error("eq_combine is built for a latency of two cycles");
  end

  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;
  logic signed [SHIFTED_WIDTH-1:0] shifted_i_q;
  logic signed [SHIFTED_WIDTH-1:0] shifted_q_q;
  logic valid_q;
  logic [TAG_WIDTH-1:0] tag_q;

  // feedforward minus feedback, plus half of the dropped lsbs
  always_comb begin
    total_i = TOTAL_WIDTH'(1 << 13) - TOTAL_WIDTH'(fb_sum_i);
    total_q = TOTAL_WIDTH'(1 << 13) - TOTAL_WIDTH'(fb_sum_q);
    for (int lane = 0; lane < FF_LANES; lane++) begin
      total_i = total_i + TOTAL_WIDTH'(ff_sum_i[lane]);
      total_q = total_q + TOTAL_WIDTH'(ff_sum_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    shifted_i_q <= SHIFTED_WIDTH'(total_i >>> 14);
    shifted_q_q <= SHIFTED_WIDTH'(total_q >>> 14);
    valid_q <= in_valid;
    tag_q <= in_tag;
  end

  // saturate to the output format
  always_ff @(posedge clk) begin
    y_i <= 12'(saturate(48'(shifted_i_q), 12));
    y_q <= 12'(saturate(48'(shifted_q_q), 12));
    out_valid <= valid_q;
    out_tag <= tag_q;
  end

endmodule
