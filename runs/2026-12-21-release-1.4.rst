Release 1.4
===========

Release 1.4 signs off the 900 MHz grade's function at its own clock. Its sign-off configuration
now names ``designs/vechta_eq_900.json``, which is ``design.json`` with ``clk`` at 1.111 ns, so
the grade's testbench runs on the RTL and on both netlists, its coverage and mutant runs and
its power workload all run at 1.111 ns (specification, section "Speed grades"; design review
T1 to T3). To pass there, the first part of the testbench's ``apb_errors`` was rewritten. The
RTL changed only in a comment of the APB unit, and synthesis gave release 1.3's netlist byte
for byte, so the layout is release 1.3's. It was built from commit 64fcd01 in a fresh clone,
placed beside the project's own checkout so that the sign-off could compare the fixed files,
with an empty build folder and 8 threads. The same clone then ran both sign-offs a second
time with the release bars and built the hand-off folder. Every figure of the README comes
from this build.

Commands
--------

::

    make THREADS=8 synth
    make THREADS=8 place
    make THREADS=8 cts
    make THREADS=8 route
    make THREADS=8 eco
    make THREADS=8 finish
    make THREADS=8 SIGNOFF_THREADS=7 signoff SIGNOFF_OPTIONS=--record
    make THREADS=8 SIGNOFF_THREADS=7 signoff SIGNOFF_OPTIONS=--release
    make THREADS=8 handoff

The stages were called one by one only to time them; ``make signoff`` alone builds the same.

The failure before the change
-----------------------------

Release 1.3's bench failed ``apb_errors`` at 1.111 ns, on the routed netlist in its own
gate-level check (``make gatesim-900``, a listed miss) and on the RTL::

    BENCH FAIL write of 0x00001130 to 0x414 answered OKAY at cycle 337, expected PSLVERR

A matrix of that bench on the RTL at 1.111 ns (commit a6a370d, whose bench is release 1.3's;
six ``pclk`` periods and six seeds, 402 runs) showed that it failed at five of the six ``pclk``
periods and passed at the sixth::

    clk 1.111 ns: 402 of 402 runs, 30 failed
    run                        passed of runs, by pclk period 10.05 10.25 10.45 10.65 10.85 11.05
    test=apb_errors                                           0/6   6/6   0/6   0/6   0/6   0/6
    (the eleven other runs: 6/6 at every period)
    test=apb_errors pclk_ns=10.05 seed=1: BENCH FAIL write of 0x00001130 to 0x414 answered OKAY at cycle 337, expected PSLVERR
    test=apb_errors pclk_ns=10.85 seed=1: BENCH FAIL write of 0x00001130 to 0x414 answered OKAY at cycle 364, expected PSLVERR

The fault was the bench's. The interface specification refuses an access that the core
performs before the end of the initialization sweep, at edge b + 257, counted in ``clk``
cycles from the end of the core reset. The old first part issued four accesses after the
core reset, one after another, and expected all four refused, whenever they reached the core.
The fourth reaches the core three whole transfers after the first, which the settling time
holds until b + 66. With ``pclk`` at about 10 ns, three transfers last fewer ``clk`` cycles at
1.25 ns (eight ``clk`` periods a ``pclk`` period) than at 1.111 ns (nine), so the fourth came
before b + 257 at 1.25 ns and, at most ``pclk`` phases, after it at 1.111 ns. The
design answered as the specification says, OKAY for an access that reached it after the ready
edge. The same reading showed a weakness at 1.25 ns too (design review T1): the old part
checked nothing within 80 cycles of the ready edge, and a core that turned ready 16 cycles
early passed it (seen in a run of the old bench on ``tests/cases/ready_16_early.patch`` during
the change, not kept).

The new first part
------------------

The interface specification now states when the core takes a request, from the ports
(section "Core reset"): the request rises at the first rising ``pclk`` edge of the access
phase, once the previous acknowledge has fallen, which at ratios of 4:1 and more it has by
the third rising edge after the previous transfer completed; with c the first rising ``clk``
edge after that ``pclk`` edge, the register file takes it at c + 2, or c + 3 where the first
synchronizer stage's sample is undecided, and never before b + 66; and it refuses the access
when that edge comes before b + 257. The new part of ``apb_errors`` was written from that
text, apart from the RTL of the register file and the APB unit. It starts each early access
at a chosen ``pclk`` edge, records c, and takes the expected answer from the edges
max(c + 2, b + 66) to max(c + 3, b + 66): refused if the later one is before b + 257, answered
normally if the earlier one is at or after it, either way otherwise, with the effect matching
the answer. The last refused access of each sweep is brought to c = b + 253 by stretching the
low phase of ``pclk`` by whole ``clk`` periods, which keeps the phase, so its latest edge is
b + 256 at either grade. Three accesses fit in a sweep at most ``pclk`` phases (four at
1.25 ns with ``pclk`` at 10.05 ns), so the refused read and write of CTRL, STEP and SLOT_CFG
take two core resets, each followed by a read of REF after the ready edge and a read-back of
the registers written in it. A third core reset places one read of STEP at c = b + 256 (or
b + 255), whose earliest edge is b + 257 or later, and which must be answered OKAY with 0x8:
the read after each sweep comes some 50 cycles after the ready edge and would pass a core that
turned ready late. At 1.25 ns the part refuses the four accesses that the old one refused
(read of CTRL, writes of 0x31 to CTRL, 0x3 to STEP and 0x1130 to SLOT_CFG[5]) and two more.

The lines that the sign-off's bench printed in the release build:

::

    refusal check: clk 1.250 ns, pclk 10.050 ns (8.04 clk periods), ready edge b + 257
    sweep 1: read CTRL                  taken at b + 66 to b + 66, expected PSLVERR, answered PSLVERR
    sweep 1: write CTRL 0x31            taken at b + 118 to b + 119, expected PSLVERR, answered PSLVERR
    sweep 1: write STEP 0x3             taken at b + 175 to b + 176, expected PSLVERR, answered PSLVERR
    sweep 1: write SLOT_CFG[5] 0x1130   taken at b + 255 to b + 256, expected PSLVERR, answered PSLVERR
    sweep 1: read REF                   taken at b + 311 to b + 312, expected OKAY, answered OKAY
    sweep 2: read STEP                  taken at b + 66 to b + 66, expected PSLVERR, answered PSLVERR
    sweep 2: read SLOT_CFG[127]         taken at b + 255 to b + 256, expected PSLVERR, answered PSLVERR
    sweep 2: read REF                   taken at b + 311 to b + 312, expected OKAY, answered OKAY
    sweep 3: read STEP                  taken at b + 258 to b + 259, expected OKAY, answered OKAY

    refusal check: clk 1.112 ns, pclk 10.050 ns (9.04 clk periods), ready edge b + 257
    sweep 1: read CTRL                  taken at b + 66 to b + 66, expected PSLVERR, answered PSLVERR
    sweep 1: write CTRL 0x31            taken at b + 133 to b + 134, expected PSLVERR, answered PSLVERR
    sweep 1: write STEP 0x3             taken at b + 255 to b + 256, expected PSLVERR, answered PSLVERR
    sweep 1: read REF                   taken at b + 318 to b + 319, expected OKAY, answered OKAY
    sweep 2: write SLOT_CFG[5] 0x1130   taken at b + 66 to b + 66, expected PSLVERR, answered PSLVERR
    sweep 2: read STEP                  taken at b + 126 to b + 127, expected PSLVERR, answered PSLVERR
    sweep 2: read SLOT_CFG[127]         taken at b + 255 to b + 256, expected PSLVERR, answered PSLVERR
    sweep 2: read REF                   taken at b + 319 to b + 320, expected OKAY, answered OKAY
    sweep 3: read STEP                  taken at b + 258 to b + 259, expected OKAY, answered OKAY

The bench's clock generator rounds each half period to its 1 ps precision, so
``+period_ns=1.111`` runs ``clk`` at 1.112 ns, as the first line says.

The bench's diff against release 1.3 (``git diff ef795d1 64fcd01 -- tb/vechta_eq_tb.sv``)
adds the functions and tasks that only this part uses, ahead of the test, and replaces the part
itself. No other line of the bench changes::

    diff --git a/tb/vechta_eq_tb.sv b/tb/vechta_eq_tb.sv
    index 572e281..cfeb767 100644
    --- a/tb/vechta_eq_tb.sv
    +++ b/tb/vechta_eq_tb.sv
    @@ -2097,33 +2097,238 @@ module vechta_eq_tb;
         check_counters();
       endtask

    -  task automatic test_apb_errors();
    +  // edges after the end of a core reset, counted from edge b
    +  localparam int SETTLED_EDGE = 66;
    +  localparam int READY_EDGE = INIT_CYCLES + 1;
    +
    +  function automatic string register_name(logic [11:0] address);
    +    if (address >= ADDR_SLOT_CFG) return $sformatf("SLOT_CFG[%0d]", (address - ADDR_SLOT_CFG) / 4);
    +    case (address)
    +      ADDR_CTRL: return "CTRL";
    +      ADDR_STEP: return "STEP";
    +      ADDR_REF: return "REF";
    +      default: return $sformatf("0x%03h", address);
    +    endcase
    +  endfunction
    +
    +  function automatic logic [31:0] reset_value(logic [11:0] address);
    +    if (address >= ADDR_SLOT_CFG) return 32'h101;
    +    case (address)
    +      ADDR_STEP: return 32'h8;
    +      ADDR_REF: return 32'h400;
    +      default: return 32'h0;
    +    endcase
    +  endfunction
    +
    +  // value read back after a write, with restart reading 0
    +  function automatic logic [31:0] read_back(logic [11:0] address, logic [31:0] data);
    +    if (address >= ADDR_SLOT_CFG) return data & 32'h13F;
    +    case (address)
    +      ADDR_CTRL: return data & 32'h31;
    +      ADDR_STEP: return data & 32'hF;
    +      ADDR_REF: return data & 32'hFFF;
    +      default: return data;
    +    endcase
    +  endfunction
    +
    +  // first clk edge after a time, not one at that instant, called between a falling and the next
    +  // rising clk edge
    +  function automatic int clk_edge_after(real at, real clk_step);
    +    if (at < clk_rise_at) return int'(sb.cycle);
    +    return int'(sb.cycle) + $rtoi((at - clk_rise_at) / clk_step) + 1;
    +  endfunction
    +
    +  // an access set up at a falling pclk edge no earlier than not_before, which must leave the
    +  // previous acknowledge time to fall, so that the request rises at the first edge of the access
    +  // phase. Given a latest clk edge, it waits for the last falling pclk edge that can still place
    +  // the request before that edge, and stretches the low phase of pclk by whole clk periods to
    +  // bring the request up to it. request is the first clk edge after the request
    +  task automatic apb_timed(input access_t item, input real not_before, input int latest, input real clk_step,
    +                           input real pclk_half, output int request, output real done_at);
    +    real falling_at;
    +    real room;
    +    real request_at;
    +    int ahead;
    +    int stretch;
    +    stretch = 0;
    +    forever begin
    +      @(negedge pclk);
    +      falling_at = $realtime;
    +      @(negedge clk);
    +      if (falling_at < not_before - 0.001) continue;
    +      if (latest < 0) break;
    +
    +      // 5 ps off the edge covers the rounding of the stretch to the time precision
    +      ahead = latest - int'(sb.cycle);
    +      room = clk_rise_at + ahead * clk_step - 0.005 - falling_at - 3.0 * pclk_half;
    +      if (room < 0.0) sb.fail($sformatf("bench: no pclk edge left for a request before clk edge %0d", latest));
    +      if (room < 2.0 * pclk_half) begin
    +        stretch = $rtoi(room / period_ns);
    +        break;
    +      end
    +    end
    +
    +    pclk_stretch = stretch;
    +    item.now = 1'b1;
    +    apb_queue.push_back(item);
    +    apb_posted++;
    +    @(negedge pclk);
    +    @(posedge pclk);
    +    request_at = $realtime;
    +    @(negedge clk);
    +    request = clk_edge_after(request_at, clk_step);
    +    wait (apb_done == apb_posted);
    +    done_at = $realtime - pclk_half;
    +  endtask
    +
    +  // the answer expected from the edges that can take the request. held keeps the value each
    +  // register written in this sweep must read back after the ready edge
    +  task automatic judge_timed(input int sweep, input access_t item, input int request, ref logic [31:0] held [int],
    +                             output int last);
    +    int first;
    +    string kind;
    +    string label;
    +    string expected;
         logic [31:0] value;
    +    first = request + 2 - int'(release_cycle);
    +    last = first + 1;
    +    if (first < SETTLED_EDGE) first = SETTLED_EDGE;
    +    if (last < SETTLED_EDGE) last = SETTLED_EDGE;
    +    if (item.write) kind = $sformatf("write %s 0x%0h", register_name(item.address), item.data);
    +    else kind = $sformatf("read %s", register_name(item.address));
    +    if (last < READY_EDGE) expected = "PSLVERR";
    +    else if (first >= READY_EDGE) expected = "OKAY";
    +    else expected = "PSLVERR or OKAY";
    +    label = kind;
    +    while (label.len() < 26) label = {label, " "};
    +    $display("sweep %0d: %s taken at b + %0d to b + %0d, expected %s, answered %s", sweep, label, first, last,
    +             expected, sb.response_name(apb_error));
    +
    +    if ((last < READY_EDGE && apb_error !== 1'b1) || (first >= READY_EDGE && apb_error !== 1'b0))
    +      sb.fail($sformatf("%s taken at b + %0d to b + %0d answered %s, expected %s", kind, first, last,
    +                        sb.response_name(apb_error), expected));
    +    value = held.exists(int'(item.address)) ? held[int'(item.address)] : read_back(item.address, reset_value(item.address));
    +    if (!item.write && apb_error === 1'b1 && apb_data !== 32'h0)
    +      sb.fail($sformatf("refused read of %s gave 0x%08h, expected 0", register_name(item.address), apb_data));
    +    if (!item.write && apb_error === 1'b0 && apb_data !== value)
    +      sb.fail($sformatf("read of %s gave 0x%08h at b + %0d to b + %0d, expected 0x%08h", register_name(item.address),
    +                        apb_data, first, last, value));
    +    if (item.write) held[int'(item.address)] = (apb_error === 1'b0) ? read_back(item.address, item.data) : value;
    +  endtask
    +
    +  task automatic test_apb_errors();
         int slots [$];
         int used [$];
         int unsigned at;
         int s;
         logic [11:0] unlisted [$];
         access_t list [$];
    +    access_t early [$];
    +    access_t after;
    +    logic [31:0] held [int];
    +    real clk_step;
    +    real pclk_half;
    +    real ratio;
    +    real mark;
    +    real not_before;
    +    real done_at;
    +    int sweep;
    +    int request;
    +    int last;
    +    int reach;
    +    int target;
    +    bit final_one;
         sb.cycle_limit = 60000;

    -    // accesses during the initialization sweep are refused and change nothing
    +    // accesses before the core is ready are refused and change nothing
    +    early.push_back(sb.access(1'b0, ADDR_CTRL, 32'h0, 1'b0, 1'b0, 1'b0));
    +    early.push_back(sb.access(1'b1, ADDR_CTRL, 32'h31, 1'b0, 1'b0, 1'b0));
    +    early.push_back(sb.access(1'b1, ADDR_STEP, 32'h3, 1'b0, 1'b0, 1'b0));
    +    early.push_back(sb.access(1'b1, ADDR_SLOT_CFG + 12'd20, 32'h1130, 1'b0, 1'b0, 1'b0));
    +    early.push_back(sb.access(1'b0, ADDR_STEP, 32'h0, 1'b0, 1'b0, 1'b0));
    +    early.push_back(sb.access(1'b0, ADDR_SLOT_CFG + 12'h1FC, 32'h0, 1'b0, 1'b0, 1'b0));
         rst_n = 1'b0;
         presetn = 1'b0;
         wait_cycles(24);
         sb.check_results = 1'b1;
    +
    +    // clock periods as simulated, after rounding to the time precision
    +    @(negedge clk);
    +    mark = clk_rise_at;
    +    @(negedge clk);
    +    clk_step = clk_rise_at - mark;
    +    @(posedge pclk);
    +    mark = $realtime;
         @(negedge pclk);
    +    pclk_half = $realtime - mark;
    +    ratio = 2.0 * pclk_half / clk_step;
    +    $display("refusal check: clk %0.3f ns, pclk %0.3f ns (%0.2f clk periods), ready edge b + %0d", clk_step,
    +             2.0 * pclk_half, ratio, READY_EDGE);
    +
         presetn = 1'b1;
         @(negedge pclk);
         apb_checks = 1'b1;
    -    @(negedge clk);
    -    rst_n = 1'b1;
    -    release_cycle = sb.cycle + 1;
    -    apb_read(ADDR_CTRL, value, 1'b1);
    -    apb_write(ADDR_CTRL, 32'h31, 1'b1);
    -    apb_write(ADDR_STEP, 32'h3, 1'b1);
    -    apb_write(ADDR_SLOT_CFG + 12'd20, 32'h1130, 1'b1);
    -    while (sb.cycle < release_cycle + 200) apb_read(ADDR_REF, value, 1'b1);
    +    not_before = 0.0;
    +    sweep = 0;
    +    while (early.size() != 0) begin
    +      sweep++;
    +      if (sweep == 1) begin
    +        @(negedge clk);
    +        rst_n = 1'b1;
    +        release_cycle = sb.cycle + 1;
    +      end else begin
    +        core_reset(16);
    +      end
    +      if (not_before < $realtime) not_before = $realtime;
    +      target = int'(release_cycle) + READY_EDGE - 4;
    +      held.delete();
    +
    +      // an access goes as early as it can while one more still fits before edge b + 253. PREADY
    +      // rises up to four pclk cycles after the core performs an access, the transfer completes
    +      // one edge later and the next request rises three edges after that, so the next request
    +      // comes at most eight pclk periods and three clk periods after the latest edge of this one.
    +      // The last access of a sweep has its request at edge b + 253, or at b + 252 when the
    +      // request falls within 5 ps of the edge, so its latest edge is b + 256 or b + 255
    +      final_one = 1'b0;
    +      while (!final_one) begin
    +        @(negedge clk);
    +        reach = clk_edge_after(not_before + 5.0 * pclk_half, clk_step) + 3;
    +        if (reach < int'(release_cycle) + SETTLED_EDGE) reach = int'(release_cycle) + SETTLED_EDGE;
    +        final_one = early.size() == 1 || real'(reach) + 8.0 * ratio + 3.0 > real'(target);
    +        apb_timed(early[0], not_before, final_one ? target : -1, clk_step, pclk_half, request, done_at);
    +        judge_timed(sweep, early.pop_front(), request, held, last);
    +        not_before = done_at + 3.0 * pclk_half;
    +      end
    +      if (real'(last) < real'(READY_EDGE) - ratio)
    +        sb.fail($sformatf("bench: last refused access of sweep %0d taken at b + %0d, more than a pclk period early",
    +                          sweep, last));
    +
    +      // an access after the ready edge, and the registers written before it
    +      after = sb.access(1'b0, ADDR_REF, 32'h0, 1'b0, 1'b0, 1'b0);
    +      apb_timed(after, not_before, -1, clk_step, pclk_half, request, done_at);
    +      judge_timed(sweep, after, request, held, last);
    +      foreach (held[address]) apb_expect(12'(address), held[address]);
    +      foreach (held[address])
    +        if (held[address] !== read_back(12'(address), reset_value(12'(address))))
    +          apb_write(12'(address), reset_value(12'(address)));
    +      not_before = $realtime + 2.0 * pclk_half;
    +    end
    +
    +    // read at the ready edge
    +    sweep++;
    +    core_reset(16);
    +    if (not_before < $realtime) not_before = $realtime;
    +    held.delete();
    +
    +    // the request's first clk edge is b + 256, or b + 255 within 5 ps of an edge, so no edge
    +    // before the ready edge can take the read. The read after each sweep above comes some 50
    +    // cycles later and would pass a core that turns ready late
    +    after = sb.access(1'b0, ADDR_STEP, 32'h0, 1'b0, 1'b0, 1'b0);
    +    apb_timed(after, not_before, int'(release_cycle) + READY_EDGE - 1, clk_step, pclk_half, request, done_at);
    +    judge_timed(sweep, after, request, held, last);
    +    if (request < int'(release_cycle) + READY_EDGE - 2 || request > int'(release_cycle) + READY_EDGE - 1)
    +      sb.fail($sformatf("bench: read of sweep %0d has its request at b + %0d, not b + %0d or b + %0d", sweep,
    +                        request - int'(release_cycle), READY_EDGE - 2, READY_EDGE - 1));
         wait_until(release_cycle + READY_WAIT);
         sb.model_reset();
         irq_rule = IRQ_LOW;

``make apb-ready-case`` runs ``apb_errors`` on three faulty copies of the RTL at both periods,
and each run fails as it must::

    ready_16_early at 1.25 ns: BENCH FAIL write SLOT_CFG[5] 0x1130 taken at b + 255 to b + 256 answered OKAY, expected PSLVERR
    ready_16_early at 1.111 ns: BENCH FAIL write STEP 0x3 taken at b + 255 to b + 256 answered OKAY, expected PSLVERR
    answer_before_ready at 1.25 ns: BENCH FAIL read CTRL taken at b + 66 to b + 66 answered OKAY, expected PSLVERR
    answer_before_ready at 1.111 ns: BENCH FAIL read CTRL taken at b + 66 to b + 66 answered OKAY, expected PSLVERR
    ready_2_late at 1.25 ns: BENCH FAIL read STEP taken at b + 258 to b + 259 answered PSLVERR, expected OKAY
    ready_2_late at 1.111 ns: BENCH FAIL read STEP taken at b + 258 to b + 259 answered PSLVERR, expected OKAY
    PASS apb-ready-case: every fault fails apb_errors at both periods

``pclk`` matrices
-----------------

``make pclk-matrix`` runs every bench run at six ``pclk`` periods and six seeds, at one
``clk`` period (402 runs, the 4:1 run once for each seed), as the record "Swept pclk phase and
mutant survivor 4" did at 1.25 ns. Before the switch the bench of release 1.3 held
``apb_errors`` at one of the six ``pclk`` periods only (above); every other run passed at
every period and seed. With the new bench (commit 64fcd01) all 402 runs passed at each
period, so no check held at some phases only::

    clk 1.111 ns: 402 of 402 runs, 0 failed
    run                        passed of runs, by pclk period 10.05 10.27 10.45 10.65 10.85 11.05
    test=apb_errors                                           6/6   6/6   6/6   6/6   6/6   6/6
    (the eleven other runs: 6/6 at every period, the 4:1 run 6/6 at its own period)

    clk 1.25 ns: 402 of 402 runs, 0 failed

The matrix of release 1.3's bench used 10.25 ns among its periods. At 1.25 ns that period is
exactly 8.2 ``clk`` periods, its rising edges meet only five of the eight phases, and the
bench's sweep check fails every run there, so the matrix now uses 10.27 ns in its place.

Function figures at both grades
-------------------------------

.. list-table:: Function checks of the release build, each at its grade's period
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 800 MHz, ``clk`` 1.25 ns
     - 900 MHz, ``clk`` 1.111 ns
   * - bench on the RTL (sign-off ``bench``)
     - 16 of 16 items, 12 runs
     - 16 of 16 items, 12 runs
   * - cycles per result, pass-through
     - 15.966, 3
     - 15.958, 3
   * - gate-level runs on the synthesized and the routed netlist, from three random starts
       and from all ones (sign-off ``gatesim``)
     - 24 of 24 items
     - 24 of 24 items
   * - line and branch coverage
     - 100% (826 of 826), 96% (312 of 325)
     - 100% (826 of 826), 96% (312 of 325)
   * - mutants caught, all and control
     - 27 of 30 (1 set aside), 18 of 20
     - 27 of 30 (1 set aside), 18 of 20
   * - power on the workload at TT
     - 29.817 mW
     - 31.114 mW

The survivors are those of release 1.3 at both grades (12, 15 and 21 of all, 105 and 107 of
control), and the 13 uncovered branches are the same. Every gate-level run and every mutant
run of the 900 MHz sign-off has ``+period_ns=1.111`` in its command line, but for the 4:1
``reset_apb`` run, which gives its own 2.5 ns first. The workload's power at 900 MHz equals
release 1.3's, whose configuration already ran the workload at 1.111 ns.

The same netlist and layout
---------------------------

Synthesis of the edited RTL gave release 1.3's netlist byte for byte, and so did every stage
after it. The SHA-256 sums of the release build's files against release 1.3's (build
ef795d1):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - SHA-256, first 16 digits
     - Against release 1.3
   * - ``synth.v``
     - 66dc6bc2d5ae09b8
     - equal
   * - ``place.def``
     - 1af1d4ec972fb0dc
     - equal
   * - ``final.def`` (routed, after the ECO and fill)
     - f30f0d8c16a836b9
     - equal
   * - ``final.v``
     - 62c74c0169f5ae53
     - equal
   * - ``final.spef``
     - 21500a140aac6fb9
     - equal
   * - ``final.gds``
     - differs only in the dates of its library and structure records
     - equal in all 12,673,068 other records

Every figure of the sign-off reports equals release 1.3's at both grades, but for the cycles
per result at 900 MHz (15.958 against 15.966, now taken at 1.111 ns) and the simulators' run
times.

Stage times
-----------

.. list-table:: Wall time from the empty build folder
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 21 s
   * - floorplan, power grid, global placement, scan stitching, spare cells, detailed
       placement
     - 17 s
   * - clock tree, SRAM chains through their gates, hold and setup repair
     - 211 s
   * - global and detailed routing
     - 21 s
   * - post-route ECO
     - 19 s
   * - fill, extraction, final timing, GDS merge
     - 73 s
   * - ``make signoff SIGNOFF_OPTIONS=--record``, whole target (both sign-offs side by side,
       then the own checks)
     - 38.6 min
   * - ``make signoff SIGNOFF_OPTIONS=--release``, whole target
     - 38.1 min
   * - ``make handoff``
     - 14 s

Verdicts
--------

The runs that renewed the record, as their reports give them (their logs were overwritten by
the runs with the release bars; some checks picked)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     4 of 4 items passed, 602 s
    PASS  mutants      2 of 2 items passed, 1931 s
    PASS  gatesim      24 of 24 items passed, 1314 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vechta_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     4 of 4 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 1918 s
    PASS  gatesim      24 of 24 items passed, 1321 s
    PASS  rtl          7 of 7 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 1844 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS vechta_eq_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


The runs with the release bars, as their logs give them (some checks picked)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 231 s
    PASS  coverage     4 of 4 items passed, 244 s
    PASS  rtl          7 of 7 items passed, 1318 s
    PASS  gatesim      24 of 24 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 1805 s
    PASS  mutants      2 of 2 items passed, 1906 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vechta_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 336 s
    PASS  coverage     4 of 4 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 1043 s
    PASS  gatesim      24 of 24 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1837 s
    PASS  mutants      2 of 2 items passed, 1927 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vechta_eq_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give the verdict ``PASS`` with ``release`` set. The goals hold: ``power_mw``
29.817 (at most 32) and ``macro_power_mw`` 21.822 (at most 22.2) at 800 MHz, ``power_mw``
31.114 (at most 33.6) at 900 MHz, 15.966 cycles per result at 800 MHz and 15.958 at 900 MHz,
a pass-through of 3 cycles and a die of 47,752 um². The RTL check rests 561 of 34,634 compare
points on random cycles at both grades. ``make handoff`` then wrote the hand-off folder, whose
``SHA256SUMS`` ``sha256sum -c`` confirmed after the run.

The project's own checks passed after each pair of runs: the grade's design file, the
floorplan check at placement (52.92%) and on the routed layout (53.38%), the spare check,
four-state, scan shift, seam timing with the figures inside each copy at both grades, the
block report, the comparison of the six Liberty views with the routed netlist and the abstract
check. The bench runs with the clock-gate checks at both periods, the gates held open at both
periods, the refusal cases and the restart check are RTL checks and ran in CI.

CI (``.ci/run`` on a clean clone with an empty HOME, 8 threads) passed on the record commit
d246fc2 with 6 passed and 0 failed in 15.9 minutes, the 900 MHz configuration's bench,
coverage and mutants among its function checks.

Attempts before the release build
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Outcome
   * - a9d1d90
     - Built in a fresh clone to the same layout, and both sign-offs with ``--record`` ended in
       ``SIGNOFF PASS`` (28 passed each), with the own checks passed; CI passed beside it (6
       passed, 0 failed, 20.2 minutes at 6 threads). Stopped before the runs with the release
       bars, because a reading of the new part showed that its access after the ready edge
       came some 50 cycles late, so a core that turned ready late passed. The third core
       reset with its read at the ready edge and the case of a core ready 2 cycles late were
       added (64fcd01).

What failed or went unchecked
-----------------------------

* The bench runs ``clk`` at 1.112 ns for ``+period_ns=1.111``, because its clock generator
  rounds each half period to 1 ps. Every run of the 900 MHz sign-off, the power workload
  among them, sees 899.3 MHz.
* In simulation the core takes every request at c + 2, so the read at the ready edge is taken
  at b + 258 and a core that turned ready one cycle late would pass ``apb_errors``; the case
  of a core two cycles late fails. No committed run places an access on the edge that may go
  either way (c = b + 254); a trial that moved the last refused access there during the
  change saw it refused, and one at c = b + 255 answered OKAY.
* The c + 3 case, an undecided first synchronizer sample, does not occur in simulation; the
  bench's judgement allows for it.
* ``tb/vechta_eq_tb.sv`` left the fixed set of files for this release; the diff above is what
  changed in it.
* The two sign-offs ran side by side at 7 threads each, and the own checks after them. The
  ``pclk`` matrices of the new bench ran beside the stages from synthesis to the clock tree.
* Everything else that went unchecked in release 1.3 still stands (README, "Known
  weaknesses").
