module eq_frame_ctrl
  import eq_pkg::*;
#(
  parameter int STREAM_START = 11
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  output logic        ready,
  output logic        init_active,
  output logic        pipeline_busy,

  input  logic        fifo_not_empty,
  input  logic [30:0] fifo_data,
  output logic        fifo_pop,
  output logic        drop_busy,

  input  logic [3:0]  cfg_step,
  input  logic [11:0] cfg_reference,
  input  logic [11:0] cfg_level,

  output logic [3:0]  frame_phase,
  output logic [3:0]  frame_valid,
  output logic [3:0]  frame_enable,
  output logic [3:0]  frame_restart,
  output logic [6:0]  frame_slot [4],
  output logic [23:0] frame_sample,

  input  logic        state_enable,
  input  logic        state_restart,
  input  logic        state_requested,
  output logic        state_load,
  output logic        window_load,
  output logic        error_load,

  output logic        stream_valid,
  output logic        stream_first,
  output logic        stream_last,
  output logic [3:0]  stream_step,

  output logic [7:0]  combine_tag,
  output logic [11:0] restorer_reference,
  output logic        restorer_adapt,

  output logic [1:0]  phase_ce,
  output logic [1:0]  phase_we,
  output logic [7:0]  phase_addr [2],
  output logic        phase_write_late,
  output logic        phase_late_restart,
  output logic        phase_late_requested,
  output logic        phase_write_slot,

  input  logic        slot_req,
  input  logic        slot_write,
  input  logic [6:0]  slot_index,
  output logic        slot_ack
);

  localparam int FRAME = 16;
  localparam int AGES = 4;
  localparam int IN_FLIGHT_AGES = AGES - 1;

  // frame times, in cycles from the cycle that takes the sample
  localparam int STATE_READ = 1;
  localparam int HISTORY_READ = 2;
  localparam int STATE_VALID = 3;
  localparam int SHIFT_WRITE = 4;
  localparam int SHIFT_WRITE_LAST = 5;
  localparam int WINDOW_LOAD = STREAM_START - PHASOR_LATENCY - 2;
  localparam int STREAM_BEGIN = STREAM_START - 1;
  localparam int SUM_TIME = STREAM_START + FRAME - 1 + LANE_SUM_LATENCY;
  localparam int RESTORER_IN = SUM_TIME + COMBINE_LATENCY;
  localparam int RESTORER_OUT = RESTORER_IN + RESTORER_LATENCY;
  localparam int LATE_READ = 54;
  localparam int LATE_WRITE = LATE_READ + 2;

  // per-slot access, both in every frame period
  localparam logic [3:0] SLOT_READ_PHASE = 4'd10;
  localparam logic [3:0] SLOT_WRITE_PHASE = 4'd12;

  localparam int STREAM_AGE = (STREAM_BEGIN - 1) / FRAME;
  localparam int WINDOW_AGE = (WINDOW_LOAD - 1) / FRAME;
  localparam int SUM_AGE = (SUM_TIME - 1) / FRAME;
  localparam int RESTORER_AGE = (RESTORER_IN - 1) / FRAME;
  localparam int RESULT_AGE = (RESTORER_OUT - 1) / FRAME;
  localparam int LATE_AGE = (LATE_READ - 1) / FRAME;
  localparam logic [3:0] STREAM_PHASE = 4'(STREAM_BEGIN % FRAME);
  localparam logic [3:0] WINDOW_PHASE = 4'(WINDOW_LOAD % FRAME);
  localparam logic [3:0] LATE_READ_PHASE = 4'(LATE_READ % FRAME);
  localparam logic [3:0] LATE_WRITE_PHASE = 4'(LATE_WRITE % FRAME);

  // The word-0 register of the phase store is shared by the frame's state read, the late
  // read-modify-write and the per-slot access, so the three load cycles (2, 7, 11) must not
  // fall into another user's window, and the macro 0 access cycles must all differ.
  function automatic bit schedule_ok();
    int used [7];
    used[0] = STATE_READ;
    used[1] = HISTORY_READ;
    used[2] = SHIFT_WRITE;
    used[3] = LATE_READ % FRAME;
    used[4] = LATE_WRITE % FRAME;
    used[5] = int'(SLOT_READ_PHASE);
    used[6] = int'(SLOT_WRITE_PHASE);
    for (int a = 0; a < 7; a++) begin
      for (int b = a + 1; b < 7; b++) begin
        if (used[a] == used[b]) begin
          return 1'b0;
        end
      end
    end
    if ((LATE_READ + 1) % FRAME == STATE_VALID - 1 || (LATE_READ + 1) % FRAME == STATE_VALID) begin
      return 1'b0;
    end
    if (WINDOW_LOAD < SHIFT_WRITE || STREAM_BEGIN < SHIFT_WRITE) begin
      return 1'b0;
    end
    if (LATE_WRITE <= RESTORER_OUT || LATE_WRITE > AGES * FRAME) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  localparam bit SCHEDULE_OK = schedule_ok();

  initial begin
    assert (SCHEDULE_OK) else $error("phase macro schedule conflict");
  end

  logic        init_q;
  logic [7:0]  init_addr_q;
  logic        ready_q;
  logic [3:0]  phase_q;
  logic [AGES-1:0] valid_q;
  logic [AGES-1:0] enable_q;
  logic [AGES-1:0] restart_q;
  logic [AGES-1:0] requested_q;
  logic [AGES-1:0] adapt_q;
  logic [6:0]  slot_q [AGES];
  logic [3:0]  step_q [AGES];
  logic [11:0] reference_q [AGES];
  logic [23:0] sample_q;
  logic        drop_busy_q;
  logic        stream_valid_q;
  logic        stream_first_q;
  logic        stream_last_q;
  logic [3:0]  stream_count_q;
  logic [3:0]  stream_step_q;
  logic        slot_busy_q;
  logic        slot_ack_q;

  logic        frame_boundary;
  logic        take;
  logic        in_flight;
  logic        start;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic        level_reached;
  logic        stream_begin;
  logic        read_state;
  logic        read_history;
  logic        shift_write;
  logic        shift_write_last;
  logic        late_read;
  logic        late_write;
  logic        slot_read;
  logic        slot_write_now;

  // init sweep, then ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_q <= 1'b1;
      init_addr_q <= '0;
      ready_q <= 1'b0;
    end else if (init_q) begin
      init_addr_q <= init_addr_q + 8'd1;
      if (init_addr_q == 8'hFF) begin
        init_q <= 1'b0;
        ready_q <= 1'b1;
      end
    end
  end

  assign init_active = init_q && rst_n;
  assign ready = ready_q;

  // frame phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (ready_q) begin
      phase_q <= phase_q + 4'd1;
    end
  end

  assign frame_boundary = ready_q && phase_q == 4'd0;

  // sample intake and in-flight check
  assign take = frame_boundary && fifo_not_empty;

  always_comb begin
    in_flight = 1'b0;
    for (int a = 0; a < IN_FLIGHT_AGES; a++) begin
      if (valid_q[a] && slot_q[a] == fifo_data[30:24]) begin
        in_flight = 1'b1;
      end
    end
  end

  assign start = take && !in_flight;
  assign fifo_pop = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_busy_q <= 1'b0;
    end else begin
      drop_busy_q <= take && in_flight;
    end
  end

  assign drop_busy = drop_busy_q;

  // input level gate with LEVEL as at t = 0, max(|xI|, |xQ|) is below it when both parts are
  assign magnitude_i = fifo_data[11] ? 12'd0 - fifo_data[11:0] : fifo_data[11:0];
  assign magnitude_q = fifo_data[23] ? 12'd0 - fifo_data[23:12] : fifo_data[23:12];
  assign level_reached = !(magnitude_i < cfg_level && magnitude_q < cfg_level);

  // frame records by age, shifted at every frame boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (frame_boundary) begin
      valid_q <= {valid_q[AGES-2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_boundary) begin
      for (int a = AGES - 1; a > 0; a--) begin
        enable_q[a] <= enable_q[a-1];
        restart_q[a] <= restart_q[a-1];
        requested_q[a] <= requested_q[a-1];
      end
      enable_q[0] <= 1'b0;
      restart_q[0] <= 1'b0;
      requested_q[0] <= 1'b0;
    end else if (state_load) begin
      enable_q[0] <= state_enable;
      restart_q[0] <= state_restart;
      requested_q[0] <= state_requested;
    end
  end

  // The records that change only at a frame boundary, and the sample taken there, are one
  // bank behind a clock gate that opens at each boundary.
  logic records_clk;

  eq_clock_gate u_cg_records (
    .clk         (clk),
    .enable      (frame_boundary),
    .test_enable (test_enable),
    .gclk        (records_clk)
  );

  always_ff @(posedge records_clk) begin
    if (frame_boundary) begin
      for (int a = AGES - 1; a > 0; a--) begin
        adapt_q[a] <= adapt_q[a-1];
        slot_q[a] <= slot_q[a-1];
        step_q[a] <= step_q[a-1];
        reference_q[a] <= reference_q[a-1];
      end
      adapt_q[0] <= level_reached;
      slot_q[0] <= fifo_data[30:24];
      step_q[0] <= cfg_step;
      reference_q[0] <= cfg_reference;
    end
    if (start) begin
      sample_q <= fifo_data[23:0];
    end
  end

  assign frame_phase = phase_q;
  assign frame_valid = valid_q;
  assign frame_enable = enable_q;
  assign frame_restart = restart_q;
  assign frame_slot = slot_q;
  assign frame_sample = sample_q;

  // phase store strobes
  assign state_load = valid_q[0] && phase_q == 4'(STATE_VALID);
  assign window_load = valid_q[WINDOW_AGE] && enable_q[WINDOW_AGE] && phase_q == WINDOW_PHASE;
  assign error_load = stream_begin;

  // lane stream
  assign stream_begin = valid_q[STREAM_AGE] && enable_q[STREAM_AGE] && phase_q == STREAM_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid_q <= 1'b0;
      stream_first_q <= 1'b0;
      stream_last_q <= 1'b0;
      stream_count_q <= '0;
    end else begin
      stream_first_q <= stream_begin;
      stream_last_q <= stream_valid_q && stream_count_q == 4'd14;
      if (stream_begin) begin
        stream_valid_q <= 1'b1;
        stream_count_q <= '0;
      end else if (stream_valid_q) begin
        stream_count_q <= stream_count_q + 4'd1;
        if (stream_count_q == 4'd15) begin
          stream_valid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_begin) begin
      stream_step_q <= step_q[STREAM_AGE];
    end
  end

  assign stream_valid = stream_valid_q;
  assign stream_first = stream_first_q;
  assign stream_last = stream_last_q;
  assign stream_step = stream_step_q;

  // result tag and reference, read from the record of the frame that is summed
  assign combine_tag = {valid_q[SUM_AGE] && enable_q[SUM_AGE], slot_q[SUM_AGE]};
  assign restorer_reference = reference_q[RESTORER_AGE];
  assign restorer_adapt = adapt_q[RESULT_AGE];

  // phase macro schedule
  assign read_state = valid_q[0] && phase_q == 4'(STATE_READ);
  assign read_history = valid_q[0] && phase_q == 4'(HISTORY_READ);
  assign shift_write = valid_q[0] && enable_q[0] && phase_q == 4'(SHIFT_WRITE);
  assign shift_write_last = valid_q[0] && enable_q[0] && phase_q == 4'(SHIFT_WRITE_LAST);
  assign late_read = valid_q[LATE_AGE] && enable_q[LATE_AGE] && phase_q == LATE_READ_PHASE;
  assign late_write = valid_q[LATE_AGE] && enable_q[LATE_AGE] && phase_q == LATE_WRITE_PHASE;
  assign slot_read = ready_q && slot_req && !slot_busy_q && phase_q == SLOT_READ_PHASE;
  assign slot_write_now = slot_busy_q && slot_write && phase_q == SLOT_WRITE_PHASE;

  // The initialization sweep writes only the state words (macro 0, even addresses), each with
  // the initial flag, from which the slot's first enabled frame starts (see eq_phase_store).
  always_comb begin
    phase_ce[0] = (init_active && !init_addr_q[0]) || read_state || read_history || shift_write || late_read
               || late_write || slot_read || slot_write_now;
    phase_we[0] = (init_active && !init_addr_q[0]) || shift_write || late_write || slot_write_now;
    phase_addr[0] = '0;
    if (init_active) begin
      phase_addr[0] = init_addr_q;
    end else if (read_state) begin
      phase_addr[0] = {slot_q[0], 1'b0};
    end else if (read_history || shift_write) begin
      phase_addr[0] = {slot_q[0], 1'b1};
    end else if (late_read || late_write) begin
      phase_addr[0] = {slot_q[LATE_AGE], 1'b0};
    end else if (slot_read || slot_write_now) begin
      phase_addr[0] = {slot_index, 1'b0};
    end
  end

  always_comb begin
    phase_ce[1] = read_state || read_history || shift_write || shift_write_last;
    phase_we[1] = shift_write || shift_write_last;
    phase_addr[1] = {slot_q[0], read_history || shift_write_last};
  end

  assign phase_write_late = late_write;
  assign phase_late_restart = restart_q[LATE_AGE];
  assign phase_late_requested = requested_q[LATE_AGE];
  assign phase_write_slot = slot_write_now;

  // per-slot access: read in one free cycle, write back two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= 1'b0;
      slot_ack_q <= 1'b0;
    end else begin
      slot_ack_q <= slot_busy_q && phase_q == SLOT_WRITE_PHASE;
      if (slot_read) begin
        slot_busy_q <= 1'b1;
      end else if (phase_q == SLOT_WRITE_PHASE) begin
        slot_busy_q <= 1'b0;
      end
    end
  end

  assign slot_ack = slot_ack_q;

  // datapath clock request
  assign pipeline_busy = (|valid_q) || slot_busy_q || slot_req;

endmodule
