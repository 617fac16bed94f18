module vechta_eq #(
  parameter int FF_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic [33:0] west_smp,
  input  logic [33:0] west_res,
  output logic [33:0] east_smp,
  output logic [33:0] east_res,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // cycles from taking a sample to its first tap at the lanes
  localparam int STREAM_START = 11;
  localparam int LANES = FF_LANES + 1;
  localparam int TAG_WIDTH = 8;

  // core reset, two register stages
  logic rst_pin_q;
  logic rst_core_q;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_core_q <= rst_pin_q;
  end

  assign core_rst_n = rst_core_q;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // apb and register file
  logic        apb_req;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic        apb_write;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;
  logic        irq_level;

  logic        cfg_enable;
  logic [1:0]  cfg_antenna;
  logic [3:0]  cfg_step;
  logic [11:0] cfg_reference;
  logic [11:0] cfg_level;
  logic [6:0]  cfg_echo_slot;
  logic [5:0]  cfg_echo_first_lag;
  logic [11:0] cfg_echo_count;
  logic        echo_start;
  logic        echo_busy;
  logic        echo_done;
  logic [6:0]  echo_peak_lag;
  logic [31:0] echo_peak_value;
  logic        drop_input;
  logic        drop_busy;
  logic        drop_result;

  logic        slot_req;
  logic        slot_write;
  logic [6:0]  slot_index;
  logic [5:0]  slot_wdelay;
  logic        slot_wenable;
  logic        slot_wrestart;
  logic        slot_ack;
  logic [5:0]  slot_rdelay;
  logic        slot_renable;
  logic        regs_clock_enable;

  // clock gates
  logic gclk_datapath;
  logic gclk_echo;
  logic gclk_regs;
  logic datapath_enable;
  logic echo_enable;
  logic regs_enable;

  logic ready;
  logic init_active;
  logic pipeline_busy;
  logic in_fifo_not_empty;

  assign datapath_enable = pipeline_busy || in_fifo_not_empty || !core_rst_n || init_active;
  assign echo_enable = echo_busy || echo_start || !core_rst_n;
  assign regs_enable = regs_clock_enable || !core_rst_n;

  eq_clock_gate u_cg_datapath (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (gclk_datapath)
  );

  eq_clock_gate u_cg_echo (
    .clk         (clk),
    .enable      (echo_enable),
    .test_enable (scan_en),
    .gclk        (gclk_echo)
  );

  eq_clock_gate u_cg_regs (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gclk        (gclk_regs)
  );

  eq_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .apb_req    (apb_req),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_write  (apb_write),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_err   (core_err),
    .irq_level  (irq_level)
  );

  eq_regs u_regs (
    .clk                (clk),
    .gclk               (gclk_regs),
    .test_enable        (scan_en),
    .rst_n              (core_rst_n),
    .ready              (ready),
    .apb_req            (apb_req),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_write          (apb_write),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .core_err           (core_err),
    .cfg_enable         (cfg_enable),
    .cfg_antenna        (cfg_antenna),
    .cfg_step           (cfg_step),
    .cfg_reference      (cfg_reference),
    .cfg_level          (cfg_level),
    .cfg_echo_slot      (cfg_echo_slot),
    .cfg_echo_first_lag (cfg_echo_first_lag),
    .cfg_echo_count     (cfg_echo_count),
    .echo_start         (echo_start),
    .echo_busy          (echo_busy),
    .echo_done          (echo_done),
    .echo_peak_lag      (echo_peak_lag),
    .echo_peak_value    (echo_peak_value),
    .drop_input         (drop_input),
    .drop_busy          (drop_busy),
    .drop_result        (drop_result),
    .irq_level          (irq_level),
    .slot_req           (slot_req),
    .slot_write         (slot_write),
    .slot_index         (slot_index),
    .slot_wdelay        (slot_wdelay),
    .slot_wenable       (slot_wenable),
    .slot_wrestart      (slot_wrestart),
    .slot_ack           (slot_ack),
    .slot_rdelay        (slot_rdelay),
    .slot_renable       (slot_renable),
    .clock_enable       (regs_clock_enable)
  );

  // cascade and fifos
  logic        capture_push;
  logic [30:0] capture_data;
  logic        in_fifo_pop;
  logic [30:0] in_fifo_data;
  logic        result_push;
  logic [33:0] result_push_word;
  logic        result_valid;
  logic [33:0] result_word;
  logic        result_pop;

  eq_cascade u_cascade (
    .clk          (clk),
    .west_smp     (west_smp),
    .west_res     (west_res),
    .east_smp     (east_smp),
    .east_res     (east_res),
    .cfg_enable   (cfg_enable),
    .cfg_antenna  (cfg_antenna),
    .ready        (ready),
    .capture_push (capture_push),
    .capture_data (capture_data),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_pop   (result_pop)
  );

  eq_in_fifo u_in_fifo (
    .clk       (clk),
    .test_enable (scan_en),
    .rst_n     (core_rst_n),
    .push      (capture_push),
    .push_data (capture_data),
    .pop       (in_fifo_pop),
    .pop_data  (in_fifo_data),
    .not_empty (in_fifo_not_empty),
    .drop      (drop_input)
  );

  eq_res_fifo u_res_fifo (
    .clk       (clk),
    .test_enable (scan_en),
    .rst_n     (core_rst_n),
    .push      (result_push),
    .push_data (result_push_word),
    .pop       (result_pop),
    .pop_data  (result_word),
    .not_empty (result_valid),
    .drop      (drop_result)
  );

  // frame control
  logic [3:0]  frame_phase;
  logic [3:0]  frame_valid;
  logic [3:0]  frame_enable;
  logic [3:0]  frame_restart;
  logic [6:0]  frame_slot [4];
  logic [23:0] frame_sample;
  logic        state_enable;
  logic        state_restart;
  logic        state_requested;
  logic        state_load;
  logic        window_load;
  logic        error_load;
  logic        stream_valid;
  logic        stream_first;
  logic        stream_last;
  logic [3:0]  stream_step;
  logic [TAG_WIDTH-1:0] combine_tag;
  logic [11:0] restorer_reference;
  logic        restorer_adapt;
  logic [1:0]  phase_ce;
  logic [1:0]  phase_we;
  logic [7:0]  phase_addr [2];
  logic        phase_write_late;
  logic        phase_late_restart;
  logic        phase_late_requested;
  logic        phase_write_slot;

  eq_frame_ctrl #(
    .STREAM_START (STREAM_START)
  ) u_frame_ctrl (
    .clk                (clk),
    .test_enable        (scan_en),
    .rst_n              (core_rst_n),
    .ready              (ready),
    .init_active        (init_active),
    .pipeline_busy      (pipeline_busy),
    .fifo_not_empty     (in_fifo_not_empty),
    .fifo_data          (in_fifo_data),
    .fifo_pop           (in_fifo_pop),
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
    .state_requested    (state_requested),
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
    .phase_late_restart   (phase_late_restart),
    .phase_late_requested (phase_late_requested),
    .phase_write_slot   (phase_write_slot),
    .slot_req           (slot_req),
    .slot_write         (slot_write),
    .slot_index         (slot_index),
    .slot_ack           (slot_ack)
  );

  // stores
  logic [40*LANES-1:0]    tap_in;
  logic [40*LANES-1:0]    tap_out;
  logic [LANES-1:0]       tap_out_valid;
  logic [24*FF_LANES-1:0] ff_reg_filter;
  logic [24*FF_LANES-1:0] ff_reg_update;
  logic [23:0]            fb_reg_filter;
  logic [23:0]            fb_reg_update;
  logic [23:0]            frame_error;

  logic                   restorer_valid;
  logic [TAG_WIDTH-1:0]   restorer_tag;
  logic [11:0]            restorer_phase;
  logic [11:0]            restorer_envelope;
  logic signed [11:0]     restorer_err_i;
  logic signed [11:0]     restorer_err_q;

  eq_coef_store #(
    .FF_LANES     (FF_LANES),
    .STREAM_START (STREAM_START)
  ) u_coef_store (
    .clk           (gclk_datapath),
    .free_clk      (clk),
    .test_enable   (scan_en),
    .frame_phase   (frame_phase),
    .frame_valid   (frame_valid),
    .frame_enable  (frame_enable),
    .frame_restart (frame_restart),
    .frame_slot    (frame_slot),
    .tap_in        (tap_in),
    .tap_out       (tap_out),
    .tap_out_valid (tap_out_valid)
  );

  eq_hist_store #(
    .FF_LANES     (FF_LANES),
    .STREAM_START (STREAM_START)
  ) u_hist_store (
    .clk           (gclk_datapath),
    .free_clk      (clk),
    .test_enable   (scan_en),
    .frame_phase   (frame_phase),
    .frame_valid   (frame_valid),
    .frame_enable  (frame_enable),
    .frame_restart (frame_restart),
    .frame_slot    (frame_slot),
    .frame_sample  (frame_sample),
    .reg_filter    (ff_reg_filter),
    .reg_update    (ff_reg_update)
  );

  eq_phase_store u_phase_store (
    .clk            (gclk_datapath),
    .free_clk       (clk),
    .test_enable    (scan_en),
    .init_active    (init_active),
    .macro_ce       (phase_ce),
    .macro_we       (phase_we),
    .macro_addr     (phase_addr),
    .write_late     (phase_write_late),
    .write_slot     (phase_write_slot),
    .late_restart   (phase_late_restart),
    .late_requested (phase_late_requested),
    .state_load     (state_load),
    .window_load    (window_load),
    .error_load     (error_load),
    .state_enable   (state_enable),
    .state_restart  (state_restart),
    .state_requested (state_requested),
    .frame_error    (frame_error),
    .restorer_valid (restorer_valid),
    .restorer_adapt (restorer_adapt),
    .restorer_phase (restorer_phase),
    .restorer_err_i (restorer_err_i),
    .restorer_err_q (restorer_err_q),
    .slot_wdelay    (slot_wdelay),
    .slot_wenable   (slot_wenable),
    .slot_wrestart  (slot_wrestart),
    .slot_rdelay    (slot_rdelay),
    .slot_renable   (slot_renable),
    .fb_reg_filter  (fb_reg_filter),
    .fb_reg_update  (fb_reg_update)
  );

  // lanes
  logic [36*FF_LANES-1:0] ff_sum_i_flat;
  logic [36*FF_LANES-1:0] ff_sum_q_flat;
  logic [FF_LANES-1:0]    ff_sum_valid;
  logic signed [35:0]     ff_sum_i [FF_LANES];
  logic signed [35:0]     ff_sum_q [FF_LANES];
  logic signed [35:0]     fb_sum_i;
  logic signed [35:0]     fb_sum_q;
  logic                   fb_sum_valid;

  eq_lane #(
    .FEEDBACK (1'b0)
  ) u_lane_ff [FF_LANES-1:0] (
    .clk           (gclk_datapath),
    .in_valid      (stream_valid),
    .in_first      (stream_first),
    .in_last       (stream_last),
    .tap_in        (tap_in[40*FF_LANES-1:0]),
    .reg_update    (ff_reg_update),
    .reg_filter    (ff_reg_filter),
    .error         (frame_error),
    .step          (stream_step),
    .tap_out       (tap_out[40*FF_LANES-1:0]),
    .tap_out_valid (tap_out_valid[FF_LANES-1:0]),
    .sum_i         (ff_sum_i_flat),
    .sum_q         (ff_sum_q_flat),
    .sum_valid     (ff_sum_valid)
  );

  eq_lane #(
    .FEEDBACK (1'b1)
  ) u_lane_fb (
    .clk           (gclk_datapath),
    .in_valid      (stream_valid),
    .in_first      (stream_first),
    .in_last       (stream_last),
    .tap_in        (tap_in[40*FF_LANES +: 40]),
    .reg_update    (fb_reg_update),
    .reg_filter    (fb_reg_filter),
    .error         (frame_error),
    .step          (stream_step),
    .tap_out       (tap_out[40*FF_LANES +: 40]),
    .tap_out_valid (tap_out_valid[FF_LANES]),
    .sum_i         (fb_sum_i),
    .sum_q         (fb_sum_q),
    .sum_valid     (fb_sum_valid)
  );

  for (genvar l = 0; l < FF_LANES; l++) begin : g_sum
    assign ff_sum_i[l] = ff_sum_i_flat[36*l +: 36];
    assign ff_sum_q[l] = ff_sum_q_flat[36*l +: 36];
  end

  // every lane ends its frame in the same cycle, so the feedback lane's flag stands for all
  logic unused_sum_valid;

  assign unused_sum_valid = ^ff_sum_valid;

  // combine and restorer carry the frame's tag {enabled, slot}
  logic                 combine_valid;
  logic [TAG_WIDTH-1:0] combine_out_tag;
  logic signed [11:0]   y_i;
  logic signed [11:0]   y_q;

  eq_combine #(
    .FF_LANES  (FF_LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_combine (
    .clk       (gclk_datapath),
    .in_valid  (fb_sum_valid),
    .in_tag    (combine_tag),
    .ff_sum_i  (ff_sum_i),
    .ff_sum_q  (ff_sum_q),
    .fb_sum_i  (fb_sum_i),
    .fb_sum_q  (fb_sum_q),
    .out_valid (combine_valid),
    .out_tag   (combine_out_tag),
    .y_i       (y_i),
    .y_q       (y_q)
  );

  eq_restorer #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_restorer (
    .clk       (gclk_datapath),
    .in_valid  (combine_valid),
    .in_tag    (combine_out_tag),
    .y_i       (y_i),
    .y_q       (y_q),
    .reference (restorer_reference),
    .out_valid (restorer_valid),
    .out_tag   (restorer_tag),
    .phase     (restorer_phase),
    .envelope  (restorer_envelope),
    .err_i     (restorer_err_i),
    .err_q     (restorer_err_q)
  );

  // Results and envelopes count only once ready: the datapath has no reset and drains its
  // pipelines during the init sweep, when its clock is on.
  assign result_push = ready && combine_valid && combine_out_tag[TAG_WIDTH-1];
  assign result_push_word = {1'b1, cfg_antenna, combine_out_tag[6:0], y_q, y_i};

  // echo search on the envelope of every result
  logic env_valid;

  assign env_valid = ready && restorer_valid && restorer_tag[TAG_WIDTH-1];

  eq_echo u_echo (
    .clk           (gclk_echo),
    .rst_n         (core_rst_n),
    .start         (echo_start),
    .cfg_slot      (cfg_echo_slot),
    .cfg_first_lag (cfg_echo_first_lag),
    .cfg_count     (cfg_echo_count),
    .env_valid     (env_valid),
    .env_slot      (restorer_tag[6:0]),
    .envelope      (restorer_envelope),
    .busy          (echo_busy),
    .done          (echo_done),
    .peak_lag      (echo_peak_lag),
    .peak_value    (echo_peak_value)
  );

endmodule
