module eq_phase_store
  import eq_pkg::*;
(
  input  logic               clk,
  input  logic               free_clk,
  input  logic               test_enable,

  input  logic               init_active,

  input  logic [1:0]         macro_ce,
  input  logic [1:0]         macro_we,
  input  logic [7:0]         macro_addr [2],
  input  logic               write_late,
  input  logic               write_slot,
  input  logic               late_restart,
  input  logic               late_requested,

  input  logic               state_load,
  input  logic               window_load,
  input  logic               error_load,
  output logic               state_enable,
  output logic               state_restart,
  output logic               state_requested,
  output logic [23:0]        frame_error,

  input  logic               restorer_valid,
  input  logic               restorer_adapt,
  input  logic [11:0]        restorer_phase,
  input  logic signed [11:0] restorer_err_i,
  input  logic signed [11:0] restorer_err_q,

  input  logic [5:0]         slot_wdelay,
  input  logic               slot_wenable,
  input  logic               slot_wrestart,
  output logic [5:0]         slot_rdelay,
  output logic               slot_renable,

  output logic [23:0]        fb_reg_filter,
  output logic [23:0]        fb_reg_update
);

  localparam int PHASE_BITS = 12;
  localparam int WINDOW = 20;

  // state word fields above the sixteen newest phases
  localparam int DELAY_LSB = 192;
  localparam int ENABLE_BIT = 200;
  localparam int ERROR_LSB = 201;
  localparam int STATE_VALID_LSB = 225;
  localparam int RESTART_BIT = 241;
  localparam int INITIAL_BIT = 242;
  localparam int STATE_TOP = INITIAL_BIT;

  // valid flags of the older words, one per phase
  localparam int VALID_LSB = 192;
  localparam int HISTORY_TOP = VALID_LSB + 15;

  // The sweep writes only the state word: enabled, delay 1 and the initial flag, which makes
  // the slot's first enabled frame start from the initial state in place of the words and
  // macros that the sweep leaves unwritten. The flag is kept apart from a requested restart: a
  // request made during that frame restarts the next one, or merges into a restart it found.
  localparam logic [255:0] INITIAL_STATE = 256'(1) << INITIAL_BIT | 256'(1) << ENABLE_BIT | 256'(1) << DELAY_LSB;

  logic [255:0] macro_wdata [2];
  logic [255:0] macro_rdata [2];
  logic [1:0]   read_q;
  logic [1:0]   read_word_q;

  // p(n-1)..p(n-16) with the state, then p(n-17)..p(n-32), p(n-33)..p(n-48), p(n-49)..p(n-64)
  logic [STATE_TOP:0]   state_q;
  logic [HISTORY_TOP:0] history_q [3];  // the older phase words side by side
  logic [15:0]          shifted_valid [3];

  logic [23:0]  error_frame_q;
  logic [23:0]  error_stream_q;
  logic [11:0]  result_phase_q;
  logic [23:0]  result_error_q;
  logic         result_valid_q;

  logic [5:0]   delay;
  logic [PHASE_BITS*80-1:0] history;
  logic [PHASE_BITS*WINDOW-1:0] window_choice [16];
  logic [PHASE_BITS*WINDOW-1:0] window_q;
  logic [11:0]  window_head [5];
  logic [1:0]   fine_q;
  logic [11:0]  filter_phase_q;
  logic [11:0]  update_phase_q;

  logic [79:0]  history_valid;
  logic [WINDOW-1:0] valid_choice [16];
  logic [WINDOW-1:0] window_valid_q;
  logic         filter_valid_q;
  logic         update_valid_q;
  logic [PHASOR_LATENCY-1:0] filter_valid_d;
  logic [PHASOR_LATENCY-1:0] update_valid_d;

  logic signed [11:0] filter_cos;
  logic signed [11:0] filter_sin;
  logic signed [11:0] update_cos;
  logic signed [11:0] update_sin;

  // macros
  for (genvar k = 0; k < 2; k++) begin : g_macro
    eq_sram u_sram (
      .clk         (free_clk),
      .test_enable (test_enable),
      .ce          (macro_ce[k]),
      .we          (macro_we[k]),
      .addr        (macro_addr[k]),
      .wdata       (macro_wdata[k]),
      .rdata       (macro_rdata[k])
    );
  end

  // word registers, loaded in the cycle after each read
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      read_q[k] <= macro_ce[k] && !macro_we[k];
      read_word_q[k] <= macro_addr[k][0];
    end
  end

  // Each word register is a bank behind a clock gate that opens on its load.
  logic       state_word_load;
  logic [2:0] history_load;
  logic       state_word_clk;
  logic [2:0] history_clk;

  assign state_word_load = read_q[0] && !read_word_q[0];
  assign history_load[0] = read_q[0] && read_word_q[0];
  assign history_load[1] = read_q[1] && !read_word_q[1];
  assign history_load[2] = read_q[1] && read_word_q[1];

  eq_clock_gate u_cg_state (
    .clk         (clk),
    .enable      (state_word_load),
    .test_enable (test_enable),
    .gclk        (state_word_clk)
  );

  always_ff @(posedge state_word_clk) begin
    if (state_word_load) begin
      state_q <= macro_rdata[0][STATE_TOP:0];
    end
  end

  // Each older phase word is a register of its own, since an array written under three clocks
  // reads as a memory with three write clocks.
  for (genvar k = 0; k < 3; k++) begin : g_history
    logic [HISTORY_TOP:0] word_q;

    eq_clock_gate u_cg_history (
      .clk         (clk),
      .enable      (history_load[k]),
      .test_enable (test_enable),
      .gclk        (history_clk[k])
    );

    // word 1 of macro 0, then words 0 and 1 of macro 1
    always_ff @(posedge history_clk[k]) begin
      if (history_load[k]) begin
        word_q <= macro_rdata[k == 0 ? 0 : 1][HISTORY_TOP:0];
      end
    end

    assign history_q[k] = word_q;
  end

  // state of the frame
  assign state_enable = state_q[ENABLE_BIT];
  assign state_restart = state_q[RESTART_BIT] || state_q[INITIAL_BIT];
  assign state_requested = state_q[RESTART_BIT];
  assign delay = state_q[DELAY_LSB +: 6];

  // A restarting frame drops the error and the valid flags that it has read early. Its own
  // restart bit stays in state_q from the state load up to the last shifted write.
  // the error registers and the held result take one value per frame, each behind a gate
  logic error_frame_clk;
  logic error_stream_clk;
  logic result_clk;

  eq_clock_gate u_cg_error_frame (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (test_enable),
    .gclk        (error_frame_clk)
  );

  eq_clock_gate u_cg_error_stream (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (test_enable),
    .gclk        (error_stream_clk)
  );

  eq_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (restorer_valid),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge error_frame_clk) begin
    if (state_load) begin
      error_frame_q <= state_restart ? 24'd0 : state_q[ERROR_LSB +: 24];
    end
  end

  always_ff @(posedge error_stream_clk) begin
    if (error_load) begin
      error_stream_q <= error_frame_q;
    end
  end

  assign frame_error = error_stream_q;

  // restorer result, held until the late write, with no error and an invalid phase below LEVEL
  always_ff @(posedge result_clk) begin
    if (restorer_valid) begin
      result_phase_q <= restorer_phase;
      result_valid_q <= restorer_adapt;
      if (restorer_adapt) begin
        result_error_q <= {restorer_err_q, restorer_err_i};
      end else begin
        result_error_q <= '0;
      end
    end
  end

  // valid flags of the older words, shifted by one phase
  assign shifted_valid[0] = {history_q[0][206:VALID_LSB], state_q[240]} & {16{!state_restart}};
  assign shifted_valid[1] = {history_q[1][206:VALID_LSB], history_q[0][HISTORY_TOP]} & {16{!state_restart}};
  assign shifted_valid[2] = {history_q[2][206:VALID_LSB], history_q[1][HISTORY_TOP]} & {16{!state_restart}};

  // write data
  always_comb begin
    macro_wdata[0] = '0;
    macro_wdata[1] = '0;
    if (init_active) begin
      if (!macro_addr[0][0]) begin
        macro_wdata[0] = INITIAL_STATE;
      end
    end else begin
      if (write_late) begin
        // new phase, its flag and error, the rest as re-read less a restart carried out
        macro_wdata[0][STATE_TOP:0] = {state_q[INITIAL_BIT] && !late_restart,
                                       state_q[RESTART_BIT] && !late_requested,
                                       state_q[239:STATE_VALID_LSB] & {15{!late_restart}},
                                       result_valid_q,
                                       result_error_q,
                                       state_q[ENABLE_BIT:DELAY_LSB],
                                       state_q[179:0],
                                       result_phase_q};
      end else if (write_slot) begin
        macro_wdata[0][STATE_TOP:0] = {state_q[INITIAL_BIT],
                                       state_q[RESTART_BIT] || slot_wrestart,
                                       state_q[240:ERROR_LSB],
                                       slot_wenable,
                                       state_q[199:198],
                                       slot_wdelay,
                                       state_q[191:0]};
      end else begin
        macro_wdata[0][HISTORY_TOP:0] = {shifted_valid[0], history_q[0][179:0], state_q[191:180]};
      end

      // older words, shifted by one phase
      if (!macro_addr[1][0]) begin
        macro_wdata[1][HISTORY_TOP:0] = {shifted_valid[1], history_q[1][179:0], history_q[0][191:180]};
      end else begin
        macro_wdata[1][HISTORY_TOP:0] = {shifted_valid[2], history_q[2][179:0], history_q[1][191:180]};
      end
    end
  end

  // per-slot read data, valid while the access is acknowledged
  assign slot_rdelay = state_q[DELAY_LSB +: 6];
  assign slot_renable = state_q[ENABLE_BIT];

  // phase window p(n-4g) .. p(n-4g-19) with g = delay / 4, entry 0 of history being a dummy
  assign history = {180'd0, history_q[2][191:0], history_q[1][191:0], history_q[0][191:0], state_q[191:0],
                    12'd0};
  assign history_valid = {15'd0, history_q[2][HISTORY_TOP:VALID_LSB], history_q[1][HISTORY_TOP:VALID_LSB],
                          history_q[0][HISTORY_TOP:VALID_LSB], state_q[240:STATE_VALID_LSB], 1'b0};

  for (genvar g = 0; g < 16; g++) begin : g_window
    assign window_choice[g] = history[PHASE_BITS * 4 * g +: PHASE_BITS * WINDOW];
    assign valid_choice[g] = history_valid[4 * g +: WINDOW];
  end

  for (genvar e = 0; e < 5; e++) begin : g_head
    assign window_head[e] = window_q[PHASE_BITS * e +: PHASE_BITS];
  end

  // The window shifts by one phase per cycle, and the fine offset delay % 4 picks the
  // filter phase p(n-d-c) and the update phase p(n-1-d-c) out of its first five entries.
  always_ff @(posedge clk) begin
    if (window_load) begin
      window_q <= window_choice[delay[5:2]];
      window_valid_q <= valid_choice[delay[5:2]] & {WINDOW{!state_restart}};
      fine_q <= delay[1:0];
    end else begin
      window_q <= window_q >> PHASE_BITS;
      window_valid_q <= window_valid_q >> 1;
    end
    filter_phase_q <= window_head[3'(fine_q)];
    update_phase_q <= window_head[3'(fine_q) + 3'd1];
    filter_valid_q <= window_valid_q[3'(fine_q)];
    update_valid_q <= window_valid_q[3'(fine_q) + 3'd1];
  end

  // valid flags beside the phasor pipelines
  always_ff @(posedge clk) begin
    filter_valid_d <= {filter_valid_d[PHASOR_LATENCY-2:0], filter_valid_q};
    update_valid_d <= {update_valid_d[PHASOR_LATENCY-2:0], update_valid_q};
  end

  eq_phasor u_phasor_filter (
    .clk     (clk),
    .phase   (filter_phase_q),
    .cos_out (filter_cos),
    .sin_out (filter_sin)
  );

  eq_phasor u_phasor_update (
    .clk     (clk),
    .phase   (update_phase_q),
    .cos_out (update_cos),
    .sin_out (update_sin)
  );

  // an invalid phase gives a zero regressor, applied at the lanes' input registers
  assign fb_reg_filter = filter_valid_d[PHASOR_LATENCY-1] ? {filter_sin, filter_cos} : 24'd0;
  assign fb_reg_update = update_valid_d[PHASOR_LATENCY-1] ? {update_sin, update_cos} : 24'd0;

endmodule
