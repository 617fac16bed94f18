module eq_coef_store
  import eq_pkg::*;
#(
  parameter int FF_LANES = 2,
  parameter int STREAM_START = 11
) (
  input  logic                        clk,
  input  logic                        free_clk,
  input  logic                        test_enable,

  input  logic [3:0]                  frame_phase,
  input  logic [3:0]                  frame_valid,
  input  logic [3:0]                  frame_enable,
  input  logic [3:0]                  frame_restart,
  input  logic [6:0]                  frame_slot [4],

  output logic [40*(FF_LANES+1)-1:0]  tap_in,
  input  logic [40*(FF_LANES+1)-1:0]  tap_out,
  input  logic [FF_LANES:0]           tap_out_valid
);

  localparam int FRAME = 16;
  localparam int LANES = FF_LANES + 1;
  localparam int TAPS = FRAME * LANES;
  localparam int MACROS = FF_LANES + 2;
  localparam int WORDS = 2 * MACROS;
  localparam int IMAGE_BITS = 256 * WORDS;
  localparam int TAP_BITS = 40;

  // stream slot i = c * LANES + l holds the tap that lane l processes in stream cycle c
  function automatic int tap_offset(int i);
    if (FF_LANES <= 2) begin
      return 256 * (i / 6) + TAP_BITS * (i % 6);
    end
    return TAP_BITS * i;
  endfunction

  function automatic bit tap_in_word(int i, int w);
    return tap_offset(i) + TAP_BITS > 256 * w && tap_offset(i) < 256 * (w + 1);
  endfunction

  function automatic int first_cycle(int w);
    for (int i = 0; i < TAPS; i++) begin
      if (tap_in_word(i, w)) begin
        return i / LANES;
      end
    end
    return 0;
  endfunction

  function automatic int last_cycle(int w);
    int cycle;
    cycle = 0;
    for (int i = 0; i < TAPS; i++) begin
      if (tap_in_word(i, w)) begin
        cycle = i / LANES;
      end
    end
    return cycle;
  endfunction

  // A word is read three cycles before its first tap reaches a lane (macro, word register,
  // tap register) and written in the cycle after its last updated tap returns.
  function automatic int read_time(int w);
    return STREAM_START - 3 + first_cycle(w);
  endfunction

  function automatic int write_time(int w);
    return STREAM_START + last_cycle(w) + LANE_UPDATE_LATENCY + 1;
  endfunction

  function automatic logic [IMAGE_BITS-1:0] image_mask();
    logic [IMAGE_BITS-1:0] mask;
    mask = '0;
    for (int i = 0; i < TAPS; i++) begin
      mask[tap_offset(i) +: TAP_BITS] = '1;
    end
    return mask;
  endfunction

  // 1.0 at the centre feedforward tap, zero elsewhere
  function automatic logic [IMAGE_BITS-1:0] initial_image();
    logic [IMAGE_BITS-1:0] image;
    int centre;
    centre = 8 * FF_LANES;
    image = '0;
    image[tap_offset((centre % FRAME) * LANES + centre / FRAME) +: TAP_BITS] = 40'h00000_40000;
    return image;
  endfunction

  // Every macro sees exactly four accesses per frame (two reads, two write-backs). They must
  // fall on different cycles modulo the frame period, each word must stay in its register
  // until written back, reads must come after the state word has given the slot's enable,
  // and the last write must land before the slot can start its next frame.
  function automatic bit schedule_ok();
    int cycle [4];
    for (int k = 0; k < MACROS; k++) begin
      cycle[0] = read_time(2 * k) % FRAME;
      cycle[1] = read_time(2 * k + 1) % FRAME;
      cycle[2] = write_time(2 * k) % FRAME;
      cycle[3] = write_time(2 * k + 1) % FRAME;
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (cycle[a] == cycle[b]) begin
            return 1'b0;
          end
        end
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      if (read_time(w) < 4 || write_time(w) > 4 * FRAME) begin
        return 1'b0;
      end
      if (write_time(w) > read_time(w) + FRAME + 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  localparam bit SCHEDULE_OK = schedule_ok();

  localparam logic [IMAGE_BITS-1:0] IMAGE_MASK = image_mask();
  localparam logic [IMAGE_BITS-1:0] INITIAL_IMAGE = initial_image();
  localparam logic [3:0] SELECT_BASE = 4'((STREAM_START - 1) % FRAME);
  localparam int RESTART_TIME = STREAM_START - 2;
  localparam int RESTART_AGE = (RESTART_TIME - 1) / FRAME;
  localparam logic [3:0] RESTART_PHASE = 4'(RESTART_TIME % FRAME);

  initial begin
    assert (SCHEDULE_OK) else $error("coefficient macro schedule conflict");
  end

  logic [WORDS-1:0] read_now;
  logic [WORDS-1:0] load_now;
  logic [WORDS-1:0] write_now;
  logic [7:0]       word_addr [WORDS];
  logic [TAPS-1:0]  update_now;

  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_addr [MACROS];
  logic [255:0]      macro_wdata [MACROS];
  logic [255:0]      macro_rdata [MACROS];

  // coefficient image of the slot, words 2k and 2k+1 form the register of macro k
  logic [IMAGE_BITS-1:0] image_q;  // the word registers side by side
  logic [IMAGE_BITS-1:0] image_kept;

  logic [TAP_BITS-1:0] tap_choice [LANES][FRAME];
  logic [TAP_BITS-1:0] initial_choice [LANES][FRAME];
  logic [TAP_BITS-1:0] tap_q [LANES];
  logic [3:0] select;
  logic initial_q;

  // per-word schedule
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam int READ_TIME = read_time(w);
    localparam int WRITE_TIME = write_time(w);
    localparam int READ_AGE = (READ_TIME - 1) / FRAME;
    localparam int LOAD_AGE = READ_TIME / FRAME;
    localparam int WRITE_AGE = (WRITE_TIME - 1) / FRAME;
    localparam logic [3:0] READ_PHASE = 4'(READ_TIME % FRAME);
    localparam logic [3:0] LOAD_PHASE = 4'((READ_TIME + 1) % FRAME);
    localparam logic [3:0] WRITE_PHASE = 4'(WRITE_TIME % FRAME);

    assign read_now[w] = frame_valid[READ_AGE] && frame_enable[READ_AGE] && frame_phase == READ_PHASE;
    assign load_now[w] = frame_valid[LOAD_AGE] && frame_enable[LOAD_AGE] && frame_phase == LOAD_PHASE;
    assign write_now[w] = frame_valid[WRITE_AGE] && frame_enable[WRITE_AGE] && frame_phase == WRITE_PHASE;

    always_comb begin
      word_addr[w] = '0;
      if (read_now[w]) begin
        word_addr[w] = {frame_slot[READ_AGE], 1'(w % 2)};
      end
      if (write_now[w]) begin
        word_addr[w] = {frame_slot[WRITE_AGE], 1'(w % 2)};
      end
    end
  end

  // updated taps return in stream order, LANE_UPDATE_LATENCY cycles after they left
  for (genvar i = 0; i < TAPS; i++) begin : g_update
    localparam logic [3:0] UPDATE_PHASE = 4'((STREAM_START + i / LANES + LANE_UPDATE_LATENCY) % FRAME);

    assign update_now[i] = tap_out_valid[i % LANES] && frame_phase == UPDATE_PHASE;
  end

  // macros, at most one access each per cycle
  // The initialization sweep does not write them: a slot's first enabled frame carries out
  // the restart that the sweep leaves pending in its state word, streams the initial taps in
  // place of the words it reads, and writes the updated taps back.
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    always_comb begin
      macro_ce[k] = read_now[2*k] || read_now[2*k+1] || write_now[2*k] || write_now[2*k+1];
      macro_we[k] = write_now[2*k] || write_now[2*k+1];
      macro_addr[k] = word_addr[2*k] | word_addr[2*k+1];
      macro_wdata[k] = image_kept[256 * (2 * k + int'(write_now[2*k+1])) +: 256];
    end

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

  // word registers, loaded after a read and updated in place by the lanes
  // Each word register is a bank with a clock gate of its own, open on the union of its loads:
  // the load after the read and each return of one of its taps. The fields keep their own
  // selects, since they load in different cycles.
  logic [WORDS-1:0] word_load;
  logic [WORDS-1:0] word_clk;

  for (genvar w = 0; w < WORDS; w++) begin : g_bank
    logic [TAPS-1:0] returns;

    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      if (tap_in_word(i, w)) begin : g_in
        assign returns[i] = update_now[i];
      end else begin : g_out
        assign returns[i] = 1'b0;
      end
    end

    assign word_load[w] = load_now[w] || (|returns);

    eq_clock_gate u_cg_word (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (test_enable),
      .gclk        (word_clk[w])
    );

    logic [255:0] word_q;

    always_ff @(posedge word_clk[w]) begin
      if (load_now[w]) begin
        word_q <= macro_rdata[w/2];
      end
      // a tap that straddles two words (FF_LANES = 3) loads its part in each
      for (int i = 0; i < TAPS; i++) begin
        for (int b = 0; b < TAP_BITS; b++) begin
          if ((tap_offset(i) + b) / 256 == w && update_now[i]) begin
            word_q[tap_offset(i) + b - 256 * w] <= tap_out[TAP_BITS * (i % LANES) + b];
          end
        end
      end
    end

    assign image_q[256*w +: 256] = word_q;
  end

  // bits outside every tap field are written as zero and need no register
  assign image_kept = image_q & IMAGE_MASK;

  // tap registers towards the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < FRAME; c++) begin : g_cycle
      assign tap_choice[l][c] = image_q[tap_offset(c * LANES + l) +: TAP_BITS];
      assign initial_choice[l][c] = INITIAL_IMAGE[tap_offset(c * LANES + l) +: TAP_BITS];
    end
  end

  assign select = frame_phase - SELECT_BASE;

  // A restarting frame streams the initial taps in place of the words it has read. The lanes
  // return every tap of the image before its word is written back, so the words need no change.
  always_ff @(posedge clk) begin
    if (frame_phase == RESTART_PHASE) begin
      initial_q <= frame_restart[RESTART_AGE];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (initial_q) begin
        tap_q[l] <= initial_choice[l][select];
      end else begin
        tap_q[l] <= tap_choice[l][select];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_out
    assign tap_in[TAP_BITS*l +: TAP_BITS] = tap_q[l];
  end

endmodule
