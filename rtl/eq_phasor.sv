module eq_phasor
  import eq_pkg::*;
(
  input  logic clk,
  input  logic [11:0] phase,
  output logic signed [11:0] cos_out,
  output logic signed [11:0] sin_out
);

  // Every phase keeps |X| and |Y| at or below 16379, and Z before iteration i within
  // 16 - i bits, so the words are cut to those widths and wrap nowhere.
  localparam int WIDTH = 15;
  localparam int ANGLE_WIDTH = 16;
  localparam int FIRST = 4;
  localparam int PER_STAGE = 2;
  localparam int STAGES = (CORDIC_ITERATIONS - FIRST) / PER_STAGE;
  localparam int CORNERS = 4 << FIRST;

  if (STAGES + 1 != PHASOR_LATENCY) begin : g_latency_check
    $error("eq_phasor pipeline depth differs from PHASOR_LATENCY");
  end

  // the quadrant start turned through the first iterations, by quadrant and directions
  function automatic int turned_start(input int corner, input bit sine);
    int x;
    int y;
    int x_shifted;
    int y_shifted;
    unique case (corner >> FIRST)
      0: begin
        x = C;
        y = 0;
      end
      1: begin
        x = 0;
        y = C;
      end
      2: begin
        x = -C;
        y = 0;
      end
      default: begin
        x = 0;
        y = -C;
      end
    endcase
    for (int i = 0; i < FIRST; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (corner[i]) begin
        x = x - y_shifted;
        y = y + x_shifted;
      end else begin
        x = x + y_shifted;
        y = y - x_shifted;
      end
    end
    return sine ? y : x;
  endfunction

  logic signed [WIDTH-1:0] x_corner [CORNERS];
  logic signed [WIDTH-1:0] y_corner [CORNERS];

  for (genvar corner = 0; corner < CORNERS; corner++) begin : g_corner
    assign x_corner[corner] = WIDTH'(turned_start(corner, 1'b0));
    assign y_corner[corner] = WIDTH'(turned_start(corner, 1'b1));
  end

  logic signed [ANGLE_WIDTH-1:0] z_in [CORDIC_ITERATIONS];
  logic signed [ANGLE_WIDTH-1:0] z_out [CORDIC_ITERATIONS];
  logic [CORDIC_ITERATIONS-1:0] direction;

  // Directions depend on Z alone, so Z runs a stage ahead. The first stage finds the
  // directions of the first iterations, which pick their result from a table, and of
  // the first iteration of the next stage. A Z register sits before the second
  // iteration of each later stage, whose direction is then its sign bit.
  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_angle
    localparam int NEXT_WIDTH = ANGLE_WIDTH - 1 - i;
    logic signed [NEXT_WIDTH-1:0] z_next;

    if (i == 0) begin : g_start
      assign z_in[i] = ANGLE_WIDTH'({phase[9:0], 4'b0000});
    end else if (i > FIRST && (i - FIRST) % PER_STAGE == 1) begin : g_registered
      assign z_in[i] = ANGLE_WIDTH'(g_angle[i - 1].g_hold.z_q);
    end else begin : g_chained
      assign z_in[i] = z_out[i - 1];
    end

    assign direction[i] = !z_in[i][ANGLE_WIDTH-1];
    assign z_next = direction[i] ? NEXT_WIDTH'(z_in[i] - ANGLE_WIDTH'(ATAN[i]))
                                 : NEXT_WIDTH'(z_in[i] + ANGLE_WIDTH'(ATAN[i]));
    assign z_out[i] = ANGLE_WIDTH'(z_next);

    if (i >= FIRST && (i - FIRST) % PER_STAGE == 0 && i < CORDIC_ITERATIONS - 1) begin : g_hold
      logic signed [NEXT_WIDTH-1:0] z_q;

      always_ff @(posedge clk) begin
        z_q <= z_next;
      end
    end
  end

  // rotation, the table for the first iterations, then two between registers
  logic signed [WIDTH-1:0] x_in [FIRST:CORDIC_ITERATIONS-1];
  logic signed [WIDTH-1:0] y_in [FIRST:CORDIC_ITERATIONS-1];
  logic signed [WIDTH-1:0] x_out [FIRST:CORDIC_ITERATIONS-1];
  logic signed [WIDTH-1:0] y_out [FIRST:CORDIC_ITERATIONS-1];
  logic signed [WIDTH-1:0] x_q [STAGES];
  logic signed [WIDTH-1:0] y_q [STAGES];

  always_ff @(posedge clk) begin
    x_q[0] <= x_corner[{phase[11:10], direction[FIRST-1:0]}];
    y_q[0] <= y_corner[{phase[11:10], direction[FIRST-1:0]}];
  end

  for (genvar i = FIRST; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    logic turn;

    if ((i - FIRST) % PER_STAGE == 0) begin : g_registered
      assign x_in[i] = x_q[(i - FIRST) / PER_STAGE];
      assign y_in[i] = y_q[(i - FIRST) / PER_STAGE];
    end else begin : g_chained
      assign x_in[i] = x_out[i - 1];
      assign y_in[i] = y_out[i - 1];
    end

    if ((i - FIRST) % PER_STAGE == 0) begin : g_ahead
      logic turn_q;

      always_ff @(posedge clk) begin
        turn_q <= direction[i];
      end

      assign turn = turn_q;
    end else begin : g_direct
      assign turn = direction[i];
    end

    assign x_out[i] = turn ? x_in[i] - (y_in[i] >>> i) : x_in[i] + (y_in[i] >>> i);
    assign y_out[i] = turn ? y_in[i] + (x_in[i] >>> i) : y_in[i] - (x_in[i] >>> i);
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < STAGES; stage++) begin
      x_q[stage] <= x_out[FIRST + PER_STAGE * stage - 1];
      y_q[stage] <= y_out[FIRST + PER_STAGE * stage - 1];
    end
  end

  // last two iterations, then scale to 12 bits
  always_ff @(posedge clk) begin
    cos_out <= 12'(saturate(round_half_up(48'(x_out[CORDIC_ITERATIONS-1]), 3), 12));
    sin_out <= 12'(saturate(round_half_up(48'(y_out[CORDIC_ITERATIONS-1]), 3), 12));
  end

endmodule
