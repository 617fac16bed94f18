=============
Design review
=============

The plan was reviewed against the requirements before any design work, separately for
ordinary operation, for limits, errors and mode changes, and for the budgets. Concrete cases
were worked through the plan by reading, and no tool was run. Only faults that could be shown
with a failing case are listed. The plan was then fixed, and the specification is the fixed
plan. The table keeps each finding with the bench run, check or run record that covers it.

P1 to P5 came from a reading of the plan's power recovery before release 1.2, worked by
reading and arithmetic from the release 1.1 power report; the plan was fixed as each entry
says before the RTL changed. P6 came from a reading of the change to the initialization
sweep, made after the first build of release 1.2 missed the SRAM power goal. Its failing case
was run as a directed simulation on both versions of the RTL before the fix.

R11 and R12 came from a second reading of the plan after the RTL freeze. Each was turned
into a directed bench run and run on the design as it then stood. R11 failed there and was
fixed in the specification, the model and the RTL. R12 passed, because the fix of R4 already
covered it.

S1 to S3 came from a reading of the plan for the 900 MHz speed grade, worked by reading and
arithmetic from the figures of release 1.2. Nothing was run for them. On the release 1.2
layout the worst setup path would fall 74 ps short at 1.111 ns by the sign-off's figure
(+65.1 ps at 1.25 ns). The layout's own report puts the shortfall at 83 ps, and the sign-off's
figure is the one that binds. S4 came from the 800 MHz sign-off of the first layout built at
900 MHz.

T1 to T3 came from a reading of the plan for release 1.4, which runs the 900 MHz grade's
bench at its own period. The cases were worked by reading the bench, the interface
specification, the APB unit and the register file, and nothing was run for them, so their
cycle figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan adapted every tap as w + 2^−m·e·conj(r) with e = y − R·phasor. With one path
       of \|x\| = 0.5, R = 0.75, m = 8 and the centre tap at 1.0, e = −0.25·phasor, so the tap
       fell by 4.9e−4 per sample and reached zero after about 1,100 samples of the slot. With
       \|x\| above R it ran to +2 and clipped.
     - high
     - Feedforward w − 2^−m·e(n−1)·conj(x), feedback b + 2^−m·e(n−1)·conj(p), because the
       combine subtracts the feedback sum. The model and the RTL follow the corrected
       equations.
     - ``+test=converge_one_path`` (\|y\| settles at R), ``+test=converge_two_path`` (the
       envelope error falls)
   * - R2
     - The scan flops have no reset pin, so a flop clears only on a clock edge. The register
       file's gate opened only on a write, so after power-up the antenna, step, reference and
       echo registers stayed unknown, and the first valid sample gave an unknown capture
       enable, ``east_res[33]`` and ``irq``. A core reset alone kept the old configuration.
     - high
     - All clock gates are forced on while the core is in reset.
     - ``+test=reset_core`` (read-back of every reset value after a reset in mid-traffic) and
       the four-state check (``make four-state``)
   * - R3
     - The restorer writes phase and error about 40 cycles after a frame starts. With
       per-frame gates and one enabled slot the stores were gated from cycle 16, e(n) was
       never written, the next sample of the slot was taken as still in flight, and no frame
       started again.
     - high
     - No per-frame gates. The datapath gate is enabled while a frame is in the pipeline, a
       sample is queued, a per-slot access is pending, the sweep runs or the core is in reset.
     - ``+test=single_slot``
   * - R4
     - A write request sat in the core's synchronizer while a one-cycle core reset passed.
       Either the core performed it after the reset while the APB side, having seen the reset
       status, ended it with PSLVERR, or the core never answered and ``pready`` stayed low
       until ``presetn``. An APB reset could not withdraw a request that the core took 3 ns
       after it rose.
     - high
     - Every request that reaches the core is performed and answered once, unless an APB
       reset withdraws it before the answer, in which case the access completes without an
       acknowledge. During the core reset and the sweep the answer is an error without effect.
       The APB side waits for the acknowledge to fall before a new request.
     - ``+test=reset_core``, ``+test=reset_apb`` (each reset cutting an access, and an access
       in the first cycle after each reset)
   * - R5
     - Samples arrive at one frame per 16 cycles. The plan held a slot seen twice in a row for
       two or three frames, so the input FIFO rose from one entry to three or four, never
       drained while traffic continued, and the next jitter dropped samples.
     - medium
     - The cadence never stalls. A sample whose slot is still in flight is dropped and counted
       in DROP_BUSY, and the least spacing of one slot's samples is 64 cycles.
     - ``+test=overrun``, second part (the counter, and no later sample lost)
   * - R6
     - The restorer read slot 9's state word at cycle 4 and wrote it at 7, and an APB delay
       write read it at 5 and wrote at 8, so the new error was overwritten with the old one.
       In the other order the delay was lost although the access returned OKAY.
     - medium
     - The frame controller owns all memory accesses, never reads a word while a write of it
       is pending, and lands each per-slot write atomically in free cycles before the access
       is acknowledged.
     - ``+test=slot_writes`` (every slot's delay written during full traffic, read back, results
       against the model)
   * - R7
     - The kit's flow reaches about 300 ps of insertion delay with an LVT BUFx12 tree at
       52,000 cells. RVT BUFx12 is 1.26 times slower at SS (55.1 against 43.7 ps), about
       370 ps, and a clock-gate stage adds 36 to 54 ps, so 410 to 430 ps against the 350 ps
       limit. The planned lane and store gates never closed at full rate anyway.
     - high
     - LVT or SLVT tree and gates on M5 to M7 from a pin at the middle of the north edge,
       gates only where the clock stops for long, 300 ps budgeted.
     - ``make block-report`` after the tree (run record "First routed layout": 236 ps of
       insertion and 19.2 ps of skew at SS, SRAM clocks 30 to 78 ps early)
   * - R8
     - Copy A's E register drives copy B's W register directly. At FF the data arrive about
       48 ps after A's clock, against 10 ps of uncertainty, about 2 ps of hold and about
       18 ps of derate on two trees that share no path. About 18 ps of slack remain before
       the offset of B's W clock from A's E clock, which the 80 ps skew limit alone allows
       to reach 80 ps.
     - medium
     - Port registers within 20 ps of the mean arrival, and minimum port delays of zero
       counted from that arrival, so the block's own hold check covers the seam.
     - ``make seam-timing`` on the routed layout at SS and FF (seam hold +47.4 ps at FF, setup
       +917.6 ps at SS), and the block's own hold check at sign-off
   * - R9
     - Five hold buffers on each of the 2,128 SRAM inputs are about 10,600 cells (780 um²).
       Scan flops, 4,096 word registers and about 2,800 echo flops add about 3,300 um², so the
       cells come to 8,000 to 9,500 um² and the planned die of 270 by 208 um reads about 57%.
     - medium
     - First die of 280.8 by 216 um at FF_LANES = 2, and 248.4 by 196.56 um at the built
       FF_LANES = 1, then 248.4 by 192.24 um with each core inset set by its edge. SRAM input
       hold met by clocking the macros ahead of the flops and by hold repair. Outline fixed
       from the measured area, and FF_LANES chosen on the placed cell count.
     - run records "FF_LANES chosen from the placed cell count" and "Outline at 248.4 by
       192.24 um", the floorplan check at placement and on the routed layout
       (``make check-floorplan``, ``make check-floorplan-routed``), and the SRAM paths of
       ``make block-report``
   * - R10
     - At FF_LANES = 3 five macros a tier with two channels left one pin edge facing another
       macro's back or the core edge. At FF_LANES = 1 the outline is about 234 by 180 um, so
       two 84 um tiers leave a spine of about 12 um, which the echo search alone overfills.
     - medium
     - The floorplan script places macros by role and count, with a third channel at ten
       macros. The outline at six macros leaves a spine of 24.24 um, and a spine below 20 um
       is held at low density during global placement, so that the central units spread into
       the channels.
     - run record "FF_LANES chosen from the placed cell count" (a placement at each size), and
       the floorplan check (``make check-floorplan``) at placement
   * - R11
     - A slot enabled on a silent channel (x = 0, R = 0.5, m = 8) gave y = 0 and so
       e = −R·P(1136). The feedback taps grew until the feedback filter alone produced
       \|y\| = R from the slot's own phasors, after about 20 samples, with no input. A station of
       \|x\| = R/2 that then appeared was cancelled by the update, and the output kept only
       about 0.2 of its correlation with the station. A core reset, which clears all 128
       slots, was the only way back. Runs that start with a signal did not show it.
     - high
     - An input level gate. A sample whose larger component lies below LEVEL stores a zero
       error and an invalid phase, whose phasor is zero in both feedback sums, and the sweep
       leaves every phase invalid. SLOT_CFG.restart returns one slot to its initial state at
       its next enabled frame.
     - ``+test=silent_slot`` (its silent start also run on the design before the change,
       where it failed)
   * - R12
     - A per-slot write waits 4 to 19 cycles longer than a register access in the core. A
       one-cycle APB reset dropped its request, and the APB side raised the request of a new
       write while the old acknowledge was still low. The acknowledge of the old write then
       completed the new one, which was never performed.
     - high
     - Already handled by the fix of R4: the register file abandons a request that falls
       before its answer and raises no acknowledge for it, and the APB side waits for the
       acknowledge to fall before a new request.
     - ``+test=reset_apb`` (per-slot writes cut at several frame phases, followed at once by
       a write and by a read, with read-back; seen to fail with the abandonment removed)
   * - P1
     - A macro clock gate of the RTL's size (ICGx1) driving the macro's 25 fF clock pin takes
       about 127 ps at SS and 63 ps at FF, with a 271 ps transition past the macro's 227 ps
       table. Behind the datapath gate's chains, whose west and east ends already led by only
       25 to 29 ps at SS, the leads would have become −76 to −28 ps at SS, and the worst FF
       input hold on the 1,596 macro inputs would have gone from +27.5 to about −19 ps.
     - high
     - The macro gates take the free-running clock ahead of ``u_cg_datapath`` (every access
       implies the datapath enable), each is an ``ICGx5_ASAP7_75t_SL`` in the first free site
       beside the macro's clock pin, and each macro's chain is tuned through its gate at SS and
       FF from a tap of the free-running tree.
     - the SRAM clock offsets and the FF input hold of the block report (``make
       block-report``) on the release 1.2 layout; the bound check that an access implies the
       datapath enable (``make sim``)
   * - P2
     - A word register has no single load condition: C0 word 0 (taps 0 to 5) loads at t = 9
       and at the tap returns at t = 15, 16 and 17. Gated as one bank without its selects,
       taps 0 to 3 would be clocked again at t = 17 and take the lane output, and the write at
       t = 18 would store wrong taps in every frame.
     - high
     - A bank's gate opens on the union of its loads, and every field keeps its select.
     - the locked bench's runs against the reference model (``make sim``, the sign-off's
       bench check); the bound check of each word gate against its loads
   * - P3
     - Removing the hold selects of the roughly 3,050 gated flops saves 400 to 445 um² of
       AO22 or AOI22 (the kit has no two-input multiplexer), 0.84 to 0.94 points of the
       47,411 um² core, and would take the routed 53.34% to about 52.4%, under the band.
     - medium
     - The selects stay, and the gates alone save the clock power.
     - ``make check-floorplan-routed`` on the release 1.2 layout (utilization inside 52.5% to
       53.5%)
   * - P4
     - ``prdata`` has 32 flops, a synchronous ``presetn`` reset and one load per transfer, so
       it would qualify for a bank gate, but bank gates are forced on only by the core reset.
       With CTRL read and then ``presetn`` held low with ``rst_n`` high, ``prdata`` would keep
       the value where the interface specification requires 0. Forcing such a gate on with
       the core reset would add an unlisted crossing.
     - medium
     - The ``pclk`` domain has no bank gate (it draws about 0.01 mW), and each ``clk`` bank
       gate with a flop that has a synchronous reset behind it (the drop counters') is forced
       on by the core reset.
     - ``+test=reset_apb`` of the locked bench; the bound check of the drop counters' gate,
       whose expected pulses include the reset
   * - P5
     - The locked bench cannot see a gate held open: its enable tied high changes only power,
       and release 1.1 caught 26 of 30 mutants against a bar of 85%.
     - medium
     - Bound checks in a bench file of their own (``tb/vechta_eq_gates.sv``): each gated
       clock pulses in exactly the cycles where its macro is accessed or its bank loads, and
       each access comes while the datapath gate is open. The sign-off's design check counts
       a ``bind`` as the bench reaching inside the design (item ``bench/inside``, seen on this
       file), so the file is not among the bench files of ``design.json``: the project's own
       bench runs (``make sim``) compile it with the locked bench, and the sign-off's bench
       and mutant runs do not see it. The sign-off's mutant check sets a mutant that only holds
       an SRAM's ``ce_in`` high aside by its rule for RAM pins, without proof.
     - ``make sim`` (every bench run with the bound checks); ``make gate-open-case`` (one
       SRAM gate, one bank gate and the echo gate held open, each seen to fail the checks)
   * - P6
     - The SRAM gates left the SRAMs' own power at 4.257 mW on the first build, over the
       4.2 mW goal: the access count alone gave a floor of 4.21 mW, because the 256-cycle
       initialization sweep wrote every SRAM in every cycle (1,536 of 11,136 clock pulses of
       the workload run). With the sweep cut to the state words, each marked with a pending
       restart (bit 241), a SLOT_CFG restart written during a slot's first frame was merged
       into that restart and lost, and the slot's later results differed from release 1.1's
       (from (0, 0) to (−42, 240) on a directed run).
     - medium
     - The sweep writes only the state words (phase macro 0, even addresses), each with an
       initial flag of its own (bit 242) that the slot's first enabled frame treats as a
       restart and clears. A requested restart (bit 241) is cleared only by a frame that found
       it set, so a request made during the first frame is carried out by the next frame,
       unless the first frame also found a restart pending and the request is merged into it
       (Vechta-EQ interface specification, sections "Initial contents" and "Meeting
       requests").
     - ``make restart-first-frame`` (seen to fail with the flag on bit 241,
       ``make restart-first-frame-case``); the locked bench's runs from random and all-ones
       starts of the SRAMs; ``make four-state``; the sign-off's ``goals``
   * - S1
     - A register stage in the lanes or the phasor generators changes the result latency. A
       stage in a lane's update product makes LANE_SUM_LATENCY 8, so SUM_TIME becomes 34,
       the result word enters the result FIFO at t = 36, and the shortest latency to
       ``east_res`` becomes 40 cycles. The stream cannot start earlier to make up for it,
       because WINDOW_LOAD = 11 − 5 − 2 = 4 already equals SHIFT_WRITE, and STREAM_START = 10
       trips the frame controller's schedule assertion. A stage in the phasor generators makes
       WINDOW_LOAD 3, so the stream must start at 12, and the result is late by the same
       cycle. The testbench's
       ``+test=single_slot`` requires the latency to range over exactly 39 to 54 cycles. A
       lane stage of about 280 scan flops (about 102 um²) would also take the routed
       utilization past 53.5%.
     - high
     - The latencies of the lanes, the combine and the phasor generators stay as they are, and
       logic may only move between their existing stages. The restorer may take added stages
       as long as its output still comes before the late read and write of the state word.
       Everything else is closed by threshold voltage, sizing and placement.
     - the testbench, unchanged, in the sign-off's bench and gate-level simulation checks of
       both grades
   * - S2
     - At 1.111 ns the layout's own timing, with ``scan_en`` free, would time ``scan_en`` to
       the ``pclk`` scan flops against ``clk`` in a window of 1 ps. The arrival is
       9,999 + 254.6 + 444.4 + 6.0 + 289.1 = 10,993.1 ps against a required time of
       9,991.2 ps, about −1,002 ps on all 66 endpoints. These would lead the layout's repair,
       the ECO's list of setup endpoints and the placed report on which RTL changes are
       judged.
     - medium
     - With ``SCAN_EN_FREE`` set by the layout's stages, the SDC's functional mode times
       ``scan_en`` to the ``pclk`` flops against ``pclk`` and cuts the relation between ``clk``
       and ``pclk`` through ``scan_en`` (specification, section "Speed grades"). The sign-off
       holds ``scan_en`` and reads none of these lines; a first version that declared the two
       false paths at sign-off too failed the sign-off's ``exceptions`` check, since they
       matched no path there. At sign-off the shift mode times scan at 10 ns on both clocks.
     - the placed and routed timing reports at 900 MHz, read as the table of setup endpoints
       by unit (``make endpoint-table``), whose worst group must be a real path
   * - S3
     - A cap on hold buffers cannot hold once launching flops go SLVT. 53 of the 93 post-route
       hold endpoints of release 1.2 lie in the units to be swapped to SLVT, with slacks
       within 2.56 ps of each other, and they are scan hops, where one flop's QN drives the
       next flop's SI. For example ``u_lane_ff[0].error_q_s1[10]`` drives the SI pin of
       ``error_q_update_i_s2[11]`` with +12.1 ps at FF. An SLVT ``SDFHx1`` launches about
       4.9 ps sooner, so that hop falls to about +7.2 ps, and roughly 100 more endpoints would
       need buffers.
     - medium
     - No cap on hold buffers. Their area counts in the utilization (100 ``BUFx2`` take about
       7 um², 0.015 points).
     - hold at FF of at least +10 ps at the sign-off of both grades, and the routed
       utilization check (``make check-floorplan-routed``)
   * - S4
     - Found by the 800 MHz sign-off of the first layout built at 900 MHz, not by the reading
       above. The hop from the ``pclk`` lockup latch ``scan_lockup_4_1`` into the SI pin of
       ``u_echo.g_mac[0].bank_q[528]`` was timed in the functional mode as a plain path
       between the clocks. At 1.25 ns the latch's launching ``pclk`` fall at 5 ns meets a
       ``clk`` rise, and hold missed by 133 ps at SS. The layout built at 1.111 ns saw no
       edge within 556 ps and added no delay, where release 1.2's layout, built at 1.25 ns,
       had padded the hop.
     - medium
     - In the functional mode the hops out of the lockup latches get the crossings' bound of
       one ``clk`` period and no hold check, because SE is low and the clocks are
       asynchronous there. The shift mode, with both clocks in phase at 10 ns, times them in
       full (specification, section "Speed grades").
     - the sign-off's ``slack`` check of both grades (the 800 MHz one failed on the hop
       before the fix) and its shift mode; ``make seam-timing-800``
   * - O1
     - Four identical instances need different antenna numbers, and the plan gave no place to
       set one.
     - low
     - CTRL.antenna, cleared by a core reset together with CTRL.enable, so that a reset
       instance captures nothing.
     - ``+test=workload``, ``+test=reset_core``
   * - O2
     - A delay of 49 with feedback tap 15 needs p(n − 65), one phase beyond the 64 held.
     - low
     - A SLOT_CFG delay outside 1 to 48 is refused with PSLVERR.
     - ``+test=apb_errors``
   * - O3
     - The envelope autocorrelation of a signal sampled at twice its bandwidth peaks at lag 1
       and carries the squared envelope mean at every lag, so the plain peak search found the
       main lobe.
     - low
     - The mean is removed, the search starts at a programmed first lag (2 after reset), and
       38-bit accumulators hold the largest count (4095 · 4096² < 2^36).
     - ``+test=echo``
   * - O4
     - A dropped sample must leave the slot's circular histories consistent, and the plan kept
       no pointer for them.
     - low
     - Not needed in the form proposed. The histories are kept in shift order, so no pointer
       exists, and a dropped sample starts no frame and writes nothing.
     - ``+test=overrun`` (both parts)
   * - O5
     - In shift mode a chain that passes from ``pclk`` flops to ``clk`` flops has a hold race,
       because the two trees are not balanced against each other.
     - low
     - A lockup latch wherever a chain changes clock or clock edge.
     - the scan-shift check (``make scan-shift``) on the stitched netlist
   * - O6
     - A 16 by 12 multiply with its accumulation may not fit about 900 ps of logic at SS in
       LVT.
     - low
     - Two stages inside the lane's fixed latency where placed timing asks for it, LVT as the
       main threshold and SLVT at most 25% of cells.
     - placed timing in the run record "Synthesis margin against placement", and the Vt share
       at sign-off
   * - T1
     - The core reset ends at edge b and the core is ready at b + 257. At 1.25 ns the
       released ``apb_errors`` performs its fourth early access before b + 257, but its
       ``pready`` comes back through the acknowledge synchronizer some 16 to 27 ``clk``
       cycles later. A bench that judged each access by when it completes would take that
       access as falling either side, check only three refusals at either grade, and pass a
       design that turns ready 16 cycles early (b + 241).
     - high
     - The interface specification gives the ``clk`` edges at which the core can take a
       request, from the ports. ``apb_errors`` judges each early access by those edges,
       starts the accesses at chosen ``clk`` cycles so that the last refused one is taken
       within one ``pclk`` period before the ready edge, refuses a read and a write of CTRL,
       STEP and SLOT_CFG, and ends with an access after the ready edge that is answered OKAY.
       That access comes some 50 cycles after the ready edge, so a third core reset places a
       read whose earliest edge is b + 257 or b + 258.
     - ``+test=apb_errors`` at both grades in the sign-off, and ``make apb-ready-case`` (a
       core ready 16 cycles early, one that answers before it is ready, and one ready 2
       cycles late), which must fail at both periods
   * - T2
     - CI ran the 900 MHz configuration's lock and design checks only, and the own bench
       runs fixed ``+period_ns=1.25``. With the gate-level own run at 1.111 ns gone, a change
       that breaks a run only at 1.111 ns would pass CI, which is how release 1.3's miss
       stayed outside the sign-off.
     - medium
     - CI's function step runs the 900 MHz configuration's bench, coverage and mutants
       beside the 800 MHz one's, and ``make sim`` and ``make gate-open-case`` run at both
       periods. The 4:1 run of ``reset_apb`` keeps its own 2.5 ns.
     - CI on the release commit
   * - T3
     - With the bench out of the fixed set of files, an edit to ``READY_WAIT``, the latency
       bounds, the reset runs' refusal loops or the sweep check would pass every check at
       both grades.
     - medium
     - Only ``tb/vechta_eq_tb.sv`` leaves the fixed set; the bench's file list and models,
       the pending list and the model stay fixed. The new part of ``apb_errors`` was written
       from the interface specification, apart from the RTL of the register file and the
       APB unit. Its diff against release 1.3's bench is confined to ``apb_errors``'s first
       part and what that part needs.
     - the diff in the run record "Release 1.4"

The bench runs and the four-state check run on the RTL, the scan-shift check and the
floorplan check on the placed design, and the block report and the seam timing on the routed
design. The run record "First whole sign-off" gives the sign-off's results on that layout,
the threshold share among them. The outline of R9 is still the first estimate.
