module eq_phasor
  import eq_pkg::*;
(
  input  logic clk,
  input  logic [11:0] phase,
  output logic signed [11:0] cos_out,
  output logic signed [11:0] sin_out
);

  localparam int WIDTH = 17;
  localparam int ANGLE_WIDTH = 17;
  localparam int PER_STAGE = 3;
  localparam int STAGES = CORDIC_ITERATIONS / PER_STAGE;

  if (STAGES + 1 != PHASOR_LATENCY) begin : g_latency_check
    $error("eq_phasor pipeline depth differs from PHASOR_LATENCY");
  end

  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;
  logic signed [ANGLE_WIDTH-1:0] z_start;

  logic signed [WIDTH-1:0] x_in [CORDIC_ITERATIONS];
  logic signed [WIDTH-1:0] y_in [CORDIC_ITERATIONS];
  logic signed [ANGLE_WIDTH-1:0] z_in [CORDIC_ITERATIONS];
  logic signed [WIDTH-1:0] x_out [CORDIC_ITERATIONS];
  logic signed [WIDTH-1:0] y_out [CORDIC_ITERATIONS];
  logic signed [ANGLE_WIDTH-1:0] z_out [CORDIC_ITERATIONS];

  logic signed [WIDTH-1:0] x_q [STAGES];
  logic signed [WIDTH-1:0] y_q [STAGES];
  logic signed [ANGLE_WIDTH-1:0] z_q [STAGES];

  // quadrant start
  always_comb begin
    unique case (phase[11:10])
      2'd0: begin
        x_start = WIDTH'(C);
        y_start = '0;
      end
      2'd1: begin
        x_start = '0;
        y_start = WIDTH'(C);
      end
      2'd2: begin
        x_start = -WIDTH'(C);
        y_start = '0;
      end
      default: begin
        x_start = '0;
        y_start = -WIDTH'(C);
      end
    endcase
  end

  assign z_start = ANGLE_WIDTH'({phase[9:0], 4'b0000});

  // rotation, three iterations between registers
  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    if (i == 0) begin : g_start
      assign x_in[i] = x_start;
      assign y_in[i] = y_start;
      assign z_in[i] = z_start;
    end else if (i % PER_STAGE == 0) begin : g_registered
      assign x_in[i] = x_q[i / PER_STAGE - 1];
      assign y_in[i] = y_q[i / PER_STAGE - 1];
      assign z_in[i] = z_q[i / PER_STAGE - 1];
    end else begin : g_chained
      assign x_in[i] = x_out[i - 1];
      assign y_in[i] = y_out[i - 1];
      assign z_in[i] = z_out[i - 1];
    end

    assign x_out[i] = z_in[i][ANGLE_WIDTH-1] ? x_in[i] + (y_in[i] >>> i) : x_in[i] - (y_in[i] >>> i);
    assign y_out[i] = z_in[i][ANGLE_WIDTH-1] ? y_in[i] - (x_in[i] >>> i) : y_in[i] + (x_in[i] >>> i);
    assign z_out[i] = z_in[i][ANGLE_WIDTH-1] ? z_in[i] + ANGLE_WIDTH'(ATAN[i]) : z_in[i] - ANGLE_WIDTH'(ATAN[i]);
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      x_q[stage] <= x_out[PER_STAGE * stage + PER_STAGE - 1];
      y_q[stage] <= y_out[PER_STAGE * stage + PER_STAGE - 1];
      z_q[stage] <= z_out[PER_STAGE * stage + PER_STAGE - 1];
    end
  end

  // scale to 12 bits
  always_ff @(posedge clk) begin
    cos_out <= 12'(saturate(round_half_up(48'(x_q[STAGES-1]), 3), 12));
    sin_out <= 12'(saturate(round_half_up(48'(y_q[STAGES-1]), 3), 12));
  end

endmodule
