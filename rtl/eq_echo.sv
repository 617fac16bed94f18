module eq_echo (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [6:0] cfg_slot,
  input  logic [5:0] cfg_first_lag,
  input  logic [11:0] cfg_count,
  input  logic env_valid,
  input  logic [6:0] env_slot,
  input  logic [11:0] envelope,
  output logic busy,
  output logic done,
  output logic [6:0] peak_lag,
  output logic [31:0] peak_value
);

  localparam int LAGS = 64;
  localparam int MACS = 4;
  localparam int STEPS = LAGS / MACS;
  localparam int ACC_WIDTH = 38;

  // run settings, held from the start
  logic [6:0] slot_q;
  logic [5:0] first_lag_q;
  logic [11:0] count_q;

  // sample sequence
  logic collecting_q;
  logic sample_active_q;
  logic env_loaded_q;
  logic mean_updated_q;
  logic diff_ready_q;
  logic [6:0] filled_q;
  logic [11:0] accumulated_q;
  logic capture;
  logic delay_full;

  // mac pass
  logic select_active_q;
  logic [3:0] select_step_q;
  logic multiply_valid_q;
  logic [3:0] multiply_step_q;
  logic product_valid_q;
  logic [3:0] product_step_q;
  logic accumulate_valid_q;
  logic [3:0] accumulate_step_q;
  logic first_pass;
  logic last_pass;

  // peak search
  logic search_valid_q;
  logic [3:0] search_step_q;
  logic pair_valid_q;
  logic [3:0] pair_step_q;
  logic quad_valid_q;
  logic [3:0] quad_step_q;
  logic result_ready_q;

  assign capture = busy && collecting_q && !sample_active_q && env_valid && (env_slot == slot_q);
  assign delay_full = filled_q[6];
  assign first_pass = (accumulated_q == 12'd0);
  assign last_pass = (accumulated_q == count_q - 12'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      collecting_q <= 1'b0;
      sample_active_q <= 1'b0;
      env_loaded_q <= 1'b0;
      mean_updated_q <= 1'b0;
      diff_ready_q <= 1'b0;
      select_active_q <= 1'b0;
      multiply_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      accumulate_valid_q <= 1'b0;
      search_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      quad_valid_q <= 1'b0;
      result_ready_q <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        collecting_q <= 1'b1;
      end
      done <= 1'b0;
      sample_active_q <= 1'b0;
      env_loaded_q <= 1'b0;
      mean_updated_q <= 1'b0;
      diff_ready_q <= 1'b0;
      select_active_q <= 1'b0;
      multiply_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      accumulate_valid_q <= 1'b0;
      search_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      quad_valid_q <= 1'b0;
      result_ready_q <= 1'b0;
    end else begin
      if (capture) begin
        sample_active_q <= 1'b1;
      end
      env_loaded_q <= capture;
      mean_updated_q <= env_loaded_q;
      diff_ready_q <= mean_updated_q;

      // a sample before the line is full only enters it
      if (diff_ready_q && !delay_full) begin
        sample_active_q <= 1'b0;
      end

      if (diff_ready_q && delay_full) begin
        select_active_q <= 1'b1;
      end else if (select_active_q && select_step_q == 4'd15) begin
        select_active_q <= 1'b0;
      end
      multiply_valid_q <= select_active_q;
      product_valid_q <= multiply_valid_q;
      accumulate_valid_q <= product_valid_q;

      if (accumulate_valid_q && accumulate_step_q == 4'd15) begin
        sample_active_q <= 1'b0;
        if (last_pass) begin
          collecting_q <= 1'b0;
        end
      end

      search_valid_q <= accumulate_valid_q && last_pass;
      pair_valid_q <= search_valid_q;
      quad_valid_q <= pair_valid_q;
      result_ready_q <= quad_valid_q && quad_step_q == 4'd15;

      // done stays a single cycle because busy, and with it the clock, ends one cycle later
      done <= result_ready_q;
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      slot_q <= cfg_slot;
      first_lag_q <= cfg_first_lag;
      count_q <= cfg_count;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      filled_q <= '0;
      accumulated_q <= '0;
    end else begin
      if (diff_ready_q && !delay_full) begin
        filled_q <= filled_q + 7'd1;
      end
      if (accumulate_valid_q && accumulate_step_q == 4'd15) begin
        accumulated_q <= accumulated_q + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diff_ready_q && delay_full) begin
      select_step_q <= '0;
    end else if (select_active_q) begin
      select_step_q <= select_step_q + 4'd1;
    end
    multiply_step_q <= select_step_q;
    product_step_q <= multiply_step_q;
    accumulate_step_q <= product_step_q;
  end

  // running mean and mean-free envelope
  logic [11:0] env_q;
  logic [16:0] mean_q;
  logic signed [12:0] diff_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      env_q <= envelope;
    end
    if (env_loaded_q) begin
      if (filled_q == 7'd0) begin
        mean_q <= {1'b0, env_q, 4'b0000};
      end else begin
        mean_q <= mean_q + 17'(env_q) - 17'(mean_q[16:4]);
      end
    end
    if (mean_updated_q) begin
      diff_q <= $signed({1'b0, env_q}) - $signed(13'(mean_q[16:4]));
    end
  end

  // delay line, index k holds a(n-1-k)
  logic [LAGS-1:0][12:0] delay_q;

  always_ff @(posedge clk) begin
    if ((diff_ready_q && !delay_full) || (select_active_q && select_step_q == 4'd15)) begin
      delay_q <= {delay_q[LAGS-2:0], diff_q};
    end
  end

  // multiply-accumulate, bank j holds lags j+1, j+5, .. and turns once per pass
  // The product takes two cycles: the low seven bits of the tap (unsigned) and the
  // high six (signed) each give a short product, and the next stage adds them.
  logic signed [ACC_WIDTH-1:0] tail_value [MACS];

  for (genvar j = 0; j < MACS; j++) begin : g_mac
    logic signed [12:0] tap_q;
    logic signed [19:0] low_product_q;
    logic signed [18:0] high_product_q;
    logic signed [25:0] product_q;
    logic [STEPS-1:0][ACC_WIDTH-1:0] bank_q;
    logic signed [ACC_WIDTH-1:0] head;

    always_ff @(posedge clk) begin
      if (select_active_q) begin
        tap_q <= delay_q[{select_step_q, 2'(j)}];
      end
      if (multiply_valid_q) begin
        low_product_q <= 20'(diff_q) * $signed({13'd0, tap_q[6:0]});
        high_product_q <= 19'(diff_q) * 19'($signed(tap_q[12:7]));
      end
      if (product_valid_q) begin
        product_q <= (26'(high_product_q) <<< 7) + 26'(low_product_q);
      end
    end

    assign head = first_pass ? '0 : $signed(bank_q[0]);

    always_ff @(posedge clk) begin
      if (accumulate_valid_q) begin
        bank_q <= {head + ACC_WIDTH'(product_q), bank_q[STEPS-1:1]};
      end
    end

    assign tail_value[j] = $signed(bank_q[STEPS-1]);
  end

  // peak search over the final pass, earlier lags win ties
  logic [6:0] lag_base;
  logic [6:0] candidate_lag [MACS];
  logic candidate_ok [MACS];
  logic pair_right_wins [2];
  logic signed [ACC_WIDTH-1:0] pair_value_q [2];
  logic [6:0] pair_lag_q [2];
  logic pair_ok_q [2];
  logic quad_right_wins;
  logic signed [ACC_WIDTH-1:0] quad_value_q;
  logic [6:0] quad_lag_q;
  logic quad_ok_q;
  logic best_replaced;
  logic signed [ACC_WIDTH-1:0] best_value_q;
  logic [6:0] best_lag_q;
  logic best_ok_q;

  assign lag_base = {1'b0, search_step_q, 2'b00} + 7'd1;

  always_comb begin
    for (int j = 0; j < MACS; j++) begin
      candidate_lag[j] = lag_base + 7'(j);
      candidate_ok[j] = candidate_lag[j] >= {1'b0, first_lag_q};
    end
    for (int p = 0; p < 2; p++) begin
      pair_right_wins[p] = candidate_ok[2*p+1] && (!candidate_ok[2*p] || tail_value[2*p+1] > tail_value[2*p]);
    end
    quad_right_wins = pair_ok_q[1] && (!pair_ok_q[0] || pair_value_q[1] > pair_value_q[0]);
    best_replaced = (quad_step_q == 4'd0) || (quad_ok_q && (!best_ok_q || quad_value_q > best_value_q));
  end

  always_ff @(posedge clk) begin
    search_step_q <= accumulate_step_q;
    pair_step_q <= search_step_q;
    quad_step_q <= pair_step_q;
    if (search_valid_q) begin
      for (int p = 0; p < 2; p++) begin
        if (pair_right_wins[p]) begin
          pair_value_q[p] <= tail_value[2*p+1];
          pair_lag_q[p] <= candidate_lag[2*p+1];
          pair_ok_q[p] <= candidate_ok[2*p+1];
        end else begin
          pair_value_q[p] <= tail_value[2*p];
          pair_lag_q[p] <= candidate_lag[2*p];
          pair_ok_q[p] <= candidate_ok[2*p];
        end
      end
    end
    if (pair_valid_q) begin
      if (quad_right_wins) begin
        quad_value_q <= pair_value_q[1];
        quad_lag_q <= pair_lag_q[1];
        quad_ok_q <= pair_ok_q[1];
      end else begin
        quad_value_q <= pair_value_q[0];
        quad_lag_q <= pair_lag_q[0];
        quad_ok_q <= pair_ok_q[0];
      end
    end
    if (quad_valid_q && best_replaced) begin
      best_value_q <= quad_value_q;
      best_lag_q <= quad_lag_q;
      best_ok_q <= quad_ok_q;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_lag <= '0;
      peak_value <= '0;
    end else if (result_ready_q) begin
      peak_lag <= best_lag_q;
      peak_value <= best_value_q[ACC_WIDTH-1:6];
    end
  end

endmodule
