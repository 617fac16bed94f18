module eq_restorer
  import eq_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  input  logic [11:0] reference,
  output logic out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [11:0] phase,
  output logic [11:0] envelope,
  output logic signed [11:0] err_i,
  output logic signed [11:0] err_q
);

  localparam int WIDTH = 19;
  localparam int PER_STAGE = 3;
  localparam int STAGES = CORDIC_ITERATIONS / PER_STAGE;
  localparam int VECTOR_LATENCY = STAGES + 2;
  localparam int ERROR_LATENCY = 3;
  localparam int PRODUCT_STAGE = VECTOR_LATENCY + PHASOR_LATENCY;

  if (VECTOR_LATENCY + PHASOR_LATENCY + ERROR_LATENCY != RESTORER_LATENCY) begin : g_latency_check
    $error("eq_restorer pipeline depth differs from RESTORER_LATENCY");
  end

  // side data, delay line index d holds the value d + 1 cycles after the input
  logic valid_q [RESTORER_LATENCY];
  logic [TAG_WIDTH-1:0] tag_q [RESTORER_LATENCY];
  logic signed [11:0] sample_i_d [RESTORER_LATENCY - 2];
  logic signed [11:0] sample_q_d [RESTORER_LATENCY - 2];
  logic [11:0] reference_q [PRODUCT_STAGE];

  always_ff @(posedge clk) begin
    valid_q[0] <= in_valid;
    tag_q[0] <= in_tag;
    sample_i_d[0] <= y_i;
    sample_q_d[0] <= y_q;
    reference_q[0] <= reference;
    for (int d = 1; d < RESTORER_LATENCY; d++) begin
      valid_q[d] <= valid_q[d-1];
      tag_q[d] <= tag_q[d-1];
    end
    for (int d = 1; d < RESTORER_LATENCY - 2; d++) begin
      sample_i_d[d] <= sample_i_d[d-1];
      sample_q_d[d] <= sample_q_d[d-1];
    end
    for (int d = 1; d < PRODUCT_STAGE; d++) begin
      reference_q[d] <= reference_q[d-1];
    end
  end

  // vectoring start, left half-plane turned by half a turn
  logic signed [WIDTH-1:0] x_start_q;
  logic signed [WIDTH-1:0] y_start_q;
  logic [15:0] z_start_q;

  always_ff @(posedge clk) begin
    if (y_i[11]) begin
      x_start_q <= -(WIDTH'(y_i) <<< 3);
      y_start_q <= -(WIDTH'(y_q) <<< 3);
      z_start_q <= 16'h8000;
    end else begin
      x_start_q <= WIDTH'(y_i) <<< 3;
      y_start_q <= WIDTH'(y_q) <<< 3;
      z_start_q <= 16'h0000;
    end
  end

  // vectoring iterations, three between registers, angle modulo one turn
  logic signed [WIDTH-1:0] x_in [CORDIC_ITERATIONS];
  logic signed [WIDTH-1:0] y_in [CORDIC_ITERATIONS];
  logic [15:0] z_in [CORDIC_ITERATIONS];
  logic signed [WIDTH-1:0] x_out [CORDIC_ITERATIONS];
  logic signed [WIDTH-1:0] y_out [CORDIC_ITERATIONS];
  logic [15:0] z_out [CORDIC_ITERATIONS];

  logic signed [WIDTH-1:0] x_stage_q [STAGES];
  logic signed [WIDTH-1:0] y_stage_q [STAGES];
  logic [15:0] z_stage_q [STAGES];

  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    if (i == 0) begin : g_start
      assign x_in[i] = x_start_q;
      assign y_in[i] = y_start_q;
      assign z_in[i] = z_start_q;
    end else if (i % PER_STAGE == 0) begin : g_registered
      assign x_in[i] = x_stage_q[i / PER_STAGE - 1];
      assign y_in[i] = y_stage_q[i / PER_STAGE - 1];
      assign z_in[i] = z_stage_q[i / PER_STAGE - 1];
    end else begin : g_chained
      assign x_in[i] = x_out[i - 1];
      assign y_in[i] = y_out[i - 1];
      assign z_in[i] = z_out[i - 1];
    end

    assign x_out[i] = y_in[i][WIDTH-1] ? x_in[i] - (y_in[i] >>> i) : x_in[i] + (y_in[i] >>> i);
    assign y_out[i] = y_in[i][WIDTH-1] ? y_in[i] + (x_in[i] >>> i) : y_in[i] - (x_in[i] >>> i);
    assign z_out[i] = y_in[i][WIDTH-1] ? z_in[i] - 16'(ATAN[i]) : z_in[i] + 16'(ATAN[i]);
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      x_stage_q[stage] <= x_out[PER_STAGE * stage + PER_STAGE - 1];
      y_stage_q[stage] <= y_out[PER_STAGE * stage + PER_STAGE - 1];
      z_stage_q[stage] <= z_out[PER_STAGE * stage + PER_STAGE - 1];
    end
  end

  // phase and envelope, both rounded half up to 12 bits
  logic [11:0] phase_rounded;
  logic signed [WIDTH-5:0] envelope_rounded;
  logic [11:0] phase_q;
  logic [11:0] envelope_q;

  assign phase_rounded = 12'((z_stage_q[STAGES-1] + 16'd8) >> 4);
  assign envelope_rounded = (WIDTH-4)'((x_stage_q[STAGES-1] + WIDTH'(8)) >>> 4);

  always_ff @(posedge clk) begin
    phase_q <= phase_rounded;
    if (envelope_rounded > 4095) begin
      envelope_q <= 12'd4095;
    end else begin
      envelope_q <= 12'(envelope_rounded);
    end
  end

  // unit phasor of the phase
  logic signed [11:0] cos_phase;
  logic signed [11:0] sin_phase;

  eq_phasor u_phasor (
    .clk(clk),
    .phase(phase_q),
    .cos_out(cos_phase),
    .sin_out(sin_phase)
  );

  logic [11:0] phase_d [PHASOR_LATENCY + ERROR_LATENCY];
  logic [11:0] envelope_d [PHASOR_LATENCY + ERROR_LATENCY];

  always_ff @(posedge clk) begin
    phase_d[0] <= phase_q;
    envelope_d[0] <= envelope_q;
    for (int d = 1; d < PHASOR_LATENCY + ERROR_LATENCY; d++) begin
      phase_d[d] <= phase_d[d-1];
      envelope_d[d] <= envelope_d[d-1];
    end
  end

  // error y - R*phasor
  logic signed [24:0] product_i_q;
  logic signed [24:0] product_q_q;
  logic signed [26:0] difference_i;
  logic signed [26:0] difference_q;
  logic signed [15:0] rounded_i_q;
  logic signed [15:0] rounded_q_q;

  always_ff @(posedge clk) begin
    product_i_q <= 25'($signed({1'b0, reference_q[PRODUCT_STAGE-1]})) * 25'(cos_phase);
    product_q_q <= 25'($signed({1'b0, reference_q[PRODUCT_STAGE-1]})) * 25'(sin_phase);
  end

  assign difference_i = (27'(sample_i_d[RESTORER_LATENCY-3]) <<< 11) - 27'(product_i_q);
  assign difference_q = (27'(sample_q_d[RESTORER_LATENCY-3]) <<< 11) - 27'(product_q_q);

  always_ff @(posedge clk) begin
    rounded_i_q <= 16'(round_half_up(48'(difference_i), 11));
    rounded_q_q <= 16'(round_half_up(48'(difference_q), 11));
    err_i <= 12'(saturate(48'(rounded_i_q), 12));
    err_q <= 12'(saturate(48'(rounded_q_q), 12));
  end

  assign out_valid = valid_q[RESTORER_LATENCY-1];
  assign out_tag = tag_q[RESTORER_LATENCY-1];
  assign phase = phase_d[PHASOR_LATENCY + ERROR_LATENCY - 1];
  assign envelope = envelope_d[PHASOR_LATENCY + ERROR_LATENCY - 1];

endmodule
