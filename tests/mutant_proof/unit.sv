module mutant_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_not_empty,
  input  logic [30:0] fifo_data,
  input  logic [3:0]  cfg_step,
  input  logic [11:0] cfg_reference,
  input  logic [11:0] cfg_level,
  input  logic        state_enable,
  input  logic        state_restart,
  input  logic        slot_req,
  input  logic        slot_write,
  input  logic [6:0]  slot_index,
  input  logic [23:0] reg_update_ff,
  input  logic [23:0] reg_filter_ff,
  input  logic [23:0] reg_update_fb,
  input  logic [23:0] reg_filter_fb,
  input  logic [23:0] frame_error,
  input  logic [79:0] tap_out_design,
  input  logic [79:0] tap_out_mutant
);

  logic        ready;
  logic        init_active;
  logic [7:0]  init_addr;
  logic        pipeline_busy;
  logic        fifo_pop;
  logic        drop_busy;
  logic [3:0]  frame_phase;
  logic [3:0]  frame_valid;
  logic [3:0]  frame_enable;
  logic [3:0]  frame_restart;
  logic [6:0]  frame_slot [4];
  logic [23:0] frame_sample;
  logic        state_load;
  logic        window_load;
  logic        error_load;
  logic        stream_valid;
  logic        stream_first;
  logic        stream_last;
  logic [3:0]  stream_step;
  logic [7:0]  combine_tag;
  logic [11:0] restorer_reference;
  logic        restorer_adapt;
  logic [1:0]  phase_ce;
  logic [1:0]  phase_we;
  logic [7:0]  phase_addr [2];
  logic        phase_write_late;
  logic        phase_late_restart;
  logic        phase_write_slot;
  logic        slot_ack;

  eq_frame_ctrl #(
    .STREAM_START (11)
  ) u_frame_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .ready              (ready),
    .init_active        (init_active),
    .init_addr          (init_addr),
    .pipeline_busy      (pipeline_busy),
    .fifo_not_empty     (fifo_not_empty),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .drop_busy          (drop_busy),
    .cfg_step           (cfg_step),
    .cfg_reference      (cfg_reference),
    .cfg_level          (cfg_level),
    .frame_phase        (frame_phase),
    .frame_valid        (frame_valid),
    .frame_enable       (frame_enable),
    .frame_restart      (frame_restart),
    .frame_slot         (frame_slot),
    .frame_sample       (frame_sample),
    .state_enable       (state_enable),
    .state_restart      (state_restart),
    .state_load         (state_load),
    .window_load        (window_load),
    .error_load         (error_load),
    .stream_valid       (stream_valid),
    .stream_first       (stream_first),
    .stream_last        (stream_last),
    .stream_step        (stream_step),
    .combine_tag        (combine_tag),
    .restorer_reference (restorer_reference),
    .restorer_adapt     (restorer_adapt),
    .phase_ce           (phase_ce),
    .phase_we           (phase_we),
    .phase_addr         (phase_addr),
    .phase_write_late   (phase_write_late),
    .phase_late_restart (phase_late_restart),
    .phase_write_slot   (phase_write_slot),
    .slot_req           (slot_req),
    .slot_write         (slot_write),
    .slot_index         (slot_index),
    .slot_ack           (slot_ack)
  );

  // datapath clock, enabled as in the top
  logic gclk;
  logic datapath_enable;

  assign datapath_enable = pipeline_busy || fifo_not_empty || !rst_n || init_active;

  eq_clock_gate u_cg_datapath (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // coefficient stores
  logic [79:0] tap_in_design;
  logic [79:0] tap_in_mutant;
  logic [1:0]  tap_out_valid;

  eq_coef_store #(
    .FF_LANES     (1),
    .STREAM_START (11)
  ) u_design (
    .clk           (gclk),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .frame_phase   (frame_phase),
    .frame_valid   (frame_valid),
    .frame_enable  (frame_enable),
    .frame_restart (frame_restart),
    .frame_slot    (frame_slot),
    .tap_in        (tap_in_design),
    .tap_out       (tap_out_design),
    .tap_out_valid (tap_out_valid)
  );

  eq_coef_store_mutant #(
    .FF_LANES     (1),
    .STREAM_START (11)
  ) u_mutant (
    .clk           (gclk),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .frame_phase   (frame_phase),
    .frame_valid   (frame_valid),
    .frame_enable  (frame_enable),
    .frame_restart (frame_restart),
    .frame_slot    (frame_slot),
    .tap_in        (tap_in_mutant),
    .tap_out       (tap_out_mutant),
    .tap_out_valid (tap_out_valid)
  );

  // lanes, for their valid flags alone
  logic signed [35:0] unused_sum [4];
  logic [1:0] unused_sum_valid;
  logic [79:0] unused_tap_out;

  eq_lane #(
    .FEEDBACK (1'b0)
  ) u_lane_ff (
    .clk           (gclk),
    .in_valid      (stream_valid),
    .in_first      (stream_first),
    .in_last       (stream_last),
    .tap_in        (tap_in_design[39:0]),
    .reg_update    (reg_update_ff),
    .reg_filter    (reg_filter_ff),
    .error         (frame_error),
    .step          (stream_step),
    .tap_out       (unused_tap_out[39:0]),
    .tap_out_valid (tap_out_valid[0]),
    .sum_i         (unused_sum[0]),
    .sum_q         (unused_sum[1]),
    .sum_valid     (unused_sum_valid[0])
  );

  eq_lane #(
    .FEEDBACK (1'b1)
  ) u_lane_fb (
    .clk           (gclk),
    .in_valid      (stream_valid),
    .in_first      (stream_first),
    .in_last       (stream_last),
    .tap_in        (tap_in_design[79:40]),
    .reg_update    (reg_update_fb),
    .reg_filter    (reg_filter_fb),
    .error         (frame_error),
    .step          (stream_step),
    .tap_out       (unused_tap_out[79:40]),
    .tap_out_valid (tap_out_valid[1]),
    .sum_i         (unused_sum[2]),
    .sum_q         (unused_sum[3]),
    .sum_valid     (unused_sum_valid[1])
  );

  // both stores are assumed to read equal words and to get equal taps back from each lane
  // while its output is valid, which the macros and the lane lemma give while the guarantees hold
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      assume (u_mutant.macro_rdata[k] == u_design.macro_rdata[k]);
    end
    for (int l = 0; l < 2; l++) begin
      if (tap_out_valid[l]) begin
        assume (tap_out_mutant[40*l +: 40] == tap_out_design[40*l +: 40]);
      end
    end
  end

  // common start, core reset in the first cycle
  logic formal_start = 1'b1;

  always_ff @(posedge clk) begin
    formal_start <= 1'b0;
  end

  always_comb begin
`ifdef MIDFRAME_START
    // sanity runs only: start in the stream of an enabled frame of age 1 just before its load
    // of word 3, so that the read, the update and the write-back lie within a short bound
    if (formal_start) begin
      assume (rst_n && u_frame_ctrl.ready_q && !u_frame_ctrl.init_q);
      assume (frame_phase == 4'd1 && frame_valid == 4'b0010 && frame_enable[1] && !frame_restart[1]);
      assume (stream_valid && u_frame_ctrl.stream_count_q == 4'd6);
      for (int d = 0; d < 6; d++) begin
        assume (u_lane_ff.valid_d[d] && u_lane_fb.valid_d[d]);
      end
    end
`else
    if (formal_start) begin
      assume (!rst_n);
    end
`endif
    if (formal_start) begin
      assume (u_mutant.image_kept == u_design.image_kept);
      assume (u_mutant.tap_q[0] == u_design.tap_q[0]);
      assume (u_mutant.tap_q[1] == u_design.tap_q[1]);
      assume (u_mutant.initial_q == u_design.initial_q);
    end
  end

  // guarantees to the lanes and the macros
  always_comb begin
    if (stream_valid) begin
      assert (tap_in_mutant == tap_in_design);
    end
    for (int k = 0; k < 3; k++) begin
      assert (u_mutant.macro_ce[k] == u_design.macro_ce[k]);
      assert (u_mutant.macro_we[k] == u_design.macro_we[k]);
      assert (u_mutant.macro_addr[k] == u_design.macro_addr[k]);
      if (u_design.macro_ce[k] && u_design.macro_we[k]) begin
        assert (u_mutant.macro_wdata[k] == u_design.macro_wdata[k]);
      end
    end
  end

  // induction invariants
  localparam int HELD_BIT = 3 * 256 + 2 * 40 + 22;

  logic [3:0] phase;
  logic       young;
  logic       old;
  logic       held_differs;
  logic       tap_differs;

  assign phase = frame_phase;
  assign young = frame_valid[0] && frame_enable[0];
  assign old = frame_valid[1] && frame_enable[1];
  assign held_differs = u_mutant.image_kept[HELD_BIT] != u_design.image_kept[HELD_BIT];
  assign tap_differs = u_mutant.tap_q[0][22] != u_design.tap_q[0][22];

`ifndef NO_INVARIANTS
  // from the first edge, once the reset has been taken
  always_comb if (!formal_start) begin
    // every other bit agrees (bits outside the tap fields have no register)
    assert ((u_mutant.image_kept ^ u_design.image_kept) == (held_differs ? 1536'(1) << HELD_BIT : 1536'(0)));
    assert (u_mutant.tap_q[1] == u_design.tap_q[1]);
    assert ((u_mutant.tap_q[0] ^ u_design.tap_q[0]) == (tap_differs ? 40'(1) << 22 : 40'(0)));
    assert (u_mutant.initial_q == u_design.initial_q);

    // no frame and no stream before the core is ready
    if (!u_frame_ctrl.ready_q) begin
      assert (frame_valid == 4'd0);
      assert (!stream_valid);
    end

    // a stream belongs to the frame of the right age, at the right count
    if (stream_valid) begin
      assert (u_frame_ctrl.stream_count_q == 4'(phase - 4'd11));
      if (phase >= 4'd11 || phase == 4'd0) begin
        assert (young);
      end else begin
        assert (old);
      end
    end
    if (young && (phase >= 4'd11 || phase == 4'd0)) begin
      assert (stream_valid);
    end
    if (old && phase >= 4'd1 && phase <= 4'd10) begin
      assert (stream_valid);
    end

    // the held bit between load and read, and between update and write-back
    if (old && phase == 4'd3) begin
      assert (held_differs);
    end
    if (old && phase == 4'd4) begin
      assert (!held_differs);
    end
    if (old && phase == 4'd10) begin
      assert (held_differs);
    end
    if (old && phase == 4'd11) begin
      assert (!held_differs);
    end
  end
`endif

`ifdef MIDFRAME_START
  always_comb begin
    cover (old && phase == 4'd5 && stream_valid && u_frame_ctrl.stream_count_q == 4'd10);
    cover (old && phase == 4'd10 && held_differs);
    cover (old && phase == 4'd11 && u_design.write_now[3] && u_design.macro_we[1] && !init_active);
  end
`endif

endmodule
