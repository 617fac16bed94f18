module eq_cascade (
  input  logic        clk,
  input  logic [33:0] west_smp,
  input  logic [33:0] west_res,
  output logic [33:0] east_smp,
  output logic [33:0] east_res,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_antenna,
  input  logic        ready,
  output logic        capture_push,
  output logic [30:0] capture_data,
  input  logic        result_valid,
  input  logic [33:0] result_word,
  output logic        result_pop
);

  logic [33:0] smp_w_q;
  logic [33:0] smp_m_q;
  logic [33:0] smp_e_q;
  logic [33:0] res_w_q;
  logic [33:0] res_m_q;
  logic [33:0] res_e_q;

  // pass-through, no reset so that the chain keeps running while this instance is reset
  always_ff @(posedge clk) begin
    smp_w_q <= west_smp;
    smp_m_q <= smp_w_q;
    smp_e_q <= smp_m_q;
    res_w_q <= west_res;
    res_m_q <= res_w_q;
  end

  // result merge
  assign result_pop = !res_m_q[33] && result_valid;

  always_ff @(posedge clk) begin
    if (result_pop) begin
      res_e_q <= result_word;
    end else begin
      res_e_q <= res_m_q;
    end
  end

  assign east_smp = smp_e_q;
  assign east_res = res_e_q;

  // own-antenna capture
  assign capture_push = smp_w_q[33] && smp_w_q[32:31] == cfg_antenna && cfg_enable && ready;
  assign capture_data = smp_w_q[30:0];

endmodule
