module lane_pair #(
  parameter bit FEEDBACK = 0
) (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [39:0] tap_in_design,
  input  logic [39:0] tap_in_mutant,
  input  logic [23:0] reg_update,
  input  logic [23:0] reg_filter,
  input  logic [23:0] error,
  input  logic [3:0]  step
);

  logic [39:0]        tap_out [2];
  logic               tap_out_valid [2];
  logic signed [35:0] sum_i [2];
  logic signed [35:0] sum_q [2];
  logic               sum_valid [2];

  eq_lane #(
    .FEEDBACK (FEEDBACK)
  ) u_design (
    .clk           (clk),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .tap_in        (tap_in_design),
    .reg_update    (reg_update),
    .reg_filter    (reg_filter),
    .error         (error),
    .step          (step),
    .tap_out       (tap_out[0]),
    .tap_out_valid (tap_out_valid[0]),
    .sum_i         (sum_i[0]),
    .sum_q         (sum_q[0]),
    .sum_valid     (sum_valid[0])
  );

  eq_lane #(
    .FEEDBACK (FEEDBACK)
  ) u_mutant (
    .clk           (clk),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .tap_in        (tap_in_mutant),
    .reg_update    (reg_update),
    .reg_filter    (reg_filter),
    .error         (error),
    .step          (step),
    .tap_out       (tap_out[1]),
    .tap_out_valid (tap_out_valid[1]),
    .sum_i         (sum_i[1]),
    .sum_q         (sum_q[1]),
    .sum_valid     (sum_valid[1])
  );

  // both copies start in the same state
  logic formal_start = 1'b1;

  always_ff @(posedge clk) begin
    formal_start <= 1'b0;
  end

  always_comb begin
    if (formal_start) begin
      assume (u_mutant.tap_i_s1 == u_design.tap_i_s1 && u_mutant.tap_q_s1 == u_design.tap_q_s1);
      assume (u_mutant.tap_i_s2 == u_design.tap_i_s2 && u_mutant.tap_q_s2 == u_design.tap_q_s2);
      assume (u_mutant.tap_i_s3 == u_design.tap_i_s3 && u_mutant.tap_q_s3 == u_design.tap_q_s3);
      assume (u_mutant.tap_i_s4 == u_design.tap_i_s4 && u_mutant.tap_q_s4 == u_design.tap_q_s4);
      assume (u_mutant.coef_i_sample_i_s5 == u_design.coef_i_sample_i_s5);
      assume (u_mutant.coef_q_sample_q_s5 == u_design.coef_q_sample_q_s5);
      assume (u_mutant.coef_i_sample_q_s5 == u_design.coef_i_sample_q_s5);
      assume (u_mutant.coef_q_sample_i_s5 == u_design.coef_q_sample_i_s5);
      assume (u_mutant.term_i_s6 == u_design.term_i_s6 && u_mutant.term_q_s6 == u_design.term_q_s6);
      assume (sum_i[1] == sum_i[0] && sum_q[1] == sum_q[0] && sum_valid[1] == sum_valid[0]);
      for (int d = 0; d < 6; d++) begin
        assume (u_mutant.valid_d[d] == u_design.valid_d[d]);
        assume (u_mutant.first_d[d] == u_design.first_d[d]);
        assume (u_mutant.last_d[d] == u_design.last_d[d]);
      end
    end
`ifndef OPEN_TAP
    // the tap inputs agree only while taken
    if (in_valid) begin
      assume (tap_in_mutant == tap_in_design);
    end
`endif
  end

  // stage by stage, the copies agree while the stage holds a valid tap
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      assert (u_mutant.valid_d[d] == u_design.valid_d[d]);
      assert (u_mutant.first_d[d] == u_design.first_d[d]);
      assert (u_mutant.last_d[d] == u_design.last_d[d]);
    end
    if (u_design.valid_d[0]) begin
      assert (u_mutant.tap_i_s1 == u_design.tap_i_s1 && u_mutant.tap_q_s1 == u_design.tap_q_s1);
    end
    if (u_design.valid_d[1]) begin
      assert (u_mutant.tap_i_s2 == u_design.tap_i_s2 && u_mutant.tap_q_s2 == u_design.tap_q_s2);
    end
    if (u_design.valid_d[2]) begin
      assert (u_mutant.tap_i_s3 == u_design.tap_i_s3 && u_mutant.tap_q_s3 == u_design.tap_q_s3);
    end
    if (u_design.valid_d[3]) begin
      assert (u_mutant.tap_i_s4 == u_design.tap_i_s4 && u_mutant.tap_q_s4 == u_design.tap_q_s4);
    end
    if (u_design.valid_d[4]) begin
      assert (u_mutant.coef_i_sample_i_s5 == u_design.coef_i_sample_i_s5);
      assert (u_mutant.coef_q_sample_q_s5 == u_design.coef_q_sample_q_s5);
      assert (u_mutant.coef_i_sample_q_s5 == u_design.coef_i_sample_q_s5);
      assert (u_mutant.coef_q_sample_i_s5 == u_design.coef_q_sample_i_s5);
    end
    if (u_design.valid_d[5]) begin
      assert (u_mutant.term_i_s6 == u_design.term_i_s6 && u_mutant.term_q_s6 == u_design.term_q_s6);
    end
  end

  // what the rest of the block sees: the sums at all times, the taps while valid
  always_comb begin
    assert (sum_i[1] == sum_i[0]);
    assert (sum_q[1] == sum_q[0]);
    assert (sum_valid[1] == sum_valid[0]);
    assert (tap_out_valid[1] == tap_out_valid[0]);
    if (tap_out_valid[0]) begin
      assert (tap_out[1] == tap_out[0]);
    end
  end

endmodule
