module eq_lane
  import eq_pkg::*;
#(
  parameter bit FEEDBACK = 0
) (
  input  logic clk,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [39:0] tap_in,
  input  logic [23:0] reg_update,
  input  logic [23:0] reg_filter,
  input  logic [23:0] error,
  input  logic [3:0] step,
  output logic [39:0] tap_out,
  output logic tap_out_valid,
  output logic signed [35:0] sum_i,
  output logic signed [35:0] sum_q,
  output logic sum_valid
);

  if (LANE_UPDATE_LATENCY != 4 || LANE_SUM_LATENCY != 7) begin : g_latency_check
    $error("eq_lane is built for update and sum latencies of four and seven cycles");
  end

  // control, index d holds the flag d + 1 cycles after the input
  logic valid_d [LANE_SUM_LATENCY - 1];
  logic first_d [LANE_SUM_LATENCY - 1];
  logic last_d [LANE_SUM_LATENCY - 1];

  always_ff @(posedge clk) begin
    valid_d[0] <= in_valid;
    first_d[0] <= in_first;
    last_d[0] <= in_last;
    for (int d = 1; d < LANE_SUM_LATENCY - 1; d++) begin
      valid_d[d] <= valid_d[d-1];
      first_d[d] <= first_d[d-1];
      last_d[d] <= last_d[d-1];
    end
  end

  // filter regressor waits for the updated tap
  logic [23:0] filter_d [LANE_UPDATE_LATENCY];

  always_ff @(posedge clk) begin
    filter_d[0] <= reg_filter;
    for (int d = 1; d < LANE_UPDATE_LATENCY; d++) begin
      filter_d[d] <= filter_d[d-1];
    end
  end

  // input registers
  logic signed [19:0] tap_i_s1;
  logic signed [19:0] tap_q_s1;
  logic signed [11:0] update_i_s1;
  logic signed [11:0] update_q_s1;
  logic signed [11:0] error_i_s1;
  logic signed [11:0] error_q_s1;
  logic [3:0] step_s1;

  always_ff @(posedge clk) begin
    tap_i_s1 <= tap_in[19:0];
    tap_q_s1 <= tap_in[39:20];
    update_i_s1 <= reg_update[11:0];
    update_q_s1 <= reg_update[23:12];
    error_i_s1 <= error[11:0];
    error_q_s1 <= error[23:12];
    step_s1 <= step;
  end

  // error times regressor
  logic signed [19:0] tap_i_s2;
  logic signed [19:0] tap_q_s2;
  logic signed [23:0] error_i_update_i_s2;
  logic signed [23:0] error_q_update_q_s2;
  logic signed [23:0] error_q_update_i_s2;
  logic signed [23:0] error_i_update_q_s2;
  logic [3:0] step_s2;

  always_ff @(posedge clk) begin
    tap_i_s2 <= tap_i_s1;
    tap_q_s2 <= tap_q_s1;
    error_i_update_i_s2 <= 24'(error_i_s1) * 24'(update_i_s1);
    error_q_update_q_s2 <= 24'(error_q_s1) * 24'(update_q_s1);
    error_q_update_i_s2 <= 24'(error_q_s1) * 24'(update_i_s1);
    error_i_update_q_s2 <= 24'(error_i_s1) * 24'(update_q_s1);
    step_s2 <= step_s1;
  end

  // scaled correction of e*conj(u)
  // w*2^(4+m) has no bits below the shift, so the rounding leaves it unchanged and
  // the tap is added after the shift at 22 bits instead of before it at 40 bits
  logic signed [25:0] correction_i;
  logic signed [25:0] correction_q;
  logic signed [25:0] half_lsb;
  logic [4:0] shift;
  logic signed [19:0] tap_i_s3;
  logic signed [19:0] tap_q_s3;
  logic signed [21:0] delta_i_s3;
  logic signed [21:0] delta_q_s3;

  assign shift = 5'd4 + 5'(step_s2);
  assign half_lsb = 26'sd1 <<< (shift - 5'd1);

  always_comb begin
    if (FEEDBACK) begin
      correction_i = 26'(error_i_update_i_s2) + 26'(error_q_update_q_s2);
      correction_q = 26'(error_q_update_i_s2) - 26'(error_i_update_q_s2);
    end else begin
      correction_i = -26'(error_i_update_i_s2) - 26'(error_q_update_q_s2);
      correction_q = 26'(error_i_update_q_s2) - 26'(error_q_update_i_s2);
    end
  end

  always_ff @(posedge clk) begin
    tap_i_s3 <= tap_i_s2;
    tap_q_s3 <= tap_q_s2;
    delta_i_s3 <= 22'((correction_i + half_lsb) >>> shift);
    delta_q_s3 <= 22'((correction_q + half_lsb) >>> shift);
  end

  // updated tap
  logic signed [19:0] tap_i_s4;
  logic signed [19:0] tap_q_s4;

  always_ff @(posedge clk) begin
    tap_i_s4 <= 20'(saturate(48'(tap_i_s3) + 48'(delta_i_s3), 20));
    tap_q_s4 <= 20'(saturate(48'(tap_q_s3) + 48'(delta_q_s3), 20));
  end

  assign tap_out = {tap_q_s4, tap_i_s4};
  assign tap_out_valid = valid_d[LANE_UPDATE_LATENCY-1];

  // filter products with the top 16 bits of the tap
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [27:0] coef_i_sample_i_s5;
  logic signed [27:0] coef_q_sample_q_s5;
  logic signed [27:0] coef_i_sample_q_s5;
  logic signed [27:0] coef_q_sample_i_s5;

  assign coef_i = tap_i_s4[19:4];
  assign coef_q = tap_q_s4[19:4];
  assign sample_i = filter_d[LANE_UPDATE_LATENCY-1][11:0];
  assign sample_q = filter_d[LANE_UPDATE_LATENCY-1][23:12];

  always_ff @(posedge clk) begin
    coef_i_sample_i_s5 <= 28'(coef_i) * 28'(sample_i);
    coef_q_sample_q_s5 <= 28'(coef_q) * 28'(sample_q);
    coef_i_sample_q_s5 <= 28'(coef_i) * 28'(sample_q);
    coef_q_sample_i_s5 <= 28'(coef_q) * 28'(sample_i);
  end

  // complex product
  logic signed [28:0] term_i_s6;
  logic signed [28:0] term_q_s6;

  always_ff @(posedge clk) begin
    term_i_s6 <= 29'(coef_i_sample_i_s5) - 29'(coef_q_sample_q_s5);
    term_q_s6 <= 29'(coef_i_sample_q_s5) + 29'(coef_q_sample_i_s5);
  end

  // frame sum
  always_ff @(posedge clk) begin
    if (valid_d[LANE_SUM_LATENCY-2]) begin
      if (first_d[LANE_SUM_LATENCY-2]) begin
        sum_i <= 36'(term_i_s6);
        sum_q <= 36'(term_q_s6);
      end else begin
        sum_i <= sum_i + 36'(term_i_s6);
        sum_q <= sum_q + 36'(term_q_s6);
      end
    end
    sum_valid <= valid_d[LANE_SUM_LATENCY-2] & last_d[LANE_SUM_LATENCY-2];
  end

endmodule
