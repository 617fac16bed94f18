=======================
Vechta-EQ specification
=======================

Vechta-EQ is the multipath equalizer of a four-antenna FM receiver, hardened as one flat ASAP7
macro (``vechta_eq``) that runs at 800 MHz or 900 MHz. Four identical instances abut from west
to east, one per antenna. Each instance takes its own antenna's samples from a cascade sample
bus, equalizes 128 channel slots of complex baseband, and inserts its results into a cascade
result bus. The equalizer of a slot is a fractionally spaced feedforward filter followed by a
feedback filter that cancels echoes rebuilt from restored phasors. Both filters are adapted by
the constant-envelope error with a power-of-two step. An echo search measures the envelope
autocorrelation of one slot at a time, and an APB slave configures the block.

The algorithm follows the constant modulus algorithm and its fractionally spaced form
(sections 4.3.1 and 4.3.2) and the constant modulus decision feedback equalizer and its
fractionally spaced form (sections 5.3.1 and 5.3.2) of "Adaptive Equalizer Functions for QAM
in Digital Microwave Radio Systems" (M. Tapio, 2000). Three choices differ from that text. The
error is the output minus the reference envelope times the output's unit phasor. The
feedback regressor is the restored phasor of an earlier output, so the feedback filter works
on phase only. The update is applied one sample late, so that the read, update, filter and
write-back of a tap fit one pass through the memories. The exact arithmetic, the ports, the
registers and the memory map are given in the Vechta-EQ interface specification.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock (``clk``)
     - 800 MHz (1.25 ns) or 900 MHz (1.111 ns), two speed grades of one layout
   * - APB clock (``pclk``)
     - 100 MHz, asynchronous to ``clk``
   * - Channel slots
     - 128, at 390.625 ksps each
   * - Frame (one sample of one slot)
     - 16 cycles
   * - Sizing parameter ``FF_LANES``
     - 1 as built, 1 to 3 accepted
   * - Taps per slot
     - 16·FF_LANES feedforward and 16 feedback (32 as built)
   * - Feedback delay
     - 1 to 48 samples, per slot
   * - SRAM macros (``fakeram7_256x256``)
     - 6 as built (8 or 10 at FF_LANES = 2 or 3)
   * - Placed cells
     - 53,133 placed and routed, 527 spare cells and 137 ECO buffers among them (run record
       "Release 1.3")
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

Size
----

The size is set by ``FF_LANES``, and the accepted range is 1 to 3 lanes (16 to 48 feedforward
taps, six to ten macros) at unchanged throughput. FF_LANES = 2, with eight macros, was
planned. The RTL was synthesized and placed at all three sizes, and the block is built with
FF_LANES = 1, because its placed cell count comes nearest the 50,000 cells of the
requirements (51,202 cells, against 62,104 at FF_LANES = 2 and 72,742 at FF_LANES = 3, run
record "FF_LANES chosen from the placed cell count"). The built block has six macros (three
coefficient, one history and two phase macros), inside the accepted range, and 16
feedforward and 16 feedback taps per slot.

Data flow
=========

A sample whose antenna field matches the instance's antenna is captured from the W register
of the sample bus into the input FIFO. At the start of each frame period (frame phase 0) the
frame controller takes one sample from the FIFO and starts a frame for its slot, unless the
slot is still in flight. The cadence never stalls.

The frame first reads the slot's state word (delay, enable, restart pending, stored error).
Its phase history words are read at the same time, and two phasor generators turn the 17
phases that the feedback lane needs into unit phasors, or into zero for a phase marked
invalid. A frame that finds a restart pending uses the slot's initial state in place of what
it reads. The coefficient words are then streamed, one tap per
lane per cycle for 16 cycles, together with the regressors from the input history and the
phasors. Each lane first updates its tap with the stored error e(n−1) and the regressor of
the previous sample, then multiplies the updated tap by the regressor of the current sample
and accumulates the product. The updated taps return four cycles after they enter and are
written back word by word. The lane sums are combined, rounded and saturated to the output
y(n), which enters the result FIFO as the result word and goes on to the restorer. The cascade
inserts the result word into the result bus in the next cycle whose word arrives invalid. The
restorer finds the phase and envelope of y(n) by CORDIC vectoring, turns the phase back into a
unit phasor and forms the error e(n). The phase enters the slot's phase history, the error is
stored in the state word, and the envelope goes to the echo search. When the larger component
of the input sample lies below LEVEL, the error is stored as zero and the phase is marked
invalid, so that a slot without a signal neither adapts nor feeds its own phasors back.

In the frame schedule, t counts cycles from the cycle in which the sample leaves the input
FIFO (t = 0, frame phase 0).

.. list-table:: Frame schedule
   :header-rows: 1
   :widths: 18 52 30

   * - t
     - Event
     - Source of the time
   * - 0
     - sample taken from the input FIFO, frame record of the slot started
     -
   * - 1, 2
     - state word and phase history read
     -
   * - 11 to 26
     - taps and regressors at the lanes, one tap per lane per cycle
     - ``STREAM_START`` = 11
   * - 15 to 30
     - updated taps back at the coefficient word registers
     - 11 + ``LANE_UPDATE_LATENCY``
   * - 33
     - lane sums
     - ``SUM_TIME`` = 11 + 15 + 7
   * - 35
     - y(n) at the combine output, result word pushed into the result FIFO
     - ``RESTORER_IN`` = 33 + 2
   * - 49
     - phase, envelope and error at the restorer output
     - 35 + ``RESTORER_LATENCY``

A frame's work ends long after its 16 cycles, because the state word with the new phase and
error is written back after the restorer output. The units therefore work on "pipeline busy"
and not on "frame active". All state of a slot is written back within 64 cycles (four frame
periods) of its frame start, which sets the least spacing of one slot's samples. The memory
accesses of a frame are listed in the interface specification (section "Access schedule").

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
   * - restorer, y(n) in to phase, envelope and error out
     - 14
     - ``RESTORER_LATENCY``
   * - phasor generator
     - 5
     - ``PHASOR_LATENCY``

A register stage holds at most one 16 by 12 (or 12 by 12) multiply, one wide add or two
CORDIC iterations. The phasor generator takes its first four iterations from a table of 64
constant results, indexed by the quadrant and the four directions, and runs the remaining
eight two per stage with its directions taken from registered angle signs. The restorer
spends seven cycles on vectoring, five on its phasor and two on the error. The echo
search's 13 by 13 product takes two stages, which its 16 cycles per sample allow.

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
     - FF_LANES = 1 (built)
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
     - 2,465
     - 3,489
     - 4,513
     - taps, 384 per history macro, 801 for the phase macros

The coefficient sizes follow from the tap count. A slot holds 1280, 1920 or 2560 bits of
taps. Up to FF_LANES = 2, six taps of 40 bits fill 240 bits of a word, so 32 taps need 6 words
and 48 taps need 8 words. At FF_LANES = 3 the 2560 bits fill 10 words exactly, so the taps are
packed without gaps and some straddle two words. With two words per slot in each macro this
gives 3, 4 and 5 coefficient macros. A history macro holds 16 samples of 24 bits (384 of its
512 bits per slot). The two phase macros hold 64 phases of 12 bits (768 bits) and the 31-bit
state (delay 6, enable 1, error 24). A word register holds only the bits in use, so the
coefficient registers hold the tap bits and the phase registers 225 bits of the state word
and 3 × 192 bits of older phases.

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
initialization sweep, which steps through the 256 addresses in 256 cycles and writes each
slot's state word in phase macro 0 with an initial flag. The slot's first enabled frame
treats the flag as a restart, which gives the taps, histories, stored error and phase flags
their initial values in place of the words it reads, so the other words and macros need no
sweep. The flag is kept apart from a requested restart, bit 241 (design review P6), and what
a restart written during that frame does is given in the Vechta-EQ interface specification,
section "Initial contents". Up to release 1.1
the sweep wrote every address of all six macros. No sample is captured and
APB accesses are refused until the sweep is done. The
APB reset ``presetn`` is used directly by ``eq_apb``. The W, M and E registers of the cascade
have no reset, so a neighbouring instance keeps its traffic while this one is in reset.

Clock gates
-----------

Each clock gate is an ``eq_clock_gate`` (an ``ICGx1_ASAP7_75t_R`` named ``u_icg``, which the
layout may give another size and threshold) with its test enable on ``scan_en``, so that the
scan chains shift through every gate. A gate stands where the clock stops for long, in front
of each SRAM, and in front of every ``clk`` register bank of 16 or more flops that loads in at
most a quarter of the cycles. A bank is a register, or a few registers with the same loads,
whose flops share one gate; its gate opens on the union of the loads of its flops, and every
field keeps its own load select, because the fields of a bank load in different cycles and a
field that does not load would otherwise take the data of one that does. A gate is built only
where it saves more than it costs: its own clock pin and latch draw about 1 uW at 800 MHz, a
flop's clock pin about 0.9 uW, so every bank of 16 flops or more that loads in a quarter of the
cycles or less qualifies.

The gates of the datapath, the echo search and the register file, and each bank gate in
front of a flop with a synchronous reset, are forced on while the core is in reset, because
a flop clears only on a clock edge. The SRAM gates are not: no flop stands behind them, and the
sweep after reset opens the gate of phase macro 0 on each of its writes. No other bank gate has a flop with a reset behind it.

The ``pclk`` domain has no bank gate. It draws about 0.01 mW, and its read data register
``prdata`` clears on the APB reset alone, which no core gate could follow (design review,
P4).

**SRAM gates.** Each ``eq_sram`` holds its macro's gate, ``u_cg_macro``, whose enable is the
macro's ``ce``: it opens exactly in the cycles of an access. It takes the free-running clock
ahead of ``u_cg_datapath``. Every access term of the three stores implies the datapath enable:
a read or write of a frame needs the frame's record in ``valid_q`` (the pipeline is busy), a
per-slot access needs ``slot_req`` or ``slot_busy_q`` (the pipeline is busy), and the sweep,
which writes phase macro 0, is itself a term of the enable. So the macro sees exactly the edges with ``ce`` high that it
saw behind the datapath gate. The bound checks (section "Verification") assert the
implication in every run. The macro's clock pin and its wire take a gate of about x5: the
layout uses ``ICGx5_ASAP7_75t_SL`` (about 45 ps at SS), placed in the first free site beside
the pin, and tunes the chain to the gate so that the pin still leads the flops by about 50 ps
(section "Clock tree").

**Bank gates.** The table lists every gate with its bank, flop count and enable, its duty on
the sign-off workload (the cycles with the gate open in the 6,969 cycles of the run, from the
bound checks' count in the four-state simulator, ``make gate-duty``; cycles with an unknown
enable before the reset are not counted) and the power that it saves: the drop of the
flip-flop or SRAM power behind it from the release 1.1 build to the release 1.2 build, in
the sign-off's power runs at TT (run record "Power recovery"). The buffers behind the bank
gates save 1.0 mW more in all: the trees behind the datapath, echo and register gates fell by
1.23 mW, and the 20 bank gates with their trees draw 0.21 mW. The datapath gate is open in 93% of the workload's cycles, and a gate
behind it opens only where its bank loads, so every duty is given over all cycles.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 20 18 7 26 14 15

   * - Gate
     - Bank
     - Flops
     - Enabled while
     - Workload duty
     - Saves (mW)
   * - ``u_cg_datapath``
     - the stores, lanes, combine and restorer, and the store bank gates (2,616 flops)
     - 3,560
     - the pipeline is busy (a frame within 64 cycles of its start, or a per-slot APB access
       requested or under way), the input FIFO holds a sample, the sweep runs, or the core
       is in reset
     - 6,486 (93.1%)
     - none, a gate of release 1.1
   * - ``u_cg_echo``
     - ``eq_echo``
     - 3,928
     - the echo search is busy or being started, or the core is in reset
     - 23 (0.3%), the core reset only
     - none, a gate of release 1.1
   * - ``u_cg_regs``
     - CTRL, STEP, REF, IRQ_ENABLE, LEVEL, ECHO_CFG, ECHO_COUNT
     - 57
     - one of them is written, or the core is in reset
     - 26 (0.4%)
     - none, a gate of release 1.1
   * - ``u_cg_macro`` (6, one in each ``eq_sram``)
     - the SRAM's clock pin
     - macro
     - the macro is accessed (``ce``)
     - C0-C2, H0, P1 1,536 (22.0%); P0 2,048 (29.4%)
     - 9.02 together, the cut sweep included (SRAM power 12.86 to 3.82, gates 0.02)
   * - ``u_coef_store.g_bank[w].u_cg_word`` (6)
     - coefficient word register w
     - 240 (w = 0-4), 80 (w = 5)
     - the word loads after its read, or one of its taps returns from the lanes
     - 1,536 (22.0%); w = 5: 768 (11.0%)
     - 0.89 (flops 1.16 to 0.27)
   * - ``u_hist_store.u_cg_new``, ``u_cg_old``
     - history words ``new_q``, ``old_q``
     - 192 each
     - the word loads after its read
     - 384 (5.5%) each
     - 0.32 together (0.35 to 0.02)
   * - ``u_phase_store.u_cg_state``
     - state word ``state_q``
     - 243
     - word 0 of P0 was read (frame and per-slot reads)
     - 768 (11.0%)
     - 0.19 (0.22 to 0.03)
   * - ``u_phase_store.g_history[k].u_cg_history`` (3)
     - older phase words ``g_history[k].word_q`` (``history_q[k]``)
     - 208 each
     - its word was read
     - 384 (5.5%) each
     - 0.53 together (0.57 to 0.03)
   * - ``u_phase_store.u_cg_error_frame``, ``u_cg_error_stream``
     - ``error_frame_q``, ``error_stream_q``
     - 24 each
     - the state loads (``state_load``); the stream begins (``error_load``)
     - 384 (5.5%) each
     - 0.07 together with ``u_cg_result`` (0.07 to 0.01)
   * - ``u_phase_store.u_cg_result``
     - held result ``result_phase_q``, ``result_valid_q``, ``result_error_q``
     - 37
     - the restorer gives a result
     - 384 (5.5%)
     - with the row above
   * - ``u_frame_ctrl.u_cg_records``
     - frame records ``slot_q``, ``step_q``, ``reference_q``, ``adapt_q`` and ``sample_q``
     - 96
     - a frame boundary (``sample_q`` loads only at a started one)
     - 418 (6.0%)
     - 0.08 (0.09 to 0.01)
   * - ``u_in_fifo.u_cg_entry``, ``u_res_fifo.u_cg_entry``
     - FIFO entries
     - 124, 136
     - a push is accepted
     - 384 (5.5%) each
     - 0.22 together (0.24 to 0.02)
   * - ``u_regs.u_cg_answer``
     - held answer ``core_rdata``, ``core_err``
     - 33
     - the settling time ends, a register access executes, or a per-slot access is
       acknowledged
     - 34 (0.5%)
     - 0.03
   * - ``u_regs.u_cg_drop_count``
     - the three drop counters
     - 48
     - a drop below the ceiling, a clearing write, or the core is in reset
     - 23 (0.3%)
     - 0.05

The bank gates hold 3,053 flops: the 2,616 of the stores' banks behind the datapath gate, and
the 437 of the frame records, FIFO entries, held answer and drop counters on the free-running
clock. The registers of 16 flops or more that have no gate load
too often: the lanes' frame sums load in every stream cycle (16 of 16 while frames follow each
other), and the pipeline registers of the lanes, the combine, the restorer and the phasors,
the tap and regressor registers and the phase window load in every cycle. The banks behind
the echo and register-file gates (the echo's banks and products, the configuration
registers) already stop with those gates, and on the workload draw nothing, so a gate of their
own would save nothing there. ``prdata`` is in the ``pclk`` domain.

A gate opens on the union of its bank's loads, so the time from the enable's register to the
gate's latch is one decode at most; the gates sit at the root of their banks, and the clock
buffers behind a gate toggle only while it is open. The enable paths are timed at SS and FF
like any other path.

The cascade registers and the capture, the FIFO pointers, the frame controller's phase and
valid flags, the reset registers and the synchronizers run on the free-running clock, and so
do the register file's handshake, IRQ_STATUS and echo start. The FIFOs must, because a sample
arrives and a result leaves while the pipeline may be idle.

Crossings
---------

Only these signals cross between ``clk`` and ``pclk``, each through an ``eq_sync`` or
qualified by one:

* the APB request (a level, ``pclk`` to ``clk``) and the acknowledge (``clk`` to ``pclk``),
* the held address, write data and write flag, read only once the synchronized request is
  seen,
* the held read data and error flag, read only once the synchronized acknowledge is seen,
* the interrupt level (``clk`` to ``pclk``).

Each crossing path is bounded by a maximum delay of one ``clk`` period of the speed grade
(1.25 or 1.111 ns) without clock latency and has no hold check. The core's ready status does
not cross, because an access during the sweep is answered by the core itself with an error.

Floorplan
=========

Outline
-------

The outline is 23 × 10.8 = 248.4 um wide and 89 × 2.16 = 192.24 um high, 47,752 um² at an
aspect of 1.29. The die width must be a multiple of the SoC grid pitch of 10.8 um, its height
a multiple of 2.16 um (eight rows of 0.27 um), its aspect within 1.29 to 1.31 and its area at
most 47,800 um². Utilization counts cells, tap cells and macros over the core area, and the
routed layout must lie within 52.5% to 53.5%.

Each core inset is set by what its edge needs, on the grid of rows (0.27 um) and sites
(0.054 um).

.. list-table:: Core insets
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Inset
     - Reason
   * - north, south
     - 0.27 um
     - These edges hold only the macro tiers and carry no signal pin. One row is enough to
       keep the cells' layers, which reach 23 nm past their rows, inside the die.
   * - west, east
     - 0.54 um
     - The cascade pins (0.48 um long, on M4 and M6) stand on these edges, and the rows
       begin clear of them.

The area is derived as follows:

* the core is 247.32 × 191.7 um = 47,411 um² (710 rows), at aspect 1.29,
* the macros take 6 × 33.25 um × 84 um = 16,758 um²,
* the routed layout of the earlier outline held 8,345 um² of cells and tap cells, 25,103 um²
  with the macros (run record "Sign-off after the level gate"), which needs 47,364 um² of
  core at 53%.

The outlines around that size were compared at that area.

.. list-table:: Outlines near 53% utilization, at 25,103 um² of cells, taps and macros
   :header-rows: 1

   * - Die (um)
     - Insets (um)
     - Core (um²)
     - Utilization
     - Aspect
     - Die area (um²)
   * - 248.4 × 196.56
     - 2.16 at each edge
     - 46,922
     - 53.5%
     - 1.26
     - 48,826
   * - 248.4 × 192.24
     - 2.16 at each edge
     - 45,868
     - 54.7%
     - 1.29
     - 47,752
   * - 248.4 × 192.24 (chosen)
     - 0.27 north and south, 0.54 west and east
     - 47,411
     - 52.9%
     - 1.29
     - 47,752
   * - 259.2 × 198.72
     - 2.16 at each edge
     - 49,549
     - 50.7%
     - 1.30
     - 51,508

The first outline was built until this one replaced it. Its aspect of 1.26 lies under the
bound, and it is 1,026 um² over the die area. With the same insets, the die of 248.4 by 192.24
um is 1.2 points over the utilization, and the next die at 1.3 is 2.3 points under it and
3,708 um² over the die area. Taking the insets from what each edge needs brings the outline of
248.4 by 192.24 um to 52.9%. The routed layout read 53.1% in release 1.0, 53.3% with the
spare cells and the ECO's cells in release 1.1, 53.31% with the clock gates of release 1.2,
and 53.38% in release 1.3, built at 900 MHz (run records "Release 1.0" to "Release 1.3").
A layout without the north and south insets was also built. It read 53.3%, but the rails,
implants and metal of its outer rows reached 23 nm past the die (run record "Outline at
248.4 by 192.24 um").

Tiers, channels and spine
-------------------------

The macros stand in two tiers at the north and south core edges, and no macro is
rotated by 90 degrees. In orientation R0 a macro's pins are on its west edge, and MY puts them
on the east edge. The north tier holds the coefficient macros, and the south tier holds the
history macros and then the phase macros. At FF_LANES = 1 the north tier holds C0, C1 and C2,
and the south tier holds X0 (history) and P0 and P1 (phase).

.. code-block:: text

    north edge: APB and pclk over channel A, clk and rst_n at the middle, scan over channel B
   +--------+---------------------+--------+------------+--------+
   | C0 MY  |      channel A      | C1 R0  | channel B  | C2 R0  |  north tier, 84 um
   +--------+                     +--------+            +--------+
   W   W regs                   M regs, merge                E regs   E  spine, 23.66 um
   +--------+                     +--------+            +--------+
   | X0 MY  |      channel A      | P0 R0  | channel B  | P1 R0  |  south tier, 84 um
   +--------+---------------------+--------+------------+--------+
   C coefficient macro, X history macro, P phase macro

The three columns take 3 × 33.25 = 99.75 um of the 247.32 um core width. The first two columns
pair their pin edges across channel A, and the third column is a single macro whose pin edge
faces channel B of its own. The free width of 147.57 um is shared in proportion to the pin
edges that each channel serves, so channel A is 98.38 um wide and channel B 49.19 um. The
back edges of C1 and P0 face channel B, and those of C0, X0, C2 and P1 lie on the core edges.
Each tier stands on the M4 track next to its core edge, 18 nm inside it, because the macro
pins lie on the M4 tracks (48 nm pitch) only when the macro's origin does. The spine between
the tiers is 191.7 − 2 × 84 − 2 × 0.018 = 23.66 um high.

The spine carries both cascade buses in a straight line. The W registers stand at the west
pins, the M registers and the merge in the middle of the die and the E registers at the east
pins, and these registers are held there while the rest is placed. The other units are placed
by timing-driven global placement without regions.

The floorplan script finds macros by their instance paths and places them by role and count,
so one script serves all sizes. Macros pair up pin edge to pin edge across a channel, and
the back edges of neighbouring pairs abut. At FF_LANES = 2 the four columns form two pairs with
two channels of equal width. An odd count per tier leaves the last macro facing a channel of
its own at the east end, so at ten macros each tier holds five macros and there are three
channels. A spine lower than 20 um is held at 30% density during global placement, so that the
central units spread into the channels. The outline of FF_LANES = 1 gives a higher spine, and
this hold does not apply.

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

No pin is placed on the south edge. Signals are routed on M2 to M7 (M1 holds the cells' own
pins), and M8 and M9 carry only the supplies.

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
23 VDD and 23 VSS straps on M9, and 18 VDD and 17 VSS straps on M8, because a VSS strap at
191.7 um would cross the north die edge.

Static IR drop is at most 2% per rail within the block (14 mV at 0.7 V), measured from the M9
straps. The drop of the SoC grid is the SoC's budget. The load is taken as 3 mW per SRAM
(18 mW for six) and about 30 mW for the standard cells, which is an estimate until the
power analysis of the workload's activity replaces it. At 0.7 V this is (18 + 30) / 0.7
= 69 mA, about 3 mA per M9 VDD strap, and 4.3 mA for each SRAM, which reaches the macro's M4
supply pins through the M5 straps over it.

Speed grades
============

The block has two speed grades, 800 MHz and 900 MHz, which share one layout. The layout is
built and repaired at 900 MHz, and each grade is signed off on it by a sign-off configuration
of its own, with a functional and a shift mode. Each configuration names a design description
with its own ``clk`` period: ``design.json`` at 1.25 ns for 800 MHz, and
``designs/vechta_eq_900.json`` at 1.111 ns for 900 MHz. The second is generated from the first
by ``scripts/grade_design.py`` and differs from it only in ``clk``, which ``make
grade-design`` checks. Each grade's sign-off therefore runs the testbench on the RTL and on
both netlists, the coverage and mutant runs and the power workload at its own period, which
the testbench's ``clk`` keeps exact at its 1 ps time precision (high for the rounded half
period, low for the rest). The 4:1 run of ``reset_apb`` keeps its own 2.5 ns at both grades.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 12 12 12 18 18 28

   * - Grade
     - ``clk`` period
     - ``pclk`` period
     - Shift mode
     - Power on the workload at TT
     - Sign-off configuration
   * - 800 MHz
     - 1.25 ns
     - 10 ns
     - 100 MHz on both clocks
     - at most 32.0 mW
     - ``vechta_eq`` (``signoff/vechta_eq.toml``)
   * - 900 MHz
     - 1.111 ns
     - 10 ns
     - 100 MHz on both clocks
     - at most 33.6 mW
     - ``vechta_eq_900`` (``signoff/vechta_eq_900.toml``)

The slot-sample rate is fixed, so the frame cadence stays at 16 ``clk`` cycles per result at
both grades. At 900 MHz a slot-sample lasts 900 / 50 = 18 cycles, and in full traffic the
pipeline is idle in about one cycle in nine. The latencies seen at the ports are the same in
cycles at both grades. The lanes, the combine and the phasor generators keep their latencies
(section "Data flow"), and logic may only move between their existing stages. The restorer
may take more stages as long as its output still comes before the late read and write of the
state word (design review S1).

Budgets at 900 MHz
------------------

The budgets of section "Timing budgets" are those of the 800 MHz grade. The 900 MHz budgets
are derived from them in the same way, at SS with 35 ps of setup and 10 ps of hold
uncertainty, 5% on-chip variation, and 10% on the SRAM's delays for its typical-only view.
The delays outside the block do not change with the grade. The cascade ports keep 810 ps of
input and output delay, because the chip's routes at the ends of the array do not get faster
with the clock. ``rst_n`` keeps 600 ps and the APB ports 4.5 ns.

.. list-table:: Budgets at 900 MHz
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Derivation
     - Budget
   * - west pin to W register
     - 1111 − 810 (input delay) − 35
     - 266 ps less setup (405 ps at 800 MHz)
   * - E register to east pin
     - 1111 − 810 (output delay) − 35
     - 266 ps including clock-to-output (405 ps at 800 MHz)
   * - W to M, M to E
     - one cycle each for about 125 um of wire and the merge
     - about 960 ps
   * - SRAM clock to word register
     - as at 800 MHz, within 1111 − 35
     - about 225 ps used of 1,076 ps
   * - register to SRAM input
     - 1111 − 50 (early macro clock) − 50 (macro setup) − 35
     - 976 ps
   * - lane or restorer stage
     - 1111 − 35 − clock-to-output, setup, derate and a wire allowance
     - about 760 ps of logic
   * - ``rst_n`` pin to ``rst_pin_q``
     - 1111 − 600 − 35
     - 476 ps
   * - APB ports
     - 10,000 − 4,500 − 35
     - 5,465 ps
   * - crossings between ``clk`` and ``pclk``
     - maximum delay without clock latency, one ``clk`` period
     - 1,111 ps
   * - scan ports (shift mode)
     - 40% of 10 ns outside the block
     - 6 ns less uncertainty

The paths inside the block lose 139 ps, the difference of the two periods. The SRAM paths
have room for it. Release 1.2 had +394.2 ps of input setup slack and +809.1 ps of read setup
slack at SS at 800 MHz, which would become about +255 ps and +670 ps at 900 MHz. The release
1.3 build, repaired at 900 MHz, has +206.1 ps and +715.9 ps there (section "Clock tree"). Both
rest on the SRAM's typical-only view. The SRAM clock offset is set by the input
hold at FF and does not change with the grade.

The crossings between ``clk`` and ``pclk`` are each bounded by one ``clk`` period of the grade,
1.111 ns at 900 MHz, by ``set_max_delay -ignore_clock_latency``, and their hold checks are cut
by ``set_false_path -hold``. The longest crossing of release 1.2 takes about 184 ps.

Power at 900 MHz
----------------

The power limits hold on the sign-off workload at TT. At 800 MHz the limit is 32.0 mW. Only
the part of it that the clock drives scales with the frequency, because the fixed 18 mW of the
six SRAMs and about 0.8 mW of SRAM leakage do not. The 900 MHz limit is therefore
18.8 + (32.0 − 18.8) × 9/8 = 33.65 mW, rounded down to 33.6 mW. Scaled in the same way, the
29.9 mW of release 1.2 would be about 18.8 + (29.9 − 18.8) × 9/8 = 31.3 mW at 900 MHz, before
the leakage of the cells that move to SLVT. The SRAM power goal (at most 22.2 mW) belongs to
the 800 MHz configuration.

Choice of the grade in the constraints
--------------------------------------

One SDC (``constraints/vechta_eq.sdc``) serves both grades. It takes the ``clk`` period in ps
from ``CLK_PERIOD``, 1250 or 1111, read as the Tcl variable ``::CLK_PERIOD`` or, if that does
not exist, as the environment variable ``CLK_PERIOD``. There is no default, and the SDC stops
with an error when neither is set. Both modes of each sign-off configuration (``func`` and
``shift``) set it, and the layout is built and repaired at 1111, the build's default
(``CLK_PERIOD ?= 1111``). In the shift mode both clocks run at 10 ns, and the crossing bound
stays the grade's ``clk`` period in both modes.

The layout's stages set ``SCAN_EN_FREE``. The SDC then leaves ``scan_en`` without case
analysis, so that its buffer tree is sized and both the shift and the capture paths are timed.
The input delay of ``scan_en`` is referenced to ``clk``, and it then also reaches the SE pins of
the 66 ``pclk`` scan flops. At 1111 ps the 10 ns ``pclk`` period is not a whole number of
``clk`` periods (nine periods are 9,999 ps), so these pins would be timed in a window of 1 ps
and show about −1 ns each, and they would lead every repair. With ``SCAN_EN_FREE`` set, the
functional mode therefore adds an input delay on ``scan_en`` referenced to ``pclk`` (40% of the
``pclk`` period, with ``-add_delay``), and it declares false paths from ``clk`` through
``scan_en`` to ``pclk`` and from ``pclk`` through ``scan_en`` to ``clk`` (design review S2). The
sign-off holds ``scan_en`` by case analysis in each mode and reads none of these lines.

The scan chains pass between the clocks through two lockup latches (section "Scan"). In the
functional mode such a hop carries no data, because SE is low, and the clocks are
asynchronous. Timed as a plain path, its hold relation would depend on the grade: at 800 MHz a
falling ``pclk`` edge meets a rising ``clk`` edge, and at 900 MHz no edge comes within 556 ps.
The functional mode therefore gives the hops out of the lockup latches the crossings' bound of
one ``clk`` period and no hold check (design review S4). The shift mode, with both clocks in
phase at 10 ns, times them in full.

Timing budgets
==============

The table gives the budgets of the 800 MHz grade, and section "Speed grades" derives those of
the 900 MHz grade. The budgets hold at SS, 0.63 V and 100 C, with 35 ps of setup uncertainty,
10 ps of hold uncertainty and 5% on-chip variation. Port delays count from the mean clock
arrival at the port registers, because the chip balances the clock of the array so that
neighbouring instances and the chip's registers see that edge at the same time.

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
     - one cycle each for about 125 um of wire and the merge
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
can balance the array, and 300 ps of insertion are budgeted. The kit's flow reaches about 300
ps with an LVT BUFx12 tree at 52,000 cells. An RVT tree is 1.26 times slower at SS (55.1
against 43.7 ps per BUFx12 stage), about 370 ps, and a gate stage adds 36 to 54 ps, which would
give 410 to 430 ps. The tree is therefore built from LVT or SLVT buffers and gates on M5 to M7,
from the pin at the middle of the north edge, with gates where the clock stops for long and in
front of the seldom-loaded banks (section "Clock gates"). A bank gate stands at the root of
its bank: the tree builder gives each gate's output a tree of its own, so the buffers behind a
gate toggle only while it is open.

The port registers (W, E, the reset registers and the APB registers in the ``pclk`` domain)
have their clock within 20 ps of the mean arrival at the port registers. Skew is measured over
flip-flops, and the SRAM offset is reported beside it.

The SRAM clock pins lead the flops, because the macros need 50 ps of input hold on 1,596
inputs (266 on each of the six macros), while their read path has time to spare. Each pin
hangs on its own clock gate (section "Clock gates"), and the gate's clock input is taken off
the tree while the tree is built, since the tree builder would balance it like a flop's and
the pin would then come a gate delay late. Once the tree stands, each gate gets a chain of
buffers from the port, from a buffer on the port, or from a tap of the free-running tree
(its buffer nets ahead of the first gates), and the start and length that put the macro pin,
behind its gate, nearest 50 ps ahead of the flops' mean at SS and FF are kept. A chain from the
port alone put the pins 62 to 115 ps ahead of the flops' mean at SS, 12 to 65 ps earlier than
the aim, with up to five buffers (a first clock-tree run of release 1.2's working build, with
that chain only), because the gate's own 45 ps is far less than the tree and the datapath gate that the
flops sit behind; the taps leave one to three buffers to go. The hold repair buffers whatever
input the offset leaves short. An earlier macro clock helps the input hold at FF and costs the
setup into the macro at SS, so these two paths set the offset. The table gives the figures of
release 1.3 on the routed layout, timed at 900 MHz; the hold figures do not depend on the
grade, and the setup figures are 139 ps larger at 800 MHz.

.. list-table:: SRAM clock offset and the paths that bind it
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - macro clock pins ahead of the flops' mean
     - 37.1 to 58.8 ps
     - 18.8 to 40.5 ps
   * - worst input hold slack (register to SRAM input)
     - +116.8 ps
     - +24.4 ps
   * - worst input setup slack (register to SRAM input)
     - +206.1 ps
     - +602.1 ps
   * - worst read setup slack (SRAM output to word register)
     - +715.9 ps
     - +769.2 ps

Release 1.1 hung the pins behind the datapath gate, where C0 and C2 arrived only 25 to 29 ps
ahead at SS; the taps of the free-running tree now bring every pin within 13 ps of the aim at
SS. The lead is smaller at FF, where the gate and the buffers are faster against the tree.
The input hold at FF is the binding figure and is met with 24 ps to spare, and the setup into
the macros at SS would allow an offset about 200 ps larger at 900 MHz, so the plan of 50 ps is
kept as the tree's aim and not as a bound. No SRAM input has a hold buffer in release 1.3
(release 1.2 had one, on ``wd_in[59]`` of C1).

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

One threshold plan serves both speed grades, because the layout is built at 900 MHz. Flops and
clock buffers start in LVT, the first threshold that synthesis reads, and the layout's clock
tree is built as section "Clock tree" describes. The logic is mapped across LVT, RVT and SLVT.
SLVT goes where the paths need it, in the lanes' update and filter products, the restorer's
CORDIC stages, the phasor generators' angle paths and the echo search's products. The other
logic is LVT, or RVT where slack allows. SLVT is held to at most 25% of cells, with an aim
of 20%. The block report (``make block-report``) and ``make endpoint-table`` give the share by
unit. Synthesis keeps unit names only on registers and on the lanes' cells, so the tables count
every other cell in the unit of the first named cells that its output reaches. On the release
1.3 build 7.5% of the cells are SLVT, well under the aim, with the highest shares in the lanes
(17 to 18%) and the restorer (12.9%):

.. list-table:: Threshold voltages by unit, release 1.3 build (commit ef795d1)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells
     - SLVT
     - LVT
     - RVT
   * - top level (clock and port buffers, spares, tie cells)
     - 2,531
     - 24 (0.9%)
     - 635
     - 1,872
   * - ``u_apb``
     - 246
     - 9 (3.7%)
     - 0
     - 237
   * - ``u_cascade``
     - 763
     - 32 (4.2%)
     - 68
     - 663
   * - ``u_cg_datapath``
     - 14
     - 8 (57.1%)
     - 1
     - 5
   * - ``u_cg_echo``
     - 4
     - 2 (50.0%)
     - 0
     - 2
   * - ``u_cg_regs``
     - 4
     - 0 (0.0%)
     - 2
     - 2
   * - ``u_coef_store``
     - 6,945
     - 124 (1.8%)
     - 88
     - 6,733
   * - ``u_combine``
     - 387
     - 28 (7.2%)
     - 55
     - 304
   * - ``u_echo``
     - 13,943
     - 574 (4.1%)
     - 953
     - 12,416
   * - ``u_frame_ctrl``
     - 757
     - 30 (4.0%)
     - 27
     - 700
   * - ``u_hist_store``
     - 1,885
     - 43 (2.3%)
     - 83
     - 1,759
   * - ``u_in_fifo``
     - 435
     - 12 (2.8%)
     - 9
     - 414
   * - ``u_lane_fb``
     - 4,994
     - 897 (18.0%)
     - 1,516
     - 2,581
   * - ``u_lane_ff[0]``
     - 5,047
     - 863 (17.1%)
     - 1,426
     - 2,758
   * - ``u_phase_store``
     - 8,489
     - 604 (7.1%)
     - 866
     - 7,019
   * - ``u_regs``
     - 940
     - 26 (2.8%)
     - 30
     - 884
   * - ``u_res_fifo``
     - 487
     - 15 (3.1%)
     - 2
     - 470
   * - ``u_restorer``
     - 5,262
     - 677 (12.9%)
     - 1,208
     - 3,377
   * - all
     - 53,133
     - 3,968 (7.5%)
     - 6,969
     - 42,196

A threshold swap keeps a cell's area, while upsizing and buffering add to it. The routed
utilization must stay within 52.5% to 53.5%, and release 1.2 routed at 53.31%, which leaves
about 90 um² for added cells.

An SLVT flop launches sooner than an LVT one. On the scan chains, where one flop's QN drives
the next flop's SI, an SLVT launching flop takes about 5 ps of hold from its neighbour. Hold
repair and the post-route ECO therefore keep at least +10 ps of hold at FF with as many
buffers as that takes, without a cap, and the buffers' area counts in the utilization (design
review S3).

Scan
====

All flops are scan flops, and the flow stitches 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The spare flops (section Spare cells) are scan flops too but stay off the
chains until a fix wires them in. Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also holds
the clock gates open. In functional mode ``scan_en`` is held low. The capture cycle is not a
timed mode.

* The chains are built by location after a first global placement, in four columns of equal
  flop count each cut into four bins of equal count, and their lengths differ by at most one
  flop.
* A lockup latch (``DLLx1``, open while the launching clock is low) is inserted wherever a
  chain passes from one clock or clock edge to another, in particular between ``pclk`` and
  ``clk`` flops.
* A chain does not end on the first stage of a synchronizer.
* The ASAP7 scan flops give QN only, so the data invert at each stage.
* ``scan_en`` reaches the scan flops and the 29 clock gates through a buffer tree that
  meets the slew, capacitance and fanout limits.

As built in release 1.3, 10,974 flops (3,928 of them in the echo search) form 16 chains of 685
to 686 flops, so a shift takes about 6.9 us at 100 MHz (run record "Release 1.3").

Spare cells
===========

A fix found after the base layers are made must be made in metal only, so the layout carries
spare cells among the logic. They are placed after the scan chains are stitched and before
detailed placement, so that the logic is legalized round them.

Count
-----

About one cell in a hundred. Release 1.2 took the number of groups from the placed cell count
at that stage times 0.01, divided by the 16 spares of a group, and placed 31 groups from 49,968
cells, 527 cells with the tie cells, 1.0% of the 52,562 cells of its routed layout (run record
"Release 1.2"). The count is fixed at 31 groups since then, because the chip plans its fixes
against a list of that size: by the same rule the layout built at 900 MHz, with 50,793 cells at
that stage, would have taken 32. The area is about 1.8 um2 a group, 0.12% of the core, which
the utilization band of 52.5 to 53.5% takes with the ECO's cells.

Mix
---

Each group has 16 spare cells and one tie cell, all LVT, the middle of the three thresholds the
logic uses, so that a spare on a path that a fix lengthens is no slower than the cells round
it. The mix follows what a late fix of this design would need: the logic is mostly datapath
(multipliers, CORDIC stages, adders) and its control is a few enables, valid flags, a register
file and small state machines.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - For
   * - ``INVx2``
     - 3
     - the polarity of an enable, a flag or a select, the commonest control fix; also paired
       with ``AO22x1`` as a two-way select
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - a repeater for a net that a fix lengthens or loads, or hold delay on a rewired path
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - one more term on an enable or a write strobe: a valid flag, a slot or address match
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - the same without inversion, with drive for a few loads
   * - ``AO22x1``
     - 1
     - a two-way select: a saturation or reset value against the data, one field for another
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - an and-or term of a state machine's next state in one stage
   * - ``XOR2x1``
     - 1
     - a sign, a rounding bit or a conditional inversion in the datapath
   * - ``SDFHx1``
     - 1
     - one register bit: a pipeline stage for a path that misses, or a state bit; a scan flop,
       so that it can join a chain
   * - ``TIELOx1``
     - 1
     - ties the group's inputs low

Placement
---------

``flow/spares.tcl`` finds the macro columns and tiers from the macros' keep-outs (the hard
blockages round them): the gaps between columns are the channels, the gap between tiers the
spine. Over them, bins of 5.4 um carry the placed cells' area, without the keep-outs and the
hold-buffer strips along the macros' pin edges. The bins are cut in two across their longer
side where the cell area divides in the ratio of the groups on each side, down to one group a
set, and each group goes to its set's area-weighted centre. There a group takes the nearest
window of one row clear of taps, keep-outs, strips and other groups, the tie cell in its
middle. So every group serves about the same cell area.

The spares are fixed in place and held from change: the placer legalizes round them, and
repair, resizing and the ECO leave them. They are kept out of scan stitching by coming after
it.

Connections
-----------

* Every input of a spare is tied low through the group's tie cell; outputs stay open.
* The spare flops' clock pins are on ``clk``. The tree builder takes them as sinks and
  balances them with the other flops, so a fix that uses a spare flop needs metal on its data
  pins alone and gets a clock of known skew. The cost is 31 more of some 11,000 sinks on the
  tree. A tied clock pin would need a clock wire from a leaf of the tree in the fix, at a skew
  that no tree balanced. The flops are held from change only once the tree is built, because
  the tree builder stops on a held sink.

``make check-spares`` checks on the routed layout that every listed spare has its cell, place
and orientation, is fixed and held, has its inputs on its group's tie cell (clock pins on the
``clk`` tree) and its outputs open, and is an instance of the netlist. The integration notes
list where the groups are.

Post-route ECO
==============

``make eco`` runs ``flow/eco.tcl`` between detailed routing and fill. It reads the routed
database, extracts it, and times it at SS and FF with the SDC's port budgets resolved on the
extracted tree, ``scan_en`` free so that shift and capture are both timed.

* Margins: setup at SS 50 ps; hold at FF 10 ps, the flow's hold-repair margin, plus a guard of
  2 ps. Sign-off read FF hold 0.5 ps below the flow's extraction on release 1.0, and a copy
  in the abutted pair reads up to 0.8 ps below the block alone, so the guard keeps the margin
  as sign-off and the pair see it.
* Only endpoints under a margin are repaired. Setup repair swaps cells on the failing paths to
  another threshold voltage, so every cell keeps its outline and its wires; the repair
  command still puts in a hold buffer where a swap would break hold (2 in release 1.3), and
  these are logged as every other change. With sizing as well, the repair command took back some of its trials and left their
  nets unwired, and on the first release 1.3 build 340 nets that no change names were routed
  again. Hold repair puts one buffer (``BUFx2``, RVT) right
  before the failing pin, next to its flop, if the endpoint's setup slack at SS stays above
  its margin with the buffer's delay; an endpoint still under the aim gets another, for at
  most four rounds. An endpoint left unmended is named in the log.
* New and resized cells are legalized with every other cell locked. Nets whose pins changed
  lose their wires and are routed again; a cell that only changed its threshold keeps its
  wires. Every other routed net is held while the router runs.
* The log names each change (instance, cell, nets, place) in ``reports/eco_changes.txt``.
  ``scripts/compare_routes.py`` compares the wiring before and after, net by net: a net that
  no change names must keep its pins, in any order, and each one whose wires the router moved
  to make way is listed.
* With no endpoint under a margin the stage copies the routed database unchanged and says
  so. New slew, capacitance or fanout violations, antenna violations or wiring faults stop it.

Verification
============

The specification and a bit-exact reference model (``eq_model_pkg``) come before the RTL. A
self-checking testbench, written from this specification independently of the RTL, compares
the result words, the drop counters and the register reads with the model. The model works per
transaction, and the testbench decides from the cycle timing which samples were accepted. A
run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the reason. The
testbench is built for FF_LANES = 1, the whole set runs in under 40 seconds, and sign-off runs
it on the RTL and on the netlists.

``pclk`` runs at 10.05 ns, within 1% of its 10 ns target, so its edges move 50 ps a cycle
against the 1.25 ns ``clk`` and meet the crossings at every phase. Each run that uses this
period counts its rising ``pclk`` edges in eighths of the ``clk`` period and fails if an eighth
stays empty (``make bench-sweep-case`` shows the check failing with ``pclk`` at exactly 10 ns).
``+pclk_ratio=N`` locks ``pclk`` to N core periods for a test that needs one phase.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Purpose
   * - ``+test=workload``
     - all 128 slots at the full rate with all four antennas on the bus, results against the
       model, activity for power. Prints ``FIGURE cycles_per_result`` (at most 16) and
       ``FIGURE passthrough_cycles`` (exactly 3).
   * - ``+test=converge_one_path``
     - one path with \|x\| unlike R. The output envelope must settle at R.
   * - ``+test=converge_two_path``
     - two paths, one of them with an echo 40 samples late that a feedback delay of 33
       reaches. The envelope error must fall.
   * - ``+test=reset_core``
     - core reset in mid-traffic, a core reset that cuts an APB access, an access in the first
       cycle after the reset ends, and a read-back of every reset value
   * - ``+test=reset_apb``
     - APB reset in mid-traffic, an APB reset that cuts an access, per-slot writes cut at
       several frame phases and followed at once by a write or a read, an access in the first
       cycle after the reset ends. It runs a second time with ``+period_ns=2.5
       +pclk_ratio=4`` (``pclk`` locked to four core periods), where the access after a cut
       per-slot write reaches the core while the cut write still waits
   * - ``+test=single_slot``
     - one enabled slot, sparse traffic
   * - ``+test=slot_writes``
     - SLOT_CFG writes to every slot during full traffic, delay changes, read-back, results
       against the model
   * - ``+test=overrun``
     - input bursts beyond the FIFO depth and a full result bus, with the drop counters, then
       a slot repeated while in flight. DROP_BUSY counts it and no later sample is lost.
   * - ``+test=echo``
     - echo search on a two-path slot, start while busy, configuration writes while busy,
       then the limits: ties at zero input and between lags, the last first lag with the
       longest count, and the next search configured while one runs
   * - ``+test=apb_errors``
     - accesses around the end of the initialization sweep, each placed by its request edge c
       and judged by the ``clk`` edges at which the core can take it (interface
       specification, section "Core reset"). Two core resets give refused reads and writes
       of CTRL, STEP and SLOT_CFG, the last one at c = b + 253, and an access after the ready
       edge answered OKAY. Two more each place a write and a read of STEP at c = b + 254,
       whose effect must match its answer, and a fifth a read of STEP at c = b + 255, which
       must be answered OKAY with the reset value. Every request edge is kept 20 ps from the
       ``clk`` edges. Then every PSLVERR case, unused bits, clear-on-write and
       write-one-to-clear fields
   * - ``+test=silent_slot``
     - slots enabled on a silent channel before a station of \|x\| = R/2 appears. The output
       is zero while the input is, and then follows the station. Also with the gate off, and
       with inputs just below and at LEVEL. Then a slot driven into its own feedback with the
       gate off and restarted by SLOT_CFG.restart, which follows the station again, a restart
       written while the slot is disabled, a refused write with the restart bit, and other
       slots that keep their state

Each project check is a script under ``tests/`` named for its ``make`` target. It prints PASS
or FAIL lines and fails on a missing input or variable. Each ``*-case`` target (for example
``make four-state-case``, ``make scan-shift-case``, ``make gate-open-case``, ``make
apb-ready-case``, ``make restart-first-frame-case``, ``make slot-reset-case`` and ``make
grade-design-case``) runs its
check on bad inputs from ``tests/cases/`` and passes only when the check fails there. ``make sim`` runs the twelve bench
runs, with the clock-gate checks bound, at both grades' periods, and ``make gate-open-case``
runs at both as well.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Content
     - Command
   * - floorplan check
     - utilization (at most 53.5% at placement, 52.5 to 53.5% routed), outline grid and aspect, keep-outs, pin sides
       and layers, east pins against their west partners, macro orientation, chain count,
       routing layers, in CI on the placed design
     - ``make check-floorplan``
   * - placement check
     - constraints that name nothing or leave an endpoint open, macros inside the core and
       apart, supply pins and power grid connected, in CI
     - ``make check-place``
   * - four-state
     - simulation from an unknown start, with the clock gates modelled both open and shut on
       an unknown enable, in which no control output is unknown after reset, every register
       reads its reset value and samples give known results
     - ``make four-state``
   * - scan shift
     - a pattern shifted through every chain of the stitched netlist, with either clock 1 ns
       ahead of the other
     - ``make scan-shift``
   * - clock-gate checks
     - bound to the RTL in every bench run (``tb/vechta_eq_gates.sv``): each gated clock
       pulses in exactly the cycles where its SRAM is accessed or its bank loads, and every
       SRAM access comes while the datapath gate is open. The sign-off's design check counts
       a ``bind`` as the bench reaching inside the design, so the file is not one of its bench
       files. ``make gate-duty`` prints each gate's duty on the workload
     - ``make sim``
   * - restart in a slot's first frame
     - a SLOT_CFG restart written while a slot runs its first frame after the sweep, with no
       restart pending, is carried out by the next frame (Vechta-EQ interface specification,
       section "Initial contents"; design review P6). The case of a first frame that also
       found a restart pending is not run
     - ``make restart-first-frame``
   * - core reset against a SLOT_CFG access
     - a core reset at each of 32 cycles from before a SLOT_CFG read reads the state word to
       after its answer, each followed by a SLOT_CFG read of another slot that the core
       performs before frame phase 10 of the first frame after the sweep, which must return
       the reset values 0x101 (Vechta-EQ interface specification, section "Core reset"), at
       both grades' periods. The bench times both reads from the ports and does not check
       that the second falls in the first frame; ``make slot-reset-case`` fails it on a
       per-slot busy flag that keeps its value through the reset
     - ``make slot-reset``
   * - clock report
     - insertion delay, skew over flip-flops, SRAM offset, port-register window, printed by
       the clock-tree stage and the stages after it
     - ``make cts``
   * - seam timing
     - flat setup and hold of two abutted copies at SS and FF, and of the block alone, at
       900 MHz and at 800 MHz
     - ``make seam-timing``, ``make seam-timing-800``
   * - refusals before the core is ready
     - ``+test=apb_errors`` on five faulty copies of the RTL at both grades' periods: a core
       ready 16 or 2 cycles early and one that answers before it is ready must fail on an
       access answered OKAY where PSLVERR was due, and a core ready 1 or 2 cycles late on the
       read at the ready edge
     - ``make apb-ready-case``
   * - grade design description
     - ``designs/vechta_eq_900.json`` is what ``scripts/grade_design.py`` writes, and equals
       ``design.json`` but for the period and target of ``clk``
     - ``make grade-design``

The SLVT share, the spare cells and the comparison of the Liberty views at SS, TT and FF with
the routed macro (port setup, hold and clock-to-output within 10 ps) are further checks run by
``make signoff``, as is the block report, which gives the threshold mix by unit. ``make
endpoint-table`` tabulates the setup endpoints by unit at placement, after the clock tree or on
the routed layout. Figures that rest on the SRAM's typical-only view are estimates.

Known limitations
=================

These are the limits of the release and of its checks that are known and not fixed, each with
the reason it stands and where it was found.

.. list-table:: Known limitations
   :header-rows: 1
   :widths: 40 34 26

   * - Limitation
     - Reason
     - Where found
   * - A core that turns ready one cycle early (edge b + 256) passes ``apb_errors``: it takes
       the access with c = b + 254 and performs it.
     - The request bound lets an access with c = b + 254 go either way, and the core breaks
       the bound only on an access with c = b + 253 taken at c + 3, which simulation never
       shows. Two cycles early fails.
     - reading of the bound (interface specification, section "Core reset")
   * - An access taken at c + 3 never occurs in simulation.
     - The simulated synchronizer always decides at c, so every request is taken at c + 2.
       The bench judges each access by both edges.
     - ``apb_errors`` logs (run record "Release 1.4")
   * - ``tb/vechta_eq_tb.sv`` is outside the fixed set of files for this release.
     - The bench's clock generator and the first part of ``apb_errors`` changed. The diff
       against release 1.4 is in the run record.
     - run record "Release 1.5"
   * - At 900 MHz the west cascade registers hold setup with +48.6 ps of the 266 ps that the
       cascade's 810 ps budgets leave inside the block, the smallest setup margin of the
       layout.
     - It meets the budget, which the chip sets for the cascade between abutted copies.
     - sign-off ``slack`` (run record "900 MHz closure")
   * - Hold at FF is +10.8 ps in the block and +11.3 ps inside either abutted copy, against the
       10 ps margin.
     - The binding paths are scan hops that SLVT and LVT launching flops made shorter.
     - design review S3
   * - In the functional mode the two scan hops out of the lockup latches carry the crossings'
       bound and no hold check.
     - Their hold relation in that mode depends on the grade's period. The shift mode times
       them in full.
     - design review S4
   * - With ``scan_en`` held by case analysis, the layout's own timer slows some restorer arcs
       by up to 45 ps that the sign-off's timer does not.
     - The layout's stages and ``make endpoint-table`` therefore read ``scan_en`` free after
       the clock tree.
     - run record "900 MHz closure"
   * - The mutant draw is caught at 27 of 30 (one set aside by the sign-off's rule). Survivor
       12, the echo gate held open, changes power only and is caught by ``make
       gate-open-case``, which the sign-off does not run. Survivors 15 and 21 rest on
       reasoning.
     - No function at the ports differs for the three survivors.
     - run record "Sign-off after the level gate"
   * - The clock-gate checks (``tb/vechta_eq_gates.sv``) run only in the project's own bench
       runs.
     - The sign-off's design check counts a ``bind`` as the bench reaching inside the design,
       and its mutant check flattens the RTL.
     - run record "Release 1.2"
   * - The sign-off's RTL check rests 561 of 34,634 compare points (the echo search's split
       product registers) on random cycles.
     - Synthesis retimed the 13 by 13 product, so its registers differ from the RTL's single
       product.
     - sign-off ``rtl`` (run records "First whole sign-off" and "Release 1.4")
   * - 13 of 325 branches stay uncovered.
     - Eleven are the else arms of the load selects that the bank gates keep, reached only
       with ``scan_en`` holding a gate open, and two sit behind the echo and register gates.
     - sign-off ``coverage``, design review P3
   * - The sign-off's power run reads SRAM words in each slot's first frame that the cut sweep
       does not write and that the simulation fills at random, about 0.45 mW of flop and logic
       power that steady operation would not see.
     - The sweep writes only the state words.
     - run record "Power recovery"
   * - The acknowledge of a cut per-slot write can be taken for the next access only at a
       clock ratio of 4:1, so that check rests on one run with ``pclk`` locked at four core
       periods.
     - At the swept ratios the next access comes too late to meet it.
     - run record "Silent slot and cut per-slot write"
   * - The correlation bar of ``silent_slot`` holds for a station whose modulation starts at
       the same sample on every slot. Random starts fell below it in about 1.3% of cases.
     - The bar was set on the bench's station.
     - study of the model alone (run record "Silent slot and cut per-slot write")
   * - On a restart the reference model zeroes the phase values, while the RTL keeps them with
       their valid flags cleared.
     - Both give the same results, because an invalid phase is never used, and the interface
       specification leaves that value open (section "State of a slot").
     - run record "Sign-off after the level gate"
   * - The Liberty views carry no derates on clock-to-output.
     - The top must apply the derates of the integration notes, section "Timing views and
       derates".
     - integration notes
   * - The post-route ECO's router may move wire segments of nets that no change names. On
       release 1.1 it moved three, on releases 1.2 to 1.4 none.
     - The requirement that no other wire moves rests on each build's own comparison
       (``scripts/compare_routes.py``).
     - run record "Release 1.1"
   * - The ECO's hold guard of 2 ps over the 10 ps margin rests on the differences between its
       own timing, the sign-off's and the abutted pair's, measured on three builds (0.5 to
       0.8 ps).
     - No build has shown a larger difference.
     - section "Post-route ECO", run record "Post-route ECO"
   * - Ten bad cases run only by hand: those of the floorplan, spare, ECO route, four-state,
       scan shift, seam timing, block report, view comparison and abstract checks and of the
       bench's sweep. The four-state case failed on its patch instead of on the check from
       commit 1f38f64 until release 1.5, and nothing noticed.
     - CI runs the function checks and the flow through placement, and ``make signoff`` runs
       the own checks on the routed layout but not their bad cases.
     - run record "Release 1.5"
   * - No check of the project was written for four rules of the interface specification: a
       drop counter written in the cycle of a drop or the cycle after it, the SLOT_CFG answer
       4 to 19 cycles after that of a register access, a result loaded into E at edge a + 2 of
       a core reset, and a restart request merged into the restart of a frame that found one
       pending (t = −6 to 41).
     - The rules were written down from the RTL, whose function did not change.
     - interface specification, sections "Register map", "Access schedule", "Core reset" and
       "Meeting requests"
   * - No fix has used a spare cell yet.
     - Their use by metal alone rests on the wiring that ``make check-spares`` checks.
     - ``make check-spares``
   * - Paths through the SRAMs are estimates.
     - The SRAM has a typical-only timing view.
     - integration notes, section "SRAM timing view"
