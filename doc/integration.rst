=================
Integration notes
=================

The SoC uses four instances of ``vechta_eq``, one per antenna, abutted from west to east in
one row. The sample bus enters the westernmost instance from the channelizer, and the result
bus leaves the easternmost instance to the combiner. Between instances the buses connect by
abutment, without routing or logic. Each instance is configured through its own APB select
and takes its antenna number from CTRL.antenna.

Each bus passes three registers in every instance (W at the west pins, M in the middle, E at
the east pins), so a word crosses the array in 12 cycles. The pass-through runs on all bits
while an instance is in reset, so resetting one instance does not interrupt the others. The
westernmost instance's ``west_res`` must carry words with bit 33 low unless results are
inserted further west. Each instance inserts its results only into invalid words and gives
at most one result per 16 cycles on average, so the eastern end of the result bus carries at
most one result per 4 cycles on average.

The build figures in these notes are those of the release build of release 1.3 (run record
"Release 1.3", built from commit ef795d1), which serves both speed grades.

Abutment
========

Outline and core insets
-----------------------

The die is 248.4 um wide (23 pitches of the SoC grid of 10.8 um) and 192.24 um high. Each
core inset is set by what its edge needs (Vechta-EQ specification, section "Outline").

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Inset
     - Consequence at the edge
   * - north, south
     - 0.27 um
     - One row. The outer rows' rails and cell layers, which reach 23 nm past a row, stay
       inside the die, and the macro tiers stand 18 nm inside the core edge.
   * - west, east
     - 0.54 um
     - The rows end 0.54 um inside the edge, clear of the 0.48 um cascade pins, so 1.08 um
       lie between the rows of two abutted instances.

Each instance is placed with its origin on a point of the SoC grid. Because the die width is a
whole number of pitches, the origin of the next instance to the east then falls on the grid
as well, and the straps and pins of neighbours meet.

Supply straps
-------------

The block's supply pins are its M8 and M9 straps. M7, M8 and M9 keep the SoC pitch of 10.8 um
counted from the die origin, with VDD centred 2.7 um and VSS 8.1 um into each pitch. A strap
stands at every such position where its whole width lies inside the die.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 22 30

   * - Layer
     - Direction
     - Width
     - Pitch
     - Centres from the die origin
     - Extent
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - VDD 2.7 + 10.8·n um, VSS 8.1 + 10.8·n um, in x
     - over the core, joining M6 to M8
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - VDD 2.7 + 10.8·n um, VSS 8.1 + 10.8·n um, in y
     - to the west and east die edges, where they join the neighbours' M8 straps
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - VDD 2.7 + 10.8·n um, VSS 8.1 + 10.8·n um, in x
     - from the south to the north die edge, where they meet the SoC's M9 straps

The SoC grid must keep the same pitch and offsets over the array.

Rows and rails
--------------

The rows are 0.27 um high (site ``asap7sc7p5t``), 710 of them from 0.27 um to 191.97 um. The
M1 and M2 rails are 0.018 um wide and follow the rows, and they end with the rows 0.54 um
inside the west and east edges. Every shape of the block lies inside the die, so a neighbour
may abut any edge.

Pins
----

The cascade pins stand in the spine between the two macro tiers (y = 84.288 to 107.952 um). Each
``east_smp[i]`` and ``east_res[i]`` pin lies at the same offset from the south die edge, on the
same layer and with the same width as its partner ``west_smp[i]`` or ``west_res[i]``, so the
pins of abutted instances meet at the seam. The positions below are pin centres in um from
the die origin.

.. list-table:: Cascade pins
   :header-rows: 1
   :widths: 24 10 14 12 40

   * - Pins
     - Layer
     - Width
     - Depth
     - Centre y, bit b = 0 to 33
   * - ``west_smp[b]``, ``east_smp[b]``
     - M4
     - 0.024 um
     - 0.48 um
     - 86.604 + 0.576·b
   * - ``west_res[b]``, ``east_res[b]``
     - M6
     - 0.032 um
     - 0.48 um
     - 86.608 + 0.576·b

All other signal pins are on M5 at the north edge, 0.024 um wide and 0.48 um deep, on the M5
track grid. No pin is placed on the south edge.

.. list-table:: North-edge pins
   :header-rows: 1
   :widths: 30 40 30

   * - Pins
     - Order from west to east
     - Centre x
   * - ``clk``
     -
     - 124.188
   * - ``rst_n``
     -
     - 126.108
   * - APB (84 pins)
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to
       ``paddr[11]``, ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to ``prdata[31]``,
       ``pready``, ``pslverr``, ``irq``
     - 63.036 to 102.924 at a pitch of 0.48 (rounded to the M5 track)
   * - scan (33 pins)
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i = 0 to 15
     - 174.636 to 205.356 at a pitch of 0.96

The pin table of the hand-off lists every pin and supply shape as written in the abstract,
and ``make lef-check`` checks the abstract against it.

Routing over the block
----------------------

Signals inside the block are routed on M2 to M7, and M8 and M9 carry only the supply straps.
The abstract has obstructions only up to M7, so the top can route over the block on M8 and M9
between the straps.

Clock
=====

``clk`` (800 or 900 MHz, section "Speed grades") enters at the middle of the north edge and
drives the block's own tree on M5 to M7. Its insertion delay must be at most 350 ps and its
skew over the flops at most 80 ps. The port budgets count from the mean arrival of ``clk`` at
the block's flops, and the port registers (W, E and the reset registers) have their clock
within 20 ps of that mean. ``pclk`` (100 MHz) is asynchronous to ``clk`` and clocks only the
APB slave, whose budgets count in the same way from the mean arrival of ``pclk``. Neither clock
is divided or generated inside the block.

The chip's clock tree balances the array by driving each instance's ``clk`` pin earlier by the
block's mean insertion delay, so that the port registers of all four instances and the chip's
registers at the ends of the array see one edge. The arcs of the Liberty views include the
block's tree.

The block gates its own clocks with 29 integrated clock gates (Vechta-EQ specification, section
"Clock gates"): one in front of each SRAM, opened only in the cycles of an access, 20 in front
of the banks of flops that load seldom, and the three of release 1.1 in front of the datapath,
the echo search and the configuration registers. Each gate has a tree of its own behind it,
and the insertion and skew figures below are taken over every flop, gated or not. No gate
makes a generated clock, and ``scan_en`` holds every gate open, so the chip needs no clock
constraint for them.

The SRAM clock pins hang on the tree ahead of the flops, each behind its own gate, with an aim
of 50 ps ahead of the flops' mean, to meet the macros' input hold (Vechta-EQ specification,
section "Clock tree"). The offset is internal to the block and needs no action from the
chip.

.. list-table:: Clock figures of the release build
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - SS
     - FF
   * - ``clk`` insertion delay over the flops, lowest to highest, and mean
     - 350 ps
     - 223.2 to 239.6 ps, mean 231.0 ps
     - 141.1 to 154.3 ps, mean 147.8 ps
   * - ``clk`` skew over the flops
     - 80 ps
     - 16.4 ps
     - 13.2 ps
   * - port registers, worst offset from the mean
     - 20 ps
     - 7.8 ps
     - 6.1 ps
   * - SRAM clock pins ahead of the flops' mean
     - aim 50 ps
     - 37.1 to 58.8 ps
     - 18.8 to 40.5 ps
   * - ``pclk`` mean insertion delay
     -
     - 72.4 ps
     - 43.8 ps

Speed grades
============

The block comes in two speed grades, ``clk`` at 800 MHz and at 900 MHz, which share one
layout. The same GDS, LEF, netlist and Liberty views serve both. The Liberty views hold the
block's arcs and no clock period, so the period is the one that the top's constraints give.
``pclk`` runs at 100 MHz at both grades, and so do both clocks in the shift mode.

The block's SDC takes the grade from the variable ``CLK_PERIOD``, the ``clk`` period in ps,
as a Tcl variable or, failing that, from the environment. It must be set to 1250 or 1111. The
SDC has no default and stops with an error when the variable is not set. The hand-off holds
the SDC of both modes resolved at both grades.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 16 16 18 50

   * - Grade
     - ``clk`` period
     - ``CLK_PERIOD``
     - Power on the sign-off workload at TT, with 3 mW for each SRAM
   * - 800 MHz
     - 1.25 ns
     - 1250
     - at most 32.0 mW
   * - 900 MHz
     - 1.111 ns
     - 1111
     - at most 33.6 mW

The port budgets outside the block are the same at both grades (section "Port budgets"), so at
900 MHz the block keeps less of the cycle for its cascade paths: the release build holds them
with +48.6 ps at SS, its smallest setup slack at that grade. Section "Power and IR drop" gives
each grade's power and static IR drop. The Vechta-EQ specification,
section "Speed grades", derives the budgets and the power limit of the 900 MHz grade.

Port budgets
============

Every port delay counts from the mean clock arrival at the block's registers of the clock
named. Every minimum delay outside the block is zero. An input must therefore not change
before the clock edge at the block's registers, and a register of the top that captures an
output must accept a change at that edge. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving
each input and 10 fF on each output. Inside the block 35 ps of setup and 10 ps of hold
uncertainty apply.

.. list-table:: Budgets outside the block, functional mode
   :header-rows: 1
   :widths: 30 10 18 42

   * - Ports
     - Clock
     - Maximum delay outside
     - What the top must meet
   * - ``west_smp``, ``west_res`` of the westernmost instance
     - ``clk``
     - 810 ps input
     - The channelizer's clock-to-output and the route to the pins take at most 810 ps of
       the cycle, at either grade.
   * - ``east_smp``, ``east_res`` of the easternmost instance
     - ``clk``
     - 810 ps output
     - The route to the combiner and its register's setup take at most 810 ps.
   * - cascade pins between instances
     - ``clk``
     - none
     - The pins meet by abutment, and no route, buffer or logic may be inserted.
   * - ``rst_n``
     - ``clk``
     - 600 ps input
     - The reset source's clock-to-output and route take at most 600 ps.
   * - ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 4.5 ns input
     - The bridge's paths into the block take at most 4.5 ns of the 10 ns cycle.
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - 4.5 ns output
     - The paths from the block to the bridge's registers take at most 4.5 ns.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period
     - In the functional mode ``scan_en`` is held low.

In the shift mode both clocks have a period of 10 ns, and every port has a budget of 40% of
it (4 ns) outside the block, on the clock of its functional budget.

At a seam, instance A's E register drives instance B's W register without logic. The block's
own hold check at its west pins, with a minimum input delay of zero from the mean arrival,
covers the seam as long as both instances see the same edge at their port registers. Two
abutted copies timed flat give a seam hold slack of +57.5 ps at FF and a seam setup
slack of +758.3 ps at SS at 900 MHz (``make seam-timing``; +897.3 ps at 800 MHz,
``make seam-timing-800``). Any skew that the chip's tree leaves
between the ``clk`` pins of neighbouring instances, after balancing, comes off these slacks.

Resets
======

Both resets are synchronous and active low, and no flop of the block has an asynchronous
reset. Each must be asserted with its clock running. The two are independent, and the
instances can be reset in any order. In the table, edge a is the first ``clk`` edge that
samples ``rst_n`` low and edge b the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - ``rst_n``
     - ``presetn``
   * - clock
     - ``clk``
     - ``pclk``
   * - logic reset
     - the core, while the cascade's W, M and E registers run on
     - the APB slave (``eq_apb``)
   * - shortest assertion
     - one ``clk`` edge that samples it low
     - one ``pclk`` edge that samples it low
   * - in reset
     - from edge a + 2 up to and including edge b + 1
     - while it is sampled low
   * - ready
     - from edge b + 257
     - in the first ``pclk`` cycle after it rises

Power-up
--------

At power-up both resets are applied in this order:

#. Start ``clk`` and ``pclk``.
#. Assert ``rst_n`` and ``presetn``. ``pready`` and ``pslverr`` are known once ``presetn`` has
   been sampled low, and ``irq`` once both resets have been applied.
#. Release both, in either order.
#. Wait until the core is ready, or retry an access that ends with PSLVERR. Until the core
   is ready no sample is captured and every APB access ends with PSLVERR.
#. Program CTRL.antenna, STEP, REF, LEVEL and the SLOT_CFG words that differ from delay 1 and
   enable 1, and then set CTRL.enable, which is 0 after the core reset.

The valid bits of the east buses are known three cycles after those of the west buses.

Core reset alone
----------------

``rst_n`` alone returns the registers to their reset values, so CTRL.enable is 0 and nothing is
captured. It empties the input and result FIFOs without counting what they held, stops an echo
search without a result or interrupt, and clears the core's side of the APB handshake.
``irq`` falls within three ``pclk`` cycles. The W, M and E registers keep running, so the
neighbours' traffic passes. With edge a the first rising ``clk`` edge that samples ``rst_n``
low, no local result is inserted after edge a + 2. A result at the head of the result FIFO in
cycle a + 1 is still loaded into E at edge a + 2. After the release the core writes
the state word of every slot in phase SRAM 0 (256 cycles), which returns every slot to its
initial state at its first frame, and is then ready.

An APB access in progress when the core enters reset ends exactly once, either with the
answer that the core had given or with PSLVERR after the reset. The reset and the
initialization undo any effect of the access. Requests wait for 64 ``clk`` cycles after the
reset ends, which limits the ``pclk`` period to between about 3 and 30 ``clk`` periods
(Vechta-EQ interface specification, section "Core reset").

APB reset alone
---------------

``presetn`` alone clears the APB slave. ``pready``, ``pslverr``, ``irq`` and ``prdata`` are 0 while
it is low, and no transfer completes. The core keeps its configuration, its traffic, its echo
search and its counters. A transfer cut by ``presetn`` gets no response, and the core performs
it only if its request had reached the core. After the release ``irq`` follows the core again
within three ``pclk`` cycles, and the first transfer may see extra wait states.

Operation after reset
---------------------

LEVEL should lie above the channel's noise floor and below the weakest station that is to be
equalized. A slot whose input stays below it holds its taps and gives a zero output. When a
slot is retuned to another station, or its output stops following its input, a SLOT_CFG write
with the restart bit returns that slot alone to its initial state, while the other slots run
on.

APB
===

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - protocol
     - AMBA 3 APB with ``pready`` and ``pslverr``, without ``pstrb`` or ``pprot``
   * - window
     - 4 KiB per instance, ``paddr[11:0]`` a byte address, whole 32-bit words only
   * - select
     - one ``psel`` per instance
   * - wait states
     - four for a register access at the clock ratio of 8:1, 4 to 19 ``clk`` cycles more for
       SLOT_CFG, and more during and after a reset
   * - time-out
     - none, the bridge must wait for ``pready``
   * - error
     - PSLVERR marks an access that had no effect, and a refused read returns 0
   * - interrupt
     - ``irq``, an active-high level from a ``pclk`` register, cleared by writing 1 to
       IRQ_STATUS
   * - unused inputs
     - ``pwdata[31:14]`` is not read

The register map, the wait states in detail and all cases of PSLVERR are given in the
Vechta-EQ interface specification, sections "Register map", "APB transfers" and "PSLVERR".
``irq`` follows a change of IRQ_STATUS or IRQ_ENABLE within three ``pclk`` cycles.

Scan
====

All flops are scan flops, stitched into 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Shift
runs at 100 MHz on both clocks with ``scan_en`` high, which also holds all 29 clock gates
open. ``scan_en`` must be low in operation. The capture cycle is not a timed mode.

The chains are built by location after the first global placement. The flops are split by x
into four columns of equal count, and each column by y into four bins of equal count. Each bin
is walked from north to south in bands of 10.8 um, with the direction along x alternating from
band to band. The chain lengths differ by at most one flop.

.. list-table:: Chains
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Flops
   * - 0 to 3
     - westernmost column, bins from north to south
   * - 4 to 7
     - second column from the west
   * - 8 to 11
     - third column from the west
   * - 12 to 15
     - easternmost column
   * - lengths
     - 685 to 686 flops

Every chain starts and ends on a ``clk`` flop. The ``pclk`` flops are gathered into one chain
(chain 4), where they run in the middle between two lockup latches
(``DLLx1_ASAP7_75t_L``, named ``scan_lockup_*``). Each latch is clocked by the launching flop's
clock and is open while that clock is low, which holds the data still for half a shift period
where the chain changes clock. The scan-shift check (``make scan-shift``) shifts a pattern
through every chain with either clock 1 ns ahead of the other. No chain ends on the first
stage of a synchronizer. The last flop of each chain drives ``scan_out[i]`` through a buffer.

The ASAP7 scan flops give QN only, so the chains invert. A bit shifted in at ``scan_in[i]`` is
inverted once at each flop it passes, and the lockup latches and output buffers do not
invert.

Spare cells
===========

The layout carries 31 groups of spare cells for a fix in metal only, 527 cells in all: each
group has 16 spares in one row window and a tie cell ``TIELOx1`` in its middle. The groups lie
in the two channels and the spine, spread so that each serves about the same placed cell
area; none is inside a macro keep-out or a hold-buffer strip. The specification's section
"Spare cells" gives the mix and the reasons for it.

* Every spare input is tied low through its group's tie cell (net ``spare_gNN_lo``); outputs
  are open. A fix cuts the inputs it needs from the tie net.
* The spare flops (``SDFHx1``, one a group) are clocked by ``clk`` and balanced by the tree,
  and stay off the scan chains. A fix that uses one wires its ``D`` and ``QN`` only; to shift
  it, a fix also wires ``SI`` and ``SE``.
* The spares are fixed and held from change in the layout, and are instances of the netlist
  (``spare_gNN_KIND#``, for example ``spare_g07_nand21``).

The hand-off folder lists every spare with its cell, place and orientation
(``vechta_eq_spares.txt``). The groups, with the lower-left corner of each row window, from
that list (printed by ``scripts/spare_table.py``):

.. csv-table::
   :header: "Group", "x (um)", "y (um)", "Cells"

   "g00", "45.468", "40.500", "17"
   "g01", "40.284", "77.490", "17"
   "g02", "51.948", "76.950", "17"
   "g03", "64.746", "53.730", "17"
   "g04", "83.214", "53.730", "17"
   "g05", "67.014", "79.380", "17"
   "g06", "86.184", "78.840", "17"
   "g07", "37.962", "107.460", "17"
   "g08", "57.240", "108.540", "17"
   "g09", "80.028", "100.710", "17"
   "g10", "77.490", "116.910", "17"
   "g11", "51.732", "132.300", "17"
   "g12", "78.894", "132.570", "17"
   "g13", "50.814", "150.120", "17"
   "g14", "73.818", "151.200", "17"
   "g15", "105.786", "54.000", "17"
   "g16", "104.598", "77.760", "17"
   "g17", "167.724", "42.390", "17"
   "g18", "140.238", "86.670", "17"
   "g19", "187.542", "29.160", "17"
   "g20", "185.652", "43.740", "17"
   "g21", "186.516", "58.860", "17"
   "g22", "185.274", "78.030", "17"
   "g23", "103.572", "103.410", "17"
   "g24", "127.386", "100.710", "17"
   "g25", "108.324", "124.200", "17"
   "g26", "112.482", "143.100", "17"
   "g27", "165.780", "96.660", "17"
   "g28", "171.666", "109.890", "17"
   "g29", "189.756", "106.380", "17"
   "g30", "201.366", "112.320", "17"

In all: 93 ``INVx2``, 62 ``NAND2x1``, 62 ``NOR2x1``, and 31 each of ``BUFx2``, ``BUFx4``,
``AND2x2``, ``OR2x2``, ``AO22x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``SDFHx1`` and
``TIELOx1``, all ``_ASAP7_75t_L``.

Power and IR drop
=================

The static IR drop within the block is limited to 2% per rail (14 mV at 0.7 V), measured from
the M9 straps with 3 mW for each SRAM. The drop of the SoC grid down to the M9 straps adds to
it and is the SoC's budget.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - 800 MHz
     - 900 MHz
   * - static IR drop within the block, VDD and VSS
     - 2%
     - 0.36% (2.53 mV) on VDD, 0.29% (2.01 mV) on VSS
     - 0.40% (2.83 mV) on VDD, 0.32% (2.26 mV) on VSS
   * - power on the sign-off workload at TT, with 3 mW for each SRAM
     - 32.0 mW at 800 MHz, 33.6 mW at 900 MHz
     - 29.82 mW
     - 31.11 mW
   * - of it the SRAMs: the fixed 18 mW and their own Liberty power
     - 22.2 mW at 800 MHz
     - 21.82 mW (3.82 mW of their own)
     - 22.18 mW (4.18 mW of their own)

Each grade's figures come from its own sign-off of the release build, the power workload
running ``clk`` at the grade's period. The workload keeps the datapath busy, so the figure
is close to the block's power in full traffic. The SRAMs' own power follows their accesses,
since each SRAM is clocked only in the cycles of an access: about 0.61 mW an SRAM at the four
accesses per frame of the coefficient, history and second phase SRAMs, and 0.77 mW for phase
SRAM 0 with five, leakage included. An idle block, with the datapath gate shut, draws mainly
the free-running clock tree and leakage. The release 1.2 run record "Power recovery" splits the
figure by group, unit and kind of gate.

Timing views and derates
========================

The block is timed in two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - ``func``
     - 1.25 or 1.111 ns
     - 10 ns
     - held low
   * - ``shift``
     - 10 ns
     - 10 ns
     - held high in the constraints, free in the Liberty views

The Liberty views are written from the routed netlist and its extracted parasitics, one
corner a session, at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C, with ideal input
transitions and 10 fF on each output. The shift views leave ``scan_en`` free, so it has setup
and hold arcs at both clocks for the switch between shift and capture. In the functional
views ``scan_en`` is held low and has no arc, and ``pwdata[31:14]`` has no arc in any view.

The setup and hold arcs carry the block's derates of 0.95 early and 1.05 late on cell and net
delays, and the clock-to-output arcs are written without them. The top applies the derates to
the block's cell as follows.

The top gives the block's cell the same derates as the block's own constraints, on its
delays only, in every mode and corner::

    set_timing_derate -cell_delay -early 0.95 [get_lib_cells */vechta_eq]
    set_timing_derate -cell_delay -late 1.05 [get_lib_cells */vechta_eq]
    set_timing_derate -cell_check -early 1.0 [get_lib_cells */vechta_eq]
    set_timing_derate -cell_check -late 1.0 [get_lib_cells */vechta_eq]

A derate on the block's library cell takes precedence over the top's global derates, so the
top's own values for its cells and nets stay as they are. The top must not put an instance
derate on the block, because it would replace these lines. ``make views-compare`` applies
exactly these lines to each view, after a global derate of 0.90 and 1.10 that stands in for
the top's own, and holds every port's setup, hold and clock-to-output within 10 ps of the
routed netlist.

SRAM timing view
================

The ``fakeram7_256x256`` macro has one Liberty view, at typical conditions, which is used at
every corner. The block's constraints give the macro's delays a derate of 0.90 early and 1.10
late, twice the block's own. The following rest on that view and are estimates until the
macro has a view at each corner:

* the setup and hold of the paths from the registers into the SRAMs, and of the read paths
  from the SRAMs into the word registers,
* the SRAM clock offset, which the tree tunes against those paths,
* the hold buffers on the SRAM inputs.

The Vechta-EQ specification, section "Clock tree", gives the slack of these paths. No port
path starts or ends at an SRAM, so the port budgets, the seam timing and the port arcs of the
Liberty views do not rest on the SRAM's view. The block must be timed again when the macro's
corner views exist.

Hand-off views
==============

``make handoff`` builds the views below from the routed database of one build, collects them
in the hand-off folder of the build (``build/vechta_eq/handoff``) with a file of SHA-256 sums,
and fails if the view comparison or the abstract check fails. The other targets build or
check their part alone, and only ``make handoff`` keeps the two check reports.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 42

   * - View
     - Files
     - Target
     - Contents
   * - GDS
     - ``vechta_eq.gds``
     - ``make finish``
     - layout of the macro, with the SRAM and standard-cell layouts merged
   * - netlist
     - ``vechta_eq.v``
     - ``make finish``
     - routed gate-level Verilog with the stitched scan chains, without tap, fill and decap
       cells
   * - SPEF
     - ``vechta_eq.spef``
     - ``make finish``
     - parasitics of the routed macro, one file for every corner, because the kit has one set
       of extraction rules
   * - SDC, 800 MHz
     - ``vechta_eq_func.sdc``, ``vechta_eq_shift.sdc``
     - ``make views``
     - constraints of each mode at ``CLK_PERIOD`` 1250, with the port budgets resolved
       against the routed clock tree
   * - SDC, 900 MHz
     - ``vechta_eq_900_func.sdc``, ``vechta_eq_900_shift.sdc``
     - ``make views``
     - the same at ``CLK_PERIOD`` 1111
   * - Liberty, functional mode
     - ``vechta_eq_func_SS.lib``, ``vechta_eq_func_TT.lib``, ``vechta_eq_func_FF.lib``
     - ``make views``
     - timing models at SS, TT and FF
   * - Liberty, shift mode
     - ``vechta_eq_shift_SS.lib``, ``vechta_eq_shift_TT.lib``, ``vechta_eq_shift_FF.lib``
     - ``make views``
     - timing models at SS, TT and FF with ``scan_en`` free
   * - LEF
     - ``vechta_eq.lef``
     - ``make views``
     - abstract with outline, pins, VDD and VSS as their whole M8 and M9 straps, and
       obstructions up to M7
   * - pin table
     - ``vechta_eq_pins.csv``, ``vechta_eq_pins.rst``
     - ``make pin-table``
     - each pin with edge, layer, position, width, depth and west or east partner, and each
       supply shape
   * - view comparison
     - ``views_compare.txt``
     - ``make views-compare``
     - each Liberty view against the routed netlist at its corner and mode, port setup, hold
       and clock-to-output within 10 ps
   * - spare cells
     - ``vechta_eq_spares.txt``
     - ``make spares``
     - each spare cell with its group, instance, cell, place and orientation
   * - abstract check
     - ``lef_check.txt``
     - ``make lef-check``
     - the abstract against the pin table (names, edge, layer, offset and width of each pin,
       the west and east pairs), the supply straps on the grid of section "Abutment", and no
       shape above M7 but the straps
