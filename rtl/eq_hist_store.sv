module eq_hist_store #(
  parameter int FF_LANES = 2,
  parameter int STREAM_START = 11
) (
  input  logic                     clk,
  input  logic                     free_clk,
  input  logic                     test_enable,

  input  logic [3:0]               frame_phase,
  input  logic [3:0]               frame_valid,
  input  logic [3:0]               frame_enable,
  input  logic [3:0]               frame_restart,
  input  logic [6:0]               frame_slot [4],
  input  logic [23:0]              frame_sample,

  output logic [24*FF_LANES-1:0]   reg_filter,
  output logic [24*FF_LANES-1:0]   reg_update
);

  localparam int FRAME = 16;

  // Word 0 is read first because it feeds the first eight regressors. Both words then stay
  // in their registers for exactly one frame period, which covers the stream and the
  // write-back of the shifted words.
  localparam int READ_NEW = STREAM_START - 4;
  localparam int READ_OLD = STREAM_START - 3;
  localparam int WRITE_NEW = STREAM_START - 1;
  localparam int WRITE_OLD = STREAM_START;

  localparam int READ_NEW_AGE = (READ_NEW - 1) / FRAME;
  localparam int READ_OLD_AGE = (READ_OLD - 1) / FRAME;
  localparam int LOAD_NEW_AGE = READ_NEW / FRAME;
  localparam int LOAD_OLD_AGE = READ_OLD / FRAME;
  localparam int WRITE_NEW_AGE = (WRITE_NEW - 1) / FRAME;
  localparam int WRITE_OLD_AGE = (WRITE_OLD - 1) / FRAME;
  localparam logic [3:0] READ_NEW_PHASE = 4'(READ_NEW % FRAME);
  localparam logic [3:0] READ_OLD_PHASE = 4'(READ_OLD % FRAME);
  localparam logic [3:0] LOAD_NEW_PHASE = 4'((READ_NEW + 1) % FRAME);
  localparam logic [3:0] LOAD_OLD_PHASE = 4'((READ_OLD + 1) % FRAME);
  localparam logic [3:0] WRITE_NEW_PHASE = 4'(WRITE_NEW % FRAME);
  localparam logic [3:0] WRITE_OLD_PHASE = 4'(WRITE_OLD % FRAME);
  localparam logic [3:0] SELECT_BASE = 4'((STREAM_START - 1) % FRAME);

  logic read_new;
  logic read_old;
  logic load_new;
  logic load_old;
  logic write_new;
  logic write_old;
  logic [3:0] select;

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata [FF_LANES];
  logic [255:0] macro_rdata [FF_LANES];

  // samples 1..8 and 9..16 of each lane, sample j at position j % 8
  logic [191:0] new_q [FF_LANES];
  logic [191:0] old_q [FF_LANES];

  // x(n - 16l - j) for j = 0..16
  logic [23:0] sample [FF_LANES][17];

  logic [23:0] filter_q [FF_LANES];
  logic [23:0] update_q [FF_LANES];

  // fixed schedule, the same for every history macro
  assign read_new = frame_valid[READ_NEW_AGE] && frame_enable[READ_NEW_AGE] && frame_phase == READ_NEW_PHASE;
  assign read_old = frame_valid[READ_OLD_AGE] && frame_enable[READ_OLD_AGE] && frame_phase == READ_OLD_PHASE;
  assign load_new = frame_valid[LOAD_NEW_AGE] && frame_enable[LOAD_NEW_AGE] && frame_phase == LOAD_NEW_PHASE;
  assign load_old = frame_valid[LOAD_OLD_AGE] && frame_enable[LOAD_OLD_AGE] && frame_phase == LOAD_OLD_PHASE;
  assign write_new = frame_valid[WRITE_NEW_AGE] && frame_enable[WRITE_NEW_AGE] && frame_phase == WRITE_NEW_PHASE;
  assign write_old = frame_valid[WRITE_OLD_AGE] && frame_enable[WRITE_OLD_AGE] && frame_phase == WRITE_OLD_PHASE;

  // The initialization sweep does not write the macro: a slot's first enabled frame carries
  // out the restart that the sweep leaves pending, and clears the words in place of the read.
  always_comb begin
    macro_ce = read_new || read_old || write_new || write_old;
    macro_we = write_new || write_old;
    macro_addr = '0;
    if (read_new) begin
      macro_addr = {frame_slot[READ_NEW_AGE], 1'b0};
    end else if (read_old) begin
      macro_addr = {frame_slot[READ_OLD_AGE], 1'b1};
    end else if (write_new) begin
      macro_addr = {frame_slot[WRITE_NEW_AGE], 1'b0};
    end else if (write_old) begin
      macro_addr = {frame_slot[WRITE_OLD_AGE], 1'b1};
    end
  end

  for (genvar l = 0; l < FF_LANES; l++) begin : g_macro
    eq_sram u_sram (
      .clk         (free_clk),
      .test_enable (test_enable),
      .ce          (macro_ce),
      .we          (macro_we),
      .addr        (macro_addr),
      .wdata       (macro_wdata[l]),
      .rdata       (macro_rdata[l])
    );
  end

  // word registers, cleared in place of the read words by a restarting frame
  // Each is a bank behind a clock gate that opens on its one load per frame.
  logic new_clk;
  logic old_clk;

  eq_clock_gate u_cg_new (
    .clk         (clk),
    .enable      (load_new),
    .test_enable (test_enable),
    .gclk        (new_clk)
  );

  eq_clock_gate u_cg_old (
    .clk         (clk),
    .enable      (load_old),
    .test_enable (test_enable),
    .gclk        (old_clk)
  );

  always_ff @(posedge new_clk) begin
    for (int l = 0; l < FF_LANES; l++) begin
      if (load_new) begin
        new_q[l] <= frame_restart[LOAD_NEW_AGE] ? 192'd0 : macro_rdata[l][191:0];
      end
    end
  end

  always_ff @(posedge old_clk) begin
    for (int l = 0; l < FF_LANES; l++) begin
      if (load_old) begin
        old_q[l] <= frame_restart[LOAD_OLD_AGE] ? 192'd0 : macro_rdata[l][191:0];
      end
    end
  end

  // sample view of each lane
  for (genvar l = 0; l < FF_LANES; l++) begin : g_lane
    if (l == 0) begin : g_first
      assign sample[l][0] = frame_sample;
    end else begin : g_chained
      assign sample[l][0] = old_q[l-1][23:0];
    end
    for (genvar j = 1; j <= 16; j++) begin : g_sample
      if (j <= 8) begin : g_new
        assign sample[l][j] = new_q[l][24 * (j % 8) +: 24];
      end else begin : g_old
        assign sample[l][j] = old_q[l][24 * (j % 8) +: 24];
      end
    end

    // shifted words, x(n - 16l) enters at sample 1
    always_comb begin
      macro_wdata[l] = '0;
      for (int j = 1; j <= 8; j++) begin
        if (write_new) begin
          macro_wdata[l][24 * (j % 8) +: 24] = sample[l][j-1];
        end else begin
          macro_wdata[l][24 * (j % 8) +: 24] = sample[l][j+7];
        end
      end
    end
  end

  // regressors, x(n-k) for the filter and x(n-1-k) for the update
  assign select = frame_phase - SELECT_BASE;

  always_ff @(posedge clk) begin
    for (int l = 0; l < FF_LANES; l++) begin
      filter_q[l] <= sample[l][5'(select)];
      update_q[l] <= sample[l][5'(select) + 5'd1];
    end
  end

  for (genvar l = 0; l < FF_LANES; l++) begin : g_out
    assign reg_filter[24*l +: 24] = filter_q[l];
    assign reg_update[24*l +: 24] = update_q[l];
  end

endmodule
