package eq_pkg;

  // pipeline latencies in clock cycles
  localparam int LANE_UPDATE_LATENCY = 4;
  localparam int LANE_SUM_LATENCY = 7;
  localparam int COMBINE_LATENCY = 2;
  localparam int RESTORER_LATENCY = 14;
  localparam int PHASOR_LATENCY = 5;

  // cordic angles in 1/65536 turn
  localparam int CORDIC_ITERATIONS = 12;
  localparam int ATAN [CORDIC_ITERATIONS] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // rotation start magnitude, so that the gain of 1.6468 ends near 2^14
  localparam int C = 9944;

  // clamp to a signed width
  function automatic logic signed [47:0] saturate(input logic signed [47:0] value, input int width);
    logic signed [47:0] upper;
    logic signed [47:0] lower;
    upper = (48'sd1 <<< (width - 1)) - 48'sd1;
    lower = -(48'sd1 <<< (width - 1));
    if (value > upper) begin
      return upper;
    end
    if (value < lower) begin
      return lower;
    end
    return value;
  endfunction

  // add half an lsb of the result, then shift arithmetically
  function automatic logic signed [47:0] round_half_up(input logic signed [47:0] value, input int shift);
    return (value + (48'sd1 <<< (shift - 1))) >>> shift;
  endfunction

endpackage
