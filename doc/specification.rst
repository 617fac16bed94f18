=======================
Vechta-EQ specification
=======================

Vechta-EQ is the multipath equalizer of a four-antenna FM receiver, hardened as one flat
ASAP7 macro (``vechta_eq``) that runs at 800 MHz. Four identical instances abut from west to
east, one per antenna. Each instance takes its own antenna's samples from a cascade sample
bus, equalizes 128 channel slots of complex baseband, and inserts its results into a cascade
result bus. The equalizer of a slot is a fractionally spaced feedforward filter followed by a
feedback filter that cancels echoes rebuilt from restored phasors. Both filters are adapted
by the constant-envelope error with a power-of-two step. An echo search measures the envelope
autocorrelation of one slot at a time, and an APB slave configures the block.

The algorithm follows the constant modulus algorithm and its fractionally spaced form
(sections 4.3.1 and 4.3.2) and the constant modulus decision feedback equalizer and its
fractionally spaced form (sections 5.3.1 and 5.3.2) of "Adaptive Equalizer Functions for QAM
in Digital Microwave Radio Systems" (M. Tapio, 2000). Three choices differ from that text. The
error is the output minus the reference envelope times the output's unit phasor. The
feedback regressor is the restored phasor of an earlier output, so the feedback filter works
on phase only. The update is applied one sample late, so that the read, update, filter and
write-back of a tap fit one pass through the memories. The exact arithmetic, the ports, the
registers and the memory map are given in the interface specification.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock (``clk``)
     - 800 MHz, 1.25 ns
   * - APB clock (``pclk``)
     - 100 MHz, asynchronous to ``clk``
   * - Channel slots
     - 128, at 390.625 ksps each
   * - Frame (one sample of one slot)
     - 16 cycles
   * - Sizing parameter ``FF_LANES``
     - 2 planned, 1 to 3 accepted
   * - Taps per slot
     - 16·FF_LANES feedforward and 16 feedback (48 at the planned size)
   * - Feedback delay
     - 1 to 48 samples, per slot
   * - SRAM macros (``fakeram7_256x256``)
     - 6, 8 or 10 at FF_LANES = 1, 2, 3
   * - Placed cells
     - about 50,000 (estimate)
   * - Technology corners
     - SS 0.63 V 100 C (setup and hold), TT 0.7 V 25 C, FF 0.77 V 0 C (hold)

Throughput
==========

The 128 slots at 390.625 ksps are 128 × 390.625 k = 50 M slot-samples per second. At 800 MHz
this is 800 / 50 = 16 cycles per slot-sample, so one frame may start every 16 cycles. The
sample bus carries four antennas, so on average one word in four is valid and one in sixteen
belongs to a given instance.

A lane processes one complex tap per cycle and so covers 16 taps in a frame. There are
``FF_LANES`` feedforward lanes and one feedback lane, which gives 16·(FF_LANES + 1) taps per
slot (32, 48 or 64). The throughput is the same at all three sizes, and only the lane count and
the memory count change.

Data flow
=========

A sample whose antenna field matches the instance's antenna is captured from the W register
of the sample bus into the input FIFO. At the start of each frame period (frame phase 0) the
frame controller takes one sample from the FIFO and starts a frame for its slot, unless a
frame of the same slot started in one of the three previous frame periods. The cadence never
stalls.

The frame first reads the slot's state word (delay, enable, stored error). Its phase history
words are read at the same time, and two phasor generators turn the 17 phases that the
feedback lane needs into unit phasors. The coefficient words are then streamed, one tap per
lane per cycle for 16 cycles, together with the regressors from the input history and the
phasors. Each lane first updates its tap with the stored error e(n−1) and the regressor of
the previous sample, then multiplies the updated tap by the regressor of the current sample
and accumulates the product. The updated taps return four cycles after they enter and are
written back word by word. The lane sums are combined, rounded and saturated to the output
y(n), which goes to the restorer. The restorer finds the phase and envelope of y(n) by CORDIC
vectoring, turns the phase back into a unit phasor and forms the error e(n). The phase enters
the slot's phase history, the error is stored in the state word, and the result word enters
the result FIFO. The cascade inserts it into the result bus in the next cycle whose word
arrives invalid.

A frame's work ends long after its 16 cycles, because the state word with the new phase and
error is written about 56 cycles after the frame starts. The units therefore work on
"pipeline busy" and not on "frame active". All state of a slot is written back within 64
cycles (four frame periods) of its frame start, which sets the least spacing of one slot's
samples.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 18 60

   * - Instance
     - Module
     - Function
   * - ``u_cascade``
     - ``eq_cascade``
     - W, M and E registers on both buses (three cycles on all bits), capture of own-antenna
       samples from W, result merge into E
   * - ``u_in_fifo``
     - ``eq_in_fifo``
     - four samples (slot, I, Q), drops and counts a sample that finds it full
   * - ``u_frame_ctrl``
     - ``eq_frame_ctrl``
     - frame cadence, in-flight check, the fixed memory schedule, the initialization sweep
       and the per-slot APB accesses
   * - ``u_coef_store``
     - ``eq_coef_store``
     - coefficient macros and their word registers, tap streaming and write-back
   * - ``u_hist_store``
     - ``eq_hist_store``
     - input-history macros, regressors x(n−k) and x(n−1−k)
   * - ``u_phase_store``
     - ``eq_phase_store``
     - phase-history macros, the slot's state word, two phasor generators
   * - ``u_lane_ff[l]``, ``u_lane_fb``
     - ``eq_lane``
     - tap update (round, saturate to 20 bits) and filter product of the top 16 bits,
       accumulated at full width
   * - ``u_combine``
     - ``eq_combine``
     - feedforward sum minus feedback sum, one rounding and saturation to 12 bits
   * - ``u_restorer``
     - ``eq_restorer``
     - CORDIC vectoring, phasor of the phase, error e = y − R·phasor
   * - ``u_echo``
     - ``eq_echo``
     - envelope autocorrelation of one slot over lags up to 64, peak lag and value
   * - ``u_res_fifo``
     - ``eq_res_fifo``
     - four results for the merge, drops and counts a result that finds it full
   * - ``u_apb``, ``u_regs``
     - ``eq_apb``, ``eq_regs``
     - APB slave in the ``pclk`` domain, register file in the ``clk`` domain, joined by a
       four-phase request and acknowledge
   * - wrappers
     - ``eq_sram``, ``eq_clock_gate``, ``eq_sync``
     - SRAM macro, integrated clock gate, two-flop synchronizer

The pipeline latencies are fixed, because the frame controller schedules with them. They
are held in the package ``eq_pkg``.

.. list-table:: Pipeline latencies
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Cycles
     - Name in ``eq_pkg``
   * - lane, tap in to updated tap out
     - 4
     - ``LANE_UPDATE_LATENCY``
   * - lane, last tap in to frame sum
     - 7
     - ``LANE_SUM_LATENCY``
   * - combine
     - 2
     - ``COMBINE_LATENCY``
   * - restorer (vectoring 6, phasor 5, error 3)
     - 14
     - ``RESTORER_LATENCY``
   * - phasor generator
     - 5
     - ``PHASOR_LATENCY``

A register stage holds at most one 16 by 12 (or 12 by 12) multiply, one wide add or three
CORDIC iterations. A multiply that misses placed timing may take two stages inside the lane's
fixed latency.

Formats
=======

Samples, outputs and the stored error are 12-bit two's complement I and Q with 11 fraction
bits. Coefficients are stored with 20 bits and 18 fraction bits, and their top 16 bits (14
fraction bits) are used for filtering. A phase is 12 bits of a turn, and the step is 2^−m for
m = 0 to 15. Products and sums are kept at full width, and each stored or output value is
rounded half up and saturated once. The exact formats and the rounding and saturation points
are given in the interface specification.

Memories
========

Each macro is a ``fakeram7_256x256`` (one port, 256 words of 256 bits, read data 218 ps
after the clock in its typical view, no write mask). Each macro gives slot s the two words at
addresses 2s and 2s + 1, so 128 slots fill its 256 words. A write of part of a word is a
read-modify-write, and the frame controller is the only user of the macros.

.. list-table:: Macros by role
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Role
     - FF_LANES = 1
     - FF_LANES = 2
     - FF_LANES = 3
     - Bits per slot
   * - coefficients
     - 3
     - 4
     - 5
     - 40·16·(FF_LANES + 1)
   * - input history
     - 1
     - 2
     - 3
     - 24·16 per macro
   * - phase history and state
     - 2
     - 2
     - 2
     - 12·64 + 31
   * - total
     - 6
     - 8
     - 10
     -
   * - macro area (um²)
     - 16,758
     - 22,344
     - 27,930
     - 33.25 × 84 = 2,793 each
   * - word-register flops
     - 3,072
     - 4,096
     - 5,120
     - 512 per macro

The coefficient sizes follow from the tap count. A slot holds 1280, 1920 or 2560 bits of
taps. Up to FF_LANES = 2, six taps of 40 bits fill 240 bits of a word, so 32 taps need 6 words
and 48 taps need 8 words. At FF_LANES = 3 the 2560 bits fill 10 words exactly, so the taps are
packed without gaps and some straddle two words. With two words per slot in each macro this
gives 3, 4 and 5 coefficient macros. A history macro holds 16 samples of 24 bits (384 of its
512 bits per slot). The two phase macros hold 64 phases of 12 bits (768 bits) and the 31-bit
state (delay 6, enable 1, error 24).

The taps are stored in stream order, so a word holds the taps that all lanes need in a
window of at most three consecutive stream cycles. Each word is read just before its window
and written back just after its updated taps return. The access count per frame is small
against the 16 cycles a macro offers. A coefficient or history macro needs two reads and two
writes, phase macro 1 needs the same, and phase macro 0 needs five accesses (two reads, the
shifted write of word 1 and the late read-modify-write of the state word) plus two for a
per-slot APB access. The tail writes of one frame fall into the next frame period, and the
schedule is fixed so that no two users ever meet on one macro in one cycle.

Read data leave the macro one cycle after the access and are registered in the word register
next to the macro's pin edge before they fan out to the lanes. The macro's output is unknown
after a cycle without an access, so a word register loads only in the cycle after a read.

Clocks and resets
=================

``clk`` clocks the core and ``pclk`` clocks ``eq_apb`` alone. There are no generated or
divided clocks. All registers are clocked on the rising edge and have a synchronous reset
where they have one. No register has an asynchronous reset, because the scan flops have no
reset pin.

The core reset pin ``rst_n`` is registered twice at the top (``rst_pin_q``, ``rst_core_q``,
neither with a reset), and ``rst_core_q`` is the core's reset. The core therefore enters reset
two cycles after the pin falls and leaves it two cycles after the pin rises. It then runs the
initialization sweep, which writes all addresses of all macros with their initial values in
256 cycles. No sample is captured and APB accesses are refused until the sweep is done. The
APB reset ``presetn`` is used directly by ``eq_apb``. The W, M and E registers of the cascade
have no reset, so a neighbouring instance keeps its traffic while this one is in reset.

Clock gates
-----------

Each clock gate is an ``eq_clock_gate`` (an ``ICGx1_ASAP7_75t_R`` named ``u_icg``) with its
test enable on ``scan_en``. A gate stands only where the clock stops for long, and each is
forced on while the core is in reset, because a flop without a reset pin clears only on a
clock edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Gate
     - Enabled while
     - Clocks
   * - ``u_cg_datapath``
     - a frame is in the pipeline (64 cycles from its start), a per-slot access is pending,
       the input FIFO holds a sample, the sweep runs, or the core is in reset
     - the frame schedule, the stores and their macros, the lanes, the combine, the restorer
   * - ``u_cg_echo``
     - the echo search is busy or being started, or the core is in reset
     - ``eq_echo``
   * - ``u_cg_regs``
     - a configuration register is written, or the core is in reset
     - the APB-written configuration registers of ``eq_regs``

The cascade registers and the capture, the input and result FIFOs, the reset registers, the
synchronizers and the register file's handshake, counters and interrupt status run on the
free-running clock. The FIFOs must, because a sample arrives and a result leaves while the
pipeline may be idle.

Crossings
---------

Only these signals cross between ``clk`` and ``pclk``, each through an ``eq_sync`` or
qualified by one:

* the APB request (a level, ``pclk`` to ``clk``) and the acknowledge (``clk`` to ``pclk``),
* the held address, write data and write flag, read only once the synchronized request is
  seen,
* the held read data and error flag, read only once the synchronized acknowledge is seen,
* the interrupt level (``clk`` to ``pclk``).

Each crossing path is bounded by a maximum delay of 1.25 ns without clock latency and has no
hold check. The core's ready status does not cross, because an access during the sweep is answered
by the core itself with an error.

Floorplan
=========

Outline
-------

The first outline is derived from the macro area and an estimate of the cell area:

* the macros take 8 × 33.25 um × 84 um = 22,344 um²,
* the cells after scan, repair and hold buffering take about 8,300 um² (8,000 to 9,500 um²),
* the core at 53% utilization needs (22,344 + 8,300) / 0.53 = 57,819 um²,
* at aspect 1.3 this core is √(57,819 / 1.3) = 210.9 um high and 274.2 um wide.

The die width must be a multiple of the SoC grid pitch of 10.8 um and its height a multiple
of 2.16 um (eight rows of 0.27 um), and the core is inset 2.16 um from each die edge. The
smallest width that gives a large enough core is 26 × 10.8 = 280.8 um. The height
280.8 / 1.3 = 216.0 um is 100 × 2.16 um. The core is then 276.48 × 211.68 um
= 58,525 um², and the utilization is 30,644 / 58,525 = 52.4%. At the high end of the cell
estimate it would be 54.4%, so the outline is fixed again from the measured area at RTL freeze.
Utilization counts cells, tap cells and macros over the core area.

Tiers, channels and spine
-------------------------

The macros stand in two tiers, flush with the north and south core edges, and no macro is
rotated by 90 degrees. Their pin edges face each other across vertical channels. In
orientation R0 a macro's pins are on its west edge, and MY puts them on the east edge. The
north tier holds the coefficient macros, and the south tier holds the history macros and
then the phase macros. Back edges abut.

.. code-block:: text

    north edge: APB and pclk over channel A, clk and rst_n at the middle, scan over channel B
   +--------+-------------+-------+-------+-------------+--------+
   | C0 MY  |  channel A  | C1 R0 | C2 MY |  channel B  | C3 R0  |  north tier, 84 um
   +--------+             +-------+-------+             +--------+
   W   W regs, capture,  input FIFO, echo | spine: frame ctrl,     E
   W   pins                               | combine, restorer,     E  spine, 43.68 um
   W                                      | M regs, merge, E regs  E  pins
   +--------+             +-------+-------+             +--------+
   | X0 MY  |  channel A  | X1 R0 | P0 MY |  channel B  | P1 R0  |  south tier, 84 um
   +--------+-------------+-------+-------+-------------+--------+
   C coefficient macro k = 0..3, X history macro, P phase macro

At FF_LANES = 2 the four columns take 4 × 33.25 = 133 um of the 276.48 um core width, and the
two channels are (276.48 − 133) / 2 = 71.74 um wide. The spine between the tiers is
211.68 − 2 × 84 = 43.68 um high. Channel A holds the feedforward lanes between the first
coefficient macros and the history macros. Channel B holds the feedback lane and the phasor
generators between the last coefficient macros and the phase macros. Each coefficient word
holds taps of all lanes, so the taps that a channel does not own cross the spine through one
register.

The spine carries both cascade buses in a straight line, with the W registers at the west
pins, the M registers and the merge in the middle and the E registers at the east pins. The
capture, input FIFO and echo search sit in its west half, and the frame controller, combine
and restorer in its east half.

The floorplan script finds macros by their instance paths and places them by role and count,
so one script serves all sizes. An odd count per tier leaves the last macro facing a channel
of its own at the east end, so at ten macros each tier holds five macros and there are three
channels, and the lanes are placed next to the macros they read. At six macros the outline is re-derived in the same way and
its spine has room only for a few rows, so the spine is kept for the pass-through registers
and the merge and the other central units spread into the channels.

Each macro has a keep-out of 2.16 um for placement and for the power grid. The channels keep
room for the hold buffering that the macro pins (M4, all on one edge) may still need.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Edge
     - Placement
   * - ``west_smp``, ``west_res``
     - west
     - in the spine band, ``west_smp`` on M4 and ``west_res`` on M6
   * - ``east_smp``, ``east_res``
     - east
     - each bit at its west partner's offset, layer and width
   * - ``clk``, ``rst_n``
     - north
     - at the middle of the edge, M5
   * - APB ports, ``pclk``, ``presetn``, ``irq``
     - north
     - over channel A, M5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - over the last channel, M5

No pin is placed on the south edge. Signals are routed on M1 to M7, and M8 and M9 carry only
the supplies.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Layer
     - Pitch
     - Use
   * - M1, M2
     - row
     - rails along the standard-cell rows
   * - M5, M6
     - 5.4 um
     - straps over the logic, M5 also over each macro to reach its M4 supply pins
   * - M7
     - 10.8 um
     - straps joining M6 to M8
   * - M8
     - 10.8 um
     - horizontal straps, 1.6 um wide, extended to the east and west die edges
   * - M9
     - 10.8 um
     - vertical straps, 1.6 um wide, the block's supply pins

M7, M8 and M9 keep the SoC pitch of 10.8 um counted from the die origin, with VDD centred
2.7 um and VSS 8.1 um into each pitch. Because the die width is a multiple of 10.8 um, the
straps line up in all abutted instances and the M8 straps of neighbours join. There are
26 VDD and 26 VSS straps on M9 and 20 of each on M8.

Static IR drop is at most 2% per rail within the block (14 mV at 0.7 V), measured from the M9
straps. The drop of the SoC grid is the SoC's budget. The load is taken as 3 mW per SRAM
(24 mW for eight) and about 30 mW for the standard cells, which is an estimate until the
power analysis of the workload's activity replaces it. At 0.7 V this is (24 + 30) / 0.7
= 77 mA, about 3 mA per M9 VDD strap, and 4.3 mA for each SRAM, which reaches the macro's M4
supply pins through the M5 straps over it.

Timing budgets
==============

The budgets hold at SS, 0.63 V and 100 C, with 35 ps of setup uncertainty, 10 ps of hold
uncertainty and 5% on-chip variation. Port delays count from the mean clock arrival at the
port registers, because the chip balances the clock of the array so that neighbouring
instances and the chip's registers see that edge at the same time.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Derivation
     - Budget
   * - west pin to W register
     - 1250 − 810 (input delay) − 35
     - 405 ps less setup
   * - E register to east pin
     - 1250 − 810 (output delay) − 35
     - 405 ps including clock-to-output
   * - W to M, M to E
     - one cycle each for about 140 um of wire and the merge
     - about 1,100 ps
   * - SRAM clock to word register
     - 218 ps access + 10% for the typical-only view (240 ps), about 35 ps of wire and setup,
       less the 50 ps early macro clock
     - about 225 ps used of 1,215 ps
   * - register to SRAM input
     - 1250 − 50 (early macro clock) − 50 (macro setup) − 35
     - 1,115 ps
   * - lane or restorer stage
     - 1250 − 35 − clock-to-output, setup, derate and a wire allowance
     - about 900 ps of logic
   * - ``rst_n`` pin to ``rst_pin_q``
     - 1250 − 600 − 35
     - 615 ps
   * - APB ports
     - 10,000 − 4,500 − 35
     - 5,465 ps
   * - crossings between ``clk`` and ``pclk``
     - maximum delay without clock latency
     - 1,250 ps
   * - scan ports (shift mode)
     - 40% of 10 ns outside the block
     - 6 ns less uncertainty

The W and E registers are placed within about 20 um of their pins. Counted from the ``clk``
pin instead of the port register, as in an analysis with an ideal clock at the pin, the
output path would also carry the insertion delay and leave 405 − 300 = 105 ps for the E
register's clock-to-output and its route, which the placement at the pins also meets.

Clock tree
----------

The insertion delay of ``clk`` is at most 350 ps and its skew at most 80 ps, so that the chip
can balance the array, and 300 ps of insertion are budgeted. The kit's flow reaches about
300 ps with an LVT BUFx12 tree at 52,000 cells. An RVT tree is 1.26 times slower at SS (55.1 against 43.7 ps per
BUFx12 stage), about 370 ps, and a gate stage adds 36 to 54 ps, which would give 410 to 430
ps. The tree is therefore built from LVT or SLVT buffers and gates on M5 to M7, from the pin
at the middle of the north edge, with gates only where the clock stops for long.

The port registers (W, E, the reset registers and the APB registers in the ``pclk`` domain)
have their clock within 20 ps of the mean arrival at the port registers. The SRAM clock pins
hang on the tree about 50 ps early, so that the macros' 50 ps input hold is met by the
clock-to-output of the launching flop (hold slack about clock-to-output − 10 ps) and not by
hold buffers on the 2,128 SRAM inputs. Skew is measured over flip-flops, and the SRAM offset
is reported beside it.

Seam hold
---------

At the seam, instance A's E register drives instance B's W register without logic. The block
is checked for hold at its west pins with a minimum input delay of zero from the mean
arrival, so the path from pin to W register already covers B's clock offset, the hold time
and the uncertainty. A's E register is at most 20 ps early against the mean, and its
clock-to-output at FF is about 48 ps, so the real data arrive at least 28 ps later than that
check assumes. This covers the derate of about 18 ps between two clock trees that share no
path. Two abutted copies are also timed flat at SS and FF after the clock tree and at
sign-off.

Threshold voltages
------------------

Flops and most logic are LVT, with RVT where slack allows. SLVT is at most 25% of cells, and
15% is the aim.

Scan
====

All flops are scan flops, and the flow stitches 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also holds the clock gates open. In functional mode ``scan_en`` is
held low. The capture cycle is not a timed mode.

* The chains are built by location after a first global placement, in four columns of equal
  flop count each cut into four bins of equal count, and their lengths differ by at most one
  flop.
* A lockup latch (``DLLx1``, open while the launching clock is low) is inserted wherever a
  chain passes from one clock or clock edge to another, in particular between ``pclk`` and
  ``clk`` flops.
* A chain does not end on the first stage of a synchronizer.
* The ASAP7 scan flops give QN only, so the data invert at each stage.
* ``scan_en`` reaches the scan flops and the three clock gates through a buffer tree that
  meets the slew, capacitance and fanout limits.

An estimate gives about 11,000 flops at FF_LANES = 2 (4,096 word registers, about 3,300 in
the echo search, 204 in the cascade and the rest in the pipelines and control), so chains of about 690 flops and
6.9 us per shift at 100 MHz. The measured counts are recorded in runs/.

Verification
============

The specification and a bit-exact reference model (``eq_model_pkg``) come before the RTL. A
self-checking testbench, written from this specification independently of the RTL, compares
the result words, the drop counters and the register reads with the model. The model works per
transaction, and the testbench decides from the cycle timing which samples were accepted. A
run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the reason. The
whole set runs in under 40 seconds, and sign-off runs it on the RTL and on the netlists.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Purpose
   * - ``+test=workload``
     - all 128 slots at the full rate with all four antennas on the bus, results against the
       model, activity for power. Prints ``FIGURE cycles_per_result`` (at most 16) and
       ``FIGURE passthrough_cycles`` (at most 3).
   * - ``+test=converge_one_path``
     - one path with \|x\| unlike R. The output envelope must settle at R.
   * - ``+test=converge_two_path``
     - two paths. The envelope error must fall.
   * - ``+test=reset_core``
     - core reset in mid-traffic, a core reset that cuts an APB access, an access in the first
       cycle after the reset ends, and a read-back of every reset value
   * - ``+test=reset_apb``
     - APB reset in mid-traffic, an APB reset that cuts an access, an access in the first
       cycle after the reset ends
   * - ``+test=single_slot``
     - one enabled slot, sparse traffic
   * - ``+test=repeat_slot``
     - a slot repeated while in flight. DROP_BUSY counts it and no later sample is lost.
   * - ``+test=slot_writes``
     - SLOT_CFG writes to every slot during full traffic, delay changes, read-back, results
       against the model
   * - ``+test=overrun``
     - input bursts beyond the FIFO depth and a full result bus, with the drop counters
   * - ``+test=echo``
     - echo search on a two-path slot, start while busy, configuration writes while busy
   * - ``+test=apb_errors``
     - every PSLVERR case, unused bits, clear-on-write and write-one-to-clear fields

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Check
   * - ``scripts/check_floorplan``
     - utilization, outline grid and aspect, keep-outs, pin sides and layers, east pins
       against their west partners, macro orientation, chain count, routing layers (in CI on
       the placed design)
   * - ``scripts/clock_report``
     - insertion delay, skew over flip-flops, SRAM offset, port-register window
   * - ``scripts/seam_timing``
     - flat setup and hold of two abutted copies at SS and FF
   * - ``scripts/four_state``
     - four-state simulation from an unknown start, in which no control output is unknown
       after reset
   * - ``scripts/scan_shift``
     - a pattern shifted through every chain of the stitched netlist

The SLVT share and the comparison of the Liberty views at SS, TT and FF with the routed macro
(port setup, hold and clock-to-output within 10 ps) are further checks run by
``make signoff``. The RTL builds at all three sizes, and the floorplan is placed at each size
before ``FF_LANES`` is fixed on the placed cell count. Figures that rest on the SRAM's
typical-only view are estimates.
