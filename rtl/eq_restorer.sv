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

  // Over every input X stays within 0 .. 38156 and Y before iteration i within
  // min(16, 18 - i) bits, so the words are cut to those widths and wrap nowhere.
  localparam int X_WIDTH = 16;
  localparam int Y_WIDTH = 16;
  localparam int PER_STAGE = 2;
  localparam int STAGES = CORDIC_ITERATIONS / PER_STAGE;
  localparam int VECTOR_LATENCY = STAGES + 1;
  localparam int ERROR_LATENCY = 2;
  localparam int PRODUCT_STAGE = VECTOR_LATENCY + PHASOR_LATENCY;

  if (VECTOR_LATENCY + PHASOR_LATENCY + ERROR_LATENCY != RESTORER_LATENCY) begin : g_latency_check
    $error("eq_restorer pipeline depth differs from RESTORER_LATENCY");
  end

  // side data, delay line index d holds the value d + 1 cycles after the input
  logic valid_q [RESTORER_LATENCY];
  logic [TAG_WIDTH-1:0] tag_q [RESTORER_LATENCY];
  logic signed [11:0] sample_i_d [RESTORER_LATENCY - 1];
  logic signed [11:0] sample_q_d [RESTORER_LATENCY - 1];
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
    for (int d = 1; d < RESTORER_LATENCY - 1; d++) begin
      sample_i_d[d] <= sample_i_d[d-1];
      sample_q_d[d] <= sample_q_d[d-1];
    end
    for (int d = 1; d < PRODUCT_STAGE; d++) begin
      reference_q[d] <= reference_q[d-1];
    end
  end

  // vectoring start, left half-plane turned by half a turn
  logic [X_WIDTH-1:0] x_start_q;
  logic signed [Y_WIDTH-1:0] y_start_q;
  logic turned_q;

  always_ff @(posedge clk) begin
    if (y_i[11]) begin
      x_start_q <= -(X_WIDTH'(y_i) <<< 3);
      y_start_q <= -(Y_WIDTH'(y_q) <<< 3);
    end else begin
      x_start_q <= X_WIDTH'(y_i) <<< 3;
      y_start_q <= Y_WIDTH'(y_q) <<< 3;
    end
    turned_q <= y_i[11];
  end

  // vectoring iterations, two between registers
  logic [X_WIDTH-1:0] x_in [CORDIC_ITERATIONS];
  logic signed [Y_WIDTH-1:0] y_in [CORDIC_ITERATIONS];
  logic [X_WIDTH-1:0] x_out [CORDIC_ITERATIONS];
  logic signed [Y_WIDTH-1:0] y_out [CORDIC_ITERATIONS];
  logic [CORDIC_ITERATIONS-1:0] turn;

  logic [X_WIDTH-1:0] x_stage_q [STAGES];

  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    localparam int NEXT_WIDTH = (17 - i < Y_WIDTH) ? 17 - i : Y_WIDTH;
    logic signed [NEXT_WIDTH-1:0] y_next;

    if (i == 0) begin : g_start
      assign x_in[i] = x_start_q;
      assign y_in[i] = y_start_q;
    end else if (i % PER_STAGE == 0) begin : g_registered
      assign x_in[i] = x_stage_q[i / PER_STAGE - 1];
      assign y_in[i] = Y_WIDTH'(g_iteration[i - 1].g_hold.y_stage_q);
    end else begin : g_chained
      assign x_in[i] = x_out[i - 1];
      assign y_in[i] = y_out[i - 1];
    end

    assign turn[i] = !y_in[i][Y_WIDTH-1];
    assign x_out[i] = turn[i] ? x_in[i] + X_WIDTH'(y_in[i] >>> i) : x_in[i] - X_WIDTH'(y_in[i] >>> i);
    assign y_next = turn[i] ? NEXT_WIDTH'(y_in[i] - Y_WIDTH'(x_in[i] >> i))
                            : NEXT_WIDTH'(y_in[i] + Y_WIDTH'(x_in[i] >> i));
    assign y_out[i] = Y_WIDTH'(y_next);

    if (i % PER_STAGE == PER_STAGE - 1 && i < CORDIC_ITERATIONS - 1) begin : g_hold
      logic signed [NEXT_WIDTH-1:0] y_stage_q;

      always_ff @(posedge clk) begin
        y_stage_q <= y_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      x_stage_q[stage] <= x_out[PER_STAGE * stage + PER_STAGE - 1];
    end
  end

  // angle of the directions of one stage, modulo one turn
  function automatic logic [15:0] stage_angle(input int stage, input logic [PER_STAGE-1:0] turns);
    logic [15:0] angle;
    angle = '0;
    for (int k = 0; k < PER_STAGE; k++) begin
      if (turns[k]) begin
        angle = angle + 16'(ATAN[PER_STAGE * stage + k]);
      end else begin
        angle = angle - 16'(ATAN[PER_STAGE * stage + k]);
      end
    end
    return angle;
  endfunction

  // Z runs a stage behind X and Y and adds the angles of a stage from its registered
  // directions, so that no adder waits for the late direction of the stage. It starts
  // 8 higher, so that the rounded phase is Z[15:4].
  logic turned_d;
  logic [PER_STAGE-1:0] turn_q [STAGES-1];
  logic [15:0] angle_q [STAGES-2];
  logic [11:0] phase_next;
  logic [11:0] phase_q;

  assign phase_next = 12'((angle_q[STAGES-3] + stage_angle(STAGES - 2, turn_q[STAGES-2])
                           + stage_angle(STAGES - 1, turn[CORDIC_ITERATIONS-1 -: PER_STAGE])) >> 4);

  always_ff @(posedge clk) begin
    turned_d <= turned_q;
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      turn_q[stage] <= turn[PER_STAGE * stage +: PER_STAGE];
    end
    angle_q[0] <= {turned_d, 15'd8} + stage_angle(0, turn_q[0]);
    for (int stage = 1; stage < STAGES - 2; stage++) begin
      angle_q[stage] <= angle_q[stage-1] + stage_angle(stage, turn_q[stage]);
    end
    phase_q <= phase_next;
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

  // envelope rounded half up and clamped to 12 bits, beside the phasor
  logic [X_WIDTH-4:0] envelope_rounded;
  logic [11:0] envelope_q;

  assign envelope_rounded = (X_WIDTH-3)'(((X_WIDTH+1)'(x_stage_q[STAGES-1]) + (X_WIDTH+1)'(8)) >> 4);

  always_ff @(posedge clk) begin
    if (envelope_rounded > 4095) begin
      envelope_q <= 12'd4095;
    end else begin
      envelope_q <= 12'(envelope_rounded);
    end
  end

  logic [11:0] phase_d [PHASOR_LATENCY + ERROR_LATENCY];
  logic [11:0] envelope_d [PHASOR_LATENCY + ERROR_LATENCY - 1];

  always_ff @(posedge clk) begin
    phase_d[0] <= phase_q;
    envelope_d[0] <= envelope_q;
    for (int d = 1; d < PHASOR_LATENCY + ERROR_LATENCY; d++) begin
      phase_d[d] <= phase_d[d-1];
    end
    for (int d = 1; d < PHASOR_LATENCY + ERROR_LATENCY - 1; d++) begin
      envelope_d[d] <= envelope_d[d-1];
    end
  end

  // error y - R*phasor
  logic signed [24:0] product_i_q;
  logic signed [24:0] product_q_q;
  logic signed [26:0] difference_i;
  logic signed [26:0] difference_q;

  always_ff @(posedge clk) begin
    product_i_q <= 25'($signed({1'b0, reference_q[PRODUCT_STAGE-1]})) * 25'(cos_phase);
    product_q_q <= 25'($signed({1'b0, reference_q[PRODUCT_STAGE-1]})) * 25'(sin_phase);
  end

  assign difference_i = (27'(sample_i_d[RESTORER_LATENCY-2]) <<< 11) - 27'(product_i_q);
  assign difference_q = (27'(sample_q_d[RESTORER_LATENCY-2]) <<< 11) - 27'(product_q_q);

  always_ff @(posedge clk) begin
    err_i <= 12'(saturate(round_half_up(48'(difference_i), 11), 12));
    err_q <= 12'(saturate(round_half_up(48'(difference_q), 11), 12));
  end

  assign out_valid = valid_q[RESTORER_LATENCY-1];
  assign out_tag = tag_q[RESTORER_LATENCY-1];
  assign phase = phase_d[PHASOR_LATENCY + ERROR_LATENCY - 1];
  assign envelope = envelope_d[PHASOR_LATENCY + ERROR_LATENCY - 2];

endmodule
