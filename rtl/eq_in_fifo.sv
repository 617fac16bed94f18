module eq_in_fifo (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        push,
  input  logic [30:0] push_data,
  input  logic        pop,
  output logic [30:0] pop_data,
  output logic        not_empty,
  output logic        drop
);

  logic [30:0] entry_q [4];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic        full;
  logic        push_accepted;
  logic        pop_accepted;

  assign full = count_q[2];
  assign not_empty = count_q != 3'd0;
  assign push_accepted = push && !full;
  assign pop_accepted = pop && not_empty;
  assign pop_data = entry_q[read_pointer_q];

  // storage, a bank behind a clock gate that opens on each accepted push
  logic entry_clk;

  eq_clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (push_accepted),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push_accepted) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  // pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      drop <= 1'b0;
    end else begin
      if (push_accepted) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop_accepted) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (push_accepted && !pop_accepted) begin
        count_q <= count_q + 3'd1;
      end else if (pop_accepted && !push_accepted) begin
        count_q <= count_q - 3'd1;
      end
      drop <= push && full;
    end
  end

endmodule
