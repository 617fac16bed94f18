module eq_regs (
  input  logic        clk,
  input  logic        gclk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        apb_req,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic        apb_write,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_err,
  output logic        cfg_enable,
  output logic [1:0]  cfg_antenna,
  output logic [3:0]  cfg_step,
  output logic [11:0] cfg_reference,
  output logic [11:0] cfg_level,
  output logic [6:0]  cfg_echo_slot,
  output logic [5:0]  cfg_echo_first_lag,
  output logic [11:0] cfg_echo_count,
  output logic        echo_start,
  input  logic        echo_busy,
  input  logic        echo_done,
  input  logic [6:0]  echo_peak_lag,
  input  logic [31:0] echo_peak_value,
  input  logic        drop_input,
  input  logic        drop_busy,
  input  logic        drop_result,
  output logic        irq_level,
  output logic        slot_req,
  output logic        slot_write,
  output logic [6:0]  slot_index,
  output logic [5:0]  slot_wdelay,
  output logic        slot_wenable,
  output logic        slot_wrestart,
  input  logic        slot_ack,
  input  logic [5:0]  slot_rdelay,
  input  logic        slot_renable,
  output logic        clock_enable
);

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STEP        = 12'h004;
  localparam logic [11:0] ADDR_REF         = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_LEVEL       = 12'h018;
  localparam logic [11:0] ADDR_ECHO_CFG    = 12'h020;
  localparam logic [11:0] ADDR_ECHO_COUNT  = 12'h024;
  localparam logic [11:0] ADDR_ECHO_START  = 12'h028;
  localparam logic [11:0] ADDR_ECHO_LAG    = 12'h02C;
  localparam logic [11:0] ADDR_ECHO_PEAK   = 12'h030;
  localparam logic [11:0] ADDR_DROP_INPUT  = 12'h040;
  localparam logic [11:0] ADDR_DROP_BUSY   = 12'h044;
  localparam logic [11:0] ADDR_DROP_RESULT = 12'h048;

  localparam logic [5:0] DELAY_MAX = 6'd48;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_SLOT,
    STATE_RESPOND
  } state_e;

  state_e      state_q;
  logic        req_sync;
  logic [6:0]  settle_count_q;
  logic        settled;
  logic        abandoned_q;
  logic        answer;
  logic [11:0] cmd_addr_q;
  logic [13:0] cmd_wdata_q;
  logic        unused_wdata;
  logic        cmd_write_q;
  logic        irq_enable_q;
  logic        irq_status_q;
  logic [15:0] drop_input_count_q;
  logic [15:0] drop_busy_count_q;
  logic [15:0] drop_result_count_q;

  logic hit_ctrl;
  logic hit_step;
  logic hit_ref;
  logic hit_status;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_level;
  logic hit_echo_cfg;
  logic hit_echo_count;
  logic hit_echo_start;
  logic hit_echo_lag;
  logic hit_echo_peak;
  logic hit_drop_input;
  logic hit_drop_busy;
  logic hit_drop_result;
  logic hit_slot;
  logic hit_any;
  logic write_refused;
  logic access_error;
  logic execute;
  logic perform_write;
  logic [31:0] read_value;
  logic [31:0] slot_read_value;

  // request from the apb side
  eq_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (req_sync)
  );

  // settling time after reset
  // requests are ignored for 64 cycles after a core reset. an acknowledge cut by the reset may
  // still be in the pclk synchronizer, so the held answer must not change until pclk has seen
  // or missed it (up to two pclk periods)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count_q <= '0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 7'd1;
    end
  end

  assign settled = settle_count_q[6];

  // command capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_addr_q <= '0;
      cmd_wdata_q <= '0;
      cmd_write_q <= 1'b0;
    end else if (state_q == STATE_IDLE && req_sync && settled) begin
      cmd_addr_q <= apb_addr;
      cmd_wdata_q <= apb_wdata[13:0];
      cmd_write_q <= apb_write;
    end
  end

  // fields above bit 13 are never written
  assign unused_wdata = ^apb_wdata[31:14];

  // address decode
  assign hit_ctrl = cmd_addr_q == ADDR_CTRL;
  assign hit_step = cmd_addr_q == ADDR_STEP;
  assign hit_ref = cmd_addr_q == ADDR_REF;
  assign hit_status = cmd_addr_q == ADDR_STATUS;
  assign hit_irq_status = cmd_addr_q == ADDR_IRQ_STATUS;
  assign hit_irq_enable = cmd_addr_q == ADDR_IRQ_ENABLE;
  assign hit_level = cmd_addr_q == ADDR_LEVEL;
  assign hit_echo_cfg = cmd_addr_q == ADDR_ECHO_CFG;
  assign hit_echo_count = cmd_addr_q == ADDR_ECHO_COUNT;
  assign hit_echo_start = cmd_addr_q == ADDR_ECHO_START;
  assign hit_echo_lag = cmd_addr_q == ADDR_ECHO_LAG;
  assign hit_echo_peak = cmd_addr_q == ADDR_ECHO_PEAK;
  assign hit_drop_input = cmd_addr_q == ADDR_DROP_INPUT;
  assign hit_drop_busy = cmd_addr_q == ADDR_DROP_BUSY;
  assign hit_drop_result = cmd_addr_q == ADDR_DROP_RESULT;
  assign hit_slot = cmd_addr_q[11:9] == 3'b010 && cmd_addr_q[1:0] == 2'b00;

  assign hit_any = hit_ctrl || hit_step || hit_ref || hit_status || hit_irq_status || hit_irq_enable
                || hit_level || hit_echo_cfg || hit_echo_count || hit_echo_start || hit_echo_lag
                || hit_echo_peak || hit_drop_input || hit_drop_busy || hit_drop_result || hit_slot;

  // refused accesses
  assign write_refused = hit_status
                      || hit_echo_lag
                      || hit_echo_peak
                      || (hit_echo_cfg && cmd_wdata_q[13:8] == 6'd0)
                      || (hit_echo_count && cmd_wdata_q[11:0] == 12'd0)
                      || (hit_echo_start && cmd_wdata_q[0] && echo_busy)
                      || (hit_slot && (cmd_wdata_q[5:0] == 6'd0 || cmd_wdata_q[5:0] > DELAY_MAX));

  assign access_error = !ready || !hit_any || (cmd_write_q && write_refused);

  assign execute = state_q == STATE_EXECUTE;
  assign perform_write = execute && cmd_write_q && !access_error;

  // read data
  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = cfg_enable;
      read_value[5:4] = cfg_antenna;
    end
    if (hit_step) begin
      read_value[3:0] = cfg_step;
    end
    if (hit_ref) begin
      read_value[11:0] = cfg_reference;
    end
    if (hit_status) begin
      read_value[0] = echo_busy;
    end
    if (hit_irq_status) begin
      read_value[0] = irq_status_q;
    end
    if (hit_irq_enable) begin
      read_value[0] = irq_enable_q;
    end
    if (hit_level) begin
      read_value[11:0] = cfg_level;
    end
    if (hit_echo_cfg) begin
      read_value[6:0] = cfg_echo_slot;
      read_value[13:8] = cfg_echo_first_lag;
    end
    if (hit_echo_count) begin
      read_value[11:0] = cfg_echo_count;
    end
    if (hit_echo_lag) begin
      read_value[6:0] = echo_peak_lag;
    end
    if (hit_echo_peak) begin
      read_value = echo_peak_value;
    end
    if (hit_drop_input) begin
      read_value[15:0] = drop_input_count_q;
    end
    if (hit_drop_busy) begin
      read_value[15:0] = drop_busy_count_q;
    end
    if (hit_drop_result) begin
      read_value[15:0] = drop_result_count_q;
    end
  end

  always_comb begin
    slot_read_value = '0;
    slot_read_value[5:0] = slot_rdelay;
    slot_read_value[8] = slot_renable;
  end

  // handshake
  // a request that falls before it is answered (apb reset) is abandoned. the access still
  // completes, but no acknowledge is raised, because it would be taken as the answer to the next
  assign answer = req_sync && !abandoned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      core_ack <= 1'b0;
      abandoned_q <= 1'b0;
      slot_req <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          abandoned_q <= 1'b0;
          if (req_sync && settled) begin
            state_q <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (!req_sync) begin
            abandoned_q <= 1'b1;
          end
          if (hit_slot && !access_error) begin
            slot_req <= 1'b1;
            state_q <= STATE_SLOT;
          end else if (answer) begin
            core_ack <= 1'b1;
            state_q <= STATE_RESPOND;
          end else begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_SLOT: begin
          if (!req_sync) begin
            abandoned_q <= 1'b1;
          end
          if (slot_ack) begin
            slot_req <= 1'b0;
            if (answer) begin
              core_ack <= 1'b1;
              state_q <= STATE_RESPOND;
            end else begin
              state_q <= STATE_IDLE;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            core_ack <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // held answer
  // no core reset here, because pclk may still be sampling an acknowledge cut by the reset.
  // the answer is cleared at the end of the settling time instead
  // The held answer is a bank behind a clock gate that opens on its three loads.
  logic answer_load;
  logic answer_clk;

  assign answer_load = settle_count_q == 7'd63 || (execute && !(hit_slot && !access_error))
                    || (state_q == STATE_SLOT && slot_ack);

  eq_clock_gate u_cg_answer (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_enable),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (settle_count_q == 7'd63) begin
      core_rdata <= '0;
      core_err <= 1'b0;
    end else if (execute && !(hit_slot && !access_error)) begin
      core_err <= access_error;
      if (access_error || cmd_write_q) begin
        core_rdata <= '0;
      end else begin
        core_rdata <= read_value;
      end
    end else if (state_q == STATE_SLOT && slot_ack) begin
      core_err <= 1'b0;
      if (cmd_write_q) begin
        core_rdata <= '0;
      end else begin
        core_rdata <= slot_read_value;
      end
    end
  end

  // per-slot access
  assign slot_write = cmd_write_q;
  assign slot_index = cmd_addr_q[8:2];
  assign slot_wdelay = cmd_wdata_q[5:0];
  assign slot_wenable = cmd_wdata_q[8];
  assign slot_wrestart = cmd_wdata_q[12];

  // configuration registers on the gated clock
  // the gate enable includes the core reset, because these flops have no reset pin and clear
  // only on a clock edge
  assign clock_enable = !rst_n
                     || (perform_write && (hit_ctrl || hit_step || hit_ref || hit_irq_enable
                                           || hit_level || hit_echo_cfg || hit_echo_count));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_antenna <= 2'd0;
      cfg_step <= 4'h8;
      cfg_reference <= 12'h400;
      cfg_level <= 12'h040;
      irq_enable_q <= 1'b0;
      cfg_echo_slot <= 7'd0;
      cfg_echo_first_lag <= 6'd2;
      cfg_echo_count <= 12'h400;
    end else if (perform_write) begin
      if (hit_ctrl) begin
        cfg_enable <= cmd_wdata_q[0];
        cfg_antenna <= cmd_wdata_q[5:4];
      end
      if (hit_step) begin
        cfg_step <= cmd_wdata_q[3:0];
      end
      if (hit_ref) begin
        cfg_reference <= cmd_wdata_q[11:0];
      end
      if (hit_irq_enable) begin
        irq_enable_q <= cmd_wdata_q[0];
      end
      if (hit_level) begin
        cfg_level <= cmd_wdata_q[11:0];
      end
      if (hit_echo_cfg) begin
        cfg_echo_slot <= cmd_wdata_q[6:0];
        cfg_echo_first_lag <= cmd_wdata_q[13:8];
      end
      if (hit_echo_count) begin
        cfg_echo_count <= cmd_wdata_q[11:0];
      end
    end
  end

  // echo start and interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_start <= 1'b0;
      irq_status_q <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      echo_start <= perform_write && hit_echo_start && cmd_wdata_q[0];
      if (echo_done) begin
        irq_status_q <= 1'b1;
      end else if (perform_write && hit_irq_status && cmd_wdata_q[0]) begin
        irq_status_q <= 1'b0;
      end
      irq_level <= irq_status_q && irq_enable_q;
    end
  end

  // drop counters
  // the drop flags are registered, so a drop counts at the edge ending the cycle after it
  // The three counters are one bank behind a clock gate that opens on their loads. Its enable
  // includes the core reset, because these flops clear only on a clock edge.
  logic drop_count_load;
  logic drop_count_clk;

  assign drop_count_load = !rst_n
                        || (perform_write && (hit_drop_input || hit_drop_busy || hit_drop_result))
                        || (drop_input && drop_input_count_q != 16'hFFFF)
                        || (drop_busy && drop_busy_count_q != 16'hFFFF)
                        || (drop_result && drop_result_count_q != 16'hFFFF);

  eq_clock_gate u_cg_drop_count (
    .clk         (clk),
    .enable      (drop_count_load),
    .test_enable (test_enable),
    .gclk        (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk) begin
    if (!rst_n) begin
      drop_input_count_q <= '0;
      drop_busy_count_q <= '0;
      drop_result_count_q <= '0;
    end else begin
      if (perform_write && hit_drop_input) begin
        drop_input_count_q <= {15'd0, drop_input};
      end else if (drop_input && drop_input_count_q != 16'hFFFF) begin
        drop_input_count_q <= drop_input_count_q + 16'd1;
      end
      if (perform_write && hit_drop_busy) begin
        drop_busy_count_q <= {15'd0, drop_busy};
      end else if (drop_busy && drop_busy_count_q != 16'hFFFF) begin
        drop_busy_count_q <= drop_busy_count_q + 16'd1;
      end
      if (perform_write && hit_drop_result) begin
        drop_result_count_q <= {15'd0, drop_result};
      end else if (drop_result && drop_result_count_q != 16'hFFFF) begin
        drop_result_count_q <= drop_result_count_q + 16'd1;
      end
    end
  end

endmodule
