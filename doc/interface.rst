=================================
Vechta-EQ interface specification
=================================

``vechta_eq`` equalizes 128 channel slots of one antenna. It takes the samples of its antenna
from the cascade sample bus and inserts one result word per accepted sample of an enabled slot
into the cascade result bus. Software configures it through an APB slave in a separate clock
domain. The ports, the registers and the memories are specified here in enough detail to
verify the block.

A value "in cycle t" is the value at a port or register between two rising clock edges, and
a register loaded at the edge that ends cycle t shows the new value in cycle t + 1.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, synchronous
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer done, transfer refused
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high level, from a ``pclk`` register
   * - ``west_smp``
     - in
     - 34
     - ``clk``
     - cascade sample bus from the western neighbour
   * - ``west_res``
     - in
     - 34
     - ``clk``
     - cascade result bus from the western neighbour
   * - ``east_smp``
     - out
     - 34
     - ``clk``
     - sample bus to the eastern neighbour, from a register
   * - ``east_res``
     - out
     - 34
     - ``clk``
     - result bus to the eastern neighbour, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of the clock gates, low in operation
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs (tied low in the RTL, the chains are stitched in layout)

Cascade
=======

Word format
-----------

Both buses use one word format.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Bits
     - Field
     - Sample word
     - Result word
   * - 11:0
     - I
     - x\ :sub:`I`, two's complement, 11 fraction bits
     - y\ :sub:`I`, same format
   * - 23:12
     - Q
     - x\ :sub:`Q`, same format
     - y\ :sub:`Q`, same format
   * - 30:24
     - slot
     - channel slot, 0 to 127
     - slot of the sample
   * - 32:31
     - antenna
     - antenna of the sample, 0 to 3
     - CTRL.antenna
   * - 33
     - valid
     - 1 for a sample
     - 1 for a result

Bits 32:0 of a word with valid low carry no meaning.

Pass-through
------------

Each bus passes through three registers, W at the west pins, M in the middle of the block and
E at the east pins. On all bits and in all cycles, including core reset and the
initialization sweep,

.. code-block:: text

   east_smp(t + 3) = west_smp(t)
   east_res(t + 3) = west_res(t), unless a local result is inserted (see below)

The W, M and E registers have no reset. After power-up the east outputs are known three
cycles after the west inputs are.

Capture
-------

A word that is on ``west_smp`` in cycle t is held in the W register in cycle t + 1. It is
pushed into the input FIFO in cycle t + 1 if, in that cycle, its valid bit is 1, its antenna
field equals CTRL.antenna, CTRL.enable is 1 and the core is ready (out of reset and done with
the initialization sweep). The FIFO holds four samples (slot, I and Q). A sample that is
pushed while the FIFO holds four samples is dropped and counted in DROP_INPUT, even if a
sample leaves the FIFO in the same cycle. Capturing a sample does not change the word on the
sample bus.

Frames
------

A 4-bit frame phase counts from 0 to 15 and wraps, starting when the initialization sweep ends.
Times within a frame are given as t, the number of cycles from the cycle in which the frame's
sample leaves the input FIFO (t = 0, at frame phase 0). In each cycle with phase 0 in which the
input FIFO is not empty, one sample is taken from it. If a frame of the same slot started 16,
32 or 48 cycles earlier, the slot is in flight, the sample is dropped and counted in DROP_BUSY,
and no frame starts in this period. A frame that started 64 or more cycles earlier does not
block. Otherwise a frame starts for the sample. The phase never stalls, so at most one sample
is taken every 16 cycles.

A frame first reads the slot's enable. If the slot is disabled, the sample is discarded
without being counted, no state changes and no result is produced. This frame still counts
as started for the in-flight check. An enabled slot's frame updates the slot's state as given
in the section on arithmetic and produces one result. All state of the slot is updated before
64 cycles have passed from the frame start.

Input limits
------------

The block meets its throughput when both of these hold:

* Own-antenna samples arrive at most one per 16 cycles on average. Bursts that would put
  more than four samples into the input FIFO are not absorbed, and the excess samples are
  dropped into DROP_INPUT.
* Samples of one slot leave the input FIFO at least 64 cycles apart, so that the slot is not
  in flight. Samples of one slot that reach the bus 64 cycles apart meet this when neither
  waits in the input FIFO. At the full rate of 390.625 ksps a slot repeats only every 2048
  cycles.

A dropped sample changes no state of its slot, so the following samples are processed as if
it had never been sent.

Result merge
------------

A result word is pushed into the 4-entry result FIFO in the cycle in which y(n) leaves the
combine, 35 cycles after its sample left the input FIFO. In each cycle in which the word in
the M register of the result bus has valid low and the result FIFO is not empty, the oldest
local result is loaded into the E register instead of that word and leaves the FIFO. A valid
word from the west always passes, so the instances further west have priority. A result that
is pushed while the result FIFO holds four results is dropped and counted in DROP_RESULT, even
if a result leaves the FIFO in the same cycle. The slot's state is updated all the same.

Results leave in the order in which their frames started. The result word carries the slot of
its sample, and its antenna field is the value of CTRL.antenna in the cycle in which the
result is pushed into the result FIFO.

Latency and throughput
----------------------

The latency from the cycle in which a sample is on ``west_smp`` to the cycle in which its
result is on ``east_res`` is 39 to 54 cycles when the input FIFO is empty on arrival and the M
register of the result bus holds an invalid word when the result reaches the head of the
result FIFO. It is 39 cycles when the sample is pushed into the input FIFO in the cycle before
frame phase 0, as in the table, and a sample that reaches the FIFO in another phase waits up to
15 cycles more for phase 0.

.. list-table:: Shortest latency
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Sample or result
     - Cycles, name in the RTL
   * - 0
     - sample on ``west_smp``
     -
   * - 1
     - sample in the W register, pushed into the input FIFO
     - 1
   * - 2
     - sample taken from the input FIFO at frame phase 0, frame start
     - 1
   * - 13
     - first tap at the lanes
     - 11, ``STREAM_START``
   * - 28
     - sixteenth tap at the lanes
     - 15
   * - 35
     - lane sums
     - 7, ``LANE_SUM_LATENCY``
   * - 37
     - y(n) at the combine output, result word pushed into the result FIFO
     - 2, ``COMBINE_LATENCY``
   * - 38
     - result at the head of the result FIFO, loaded into the E register
     - 1
   * - 39
     - result on ``east_res``
     - 1

Queued samples wait 16 cycles for each sample ahead of them, and a result waits one cycle for
each valid word that passes M. At the full input rate one result leaves every 16 cycles on
average, and the pass-through takes 3 cycles.

Arithmetic
==========

Each quantity is handled as the integer value of its bit field. A sample of 0.5, for example,
is 1024, and a coefficient of 1.0 is 2^18.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Bits
     - Format
   * - sample x, output y, error e
     - 12 each for I and Q
     - two's complement, 11 fraction bits
   * - coefficient w (feedforward), b (feedback)
     - 20 each for I and Q
     - two's complement, 18 fraction bits
   * - coefficient used in the filter, wt and bt
     - 16 each for I and Q
     - bits 19:4, 14 fraction bits
   * - phasor (cI, cQ)
     - 12 each
     - two's complement, 11 fraction bits
   * - phase p
     - 12
     - unsigned, 1/4096 turn
   * - envelope env
     - 12
     - unsigned, about 0.8234·\|y\|, 11 fraction bits
   * - reference R (REF)
     - 12
     - unsigned, 11 fraction bits
   * - input level L (LEVEL)
     - 12
     - unsigned, 11 fraction bits
   * - step exponent m (STEP)
     - 4
     - unsigned, step 2^−m
   * - delay d (SLOT_CFG)
     - 6
     - 1 to 48 samples
   * - filter sums FF, FB
     - full width
     - 25 fraction bits

The operators are

.. code-block:: text

   sat_N(v) = min(max(v, -2^(N-1)), 2^(N-1) - 1)
   rhu_k(v) = (v + 2^(k-1)) >>> k          k >= 1, arithmetic shift (round half up)

and all intermediate products and sums are kept at full width.

State of a slot
---------------

Each slot holds:

* feedforward taps w[k], k = 0 to 16·FF_LANES − 1,
* feedback taps b[j], j = 0 to 15,
* input history x(n − 1) to x(n − 16·FF_LANES),
* phase history p(n − 1) to p(n − 64), each phase with a valid flag,
* the stored error e(n − 1),
* the delay d, the enable and a pending restart.

Here n is the index of the slot's next processed sample. The registers STEP (m), REF (R),
LEVEL (L) and CTRL are shared by all slots. A frame uses the values of STEP, REF and LEVEL in
force in the cycle in which its sample leaves the input FIFO, and a later write does not
change them for that frame.

The slot's initial state is w[8·FF_LANES] = (2^18, 0), that is 1.0 at the centre feedforward
tap, and zero in all other taps, in the input history and in the stored error, with every
phase of the history invalid, d = 1 and the slot enabled. After the initialization sweep each
slot is in its initial state with no restart pending: its first enabled frame starts from the
initial state (see Initial contents).

A restart is requested by a SLOT_CFG write with the restart bit set. The next frame of the
slot that finds the slot enabled carries it out: it replaces the slot's taps, input history
and stored error by their initial values and marks every phase invalid before step 1, clears
the request and then processes its sample as below. Delay and enable are not changed by a
restart. The value of an invalid phase has no effect, so it is not specified.

Processing of one sample
------------------------

For the sample x(n) of an enabled slot, with e = e(n − 1) the stored error and
P the rotation defined below, the phasor of a stored phase is P(p) if the phase is valid and
(0, 0) if it is invalid. This phasor is written Pv(p).

.. code-block:: text

   step 1, update
     feedforward tap k, regressor u = x(n-1-k):
       pI  = eI*uI + eQ*uQ
       pQ  = eQ*uI - eI*uQ
       wI' = sat_20(rhu_(4+m)(wI * 2^(4+m) - pI))
       wQ' = sat_20(rhu_(4+m)(wQ * 2^(4+m) - pQ))
     feedback tap j, regressor u = Pv(p(n-1-d-j)), pI and pQ as above:
       bI' = sat_20(rhu_(4+m)(bI * 2^(4+m) + pI))
       bQ' = sat_20(rhu_(4+m)(bQ * 2^(4+m) + pQ))

   step 2, filter with the updated taps
     wt = w'[19:4], bt = b'[19:4]             (bit selection, no rounding)
     (cI(i), cQ(i)) = Pv(p(i))
     FF_I = sum over k of ( wtI[k]*xI(n-k) - wtQ[k]*xQ(n-k) )
     FF_Q = sum over k of ( wtI[k]*xQ(n-k) + wtQ[k]*xI(n-k) )
     FB_I = sum over j of ( btI[j]*cI(n-d-j) - btQ[j]*cQ(n-d-j) )
     FB_Q = sum over j of ( btI[j]*cQ(n-d-j) + btQ[j]*cI(n-d-j) )
     yI = sat_12(rhu_14(FF_I - FB_I))
     yQ = sat_12(rhu_14(FF_Q - FB_Q))

   step 3, restorer
     (phase, env) = VECTOR(yI, yQ)
     (cI, cQ)     = P(phase)
     eI(n) = sat_12(rhu_11(yI * 2^11 - R*cI))
     eQ(n) = sat_12(rhu_11(yQ * 2^11 - R*cQ))

   step 4, input level
     level = max(|xI(n)|, |xQ(n)|)             0 to 2048
     if level < L:  e(n) = (0, 0), p(n) invalid
     else:          p(n) valid

   step 5, state
     w = w', b = b', x(n) enters the input history, p(n) = phase, stored error = e(n)
     result word = {1, CTRL.antenna, slot, yQ, yI}

In real numbers, with x* the complex conjugate, the block computes

.. math::

   w_k \leftarrow w_k - 2^{-m}\, e(n-1)\, x^{*}(n-1-k)

.. math::

   b_j \leftarrow b_j + 2^{-m}\, e(n-1)\, P_v^{*}\big(p(n-1-d-j)\big)

.. math::

   y(n) = \sum_{k} w_k\, x(n-k) - \sum_{j=0}^{15} b_j\, P_v\big(p(n-d-j)\big)

.. math::

   e(n) = y(n) - R\, P\big(\arg y(n)\big)

The feedforward update subtracts and the feedback update adds, because the combine subtracts
the feedback sum. Both move the output against the error, so that \|y\| settles near R (the
section on CORDIC gives the exact level). The update of sample n uses the error and the
regressors of sample n − 1, and the filter of sample n uses the updated taps.

The rounding and saturation points are the updated taps (rhu\ :sub:`4+m`, sat\ :sub:`20`),
the output (rhu\ :sub:`14`, sat\ :sub:`12`), the phasor (rhu\ :sub:`3`, sat\ :sub:`12`), the
phase (rhu\ :sub:`4`, modulo 4096), the envelope (rhu\ :sub:`4`, limited to 4095) and the
error (rhu\ :sub:`11`, sat\ :sub:`12`). The taps used in the filter are truncated to bits 19:4.

The input level gate of step 4 keeps a slot without a signal from adapting. Without it, a
slot that is enabled on a silent channel has y = 0 and e = −R·P(1136), the feedback taps grow
until the feedback filter alone gives \|y\| = R from its own phasors, and a station that
appears later is cancelled by the update. With the gate, such a slot holds its taps, its
output is zero once its input history is zero, and its feedback regressors are zero once its
phase history is invalid. The gate decides on each sample, so a sample of a fading station
below L is not used for adaptation either. The result word and the envelope for the echo
search are formed as usual for a sample below L. LEVEL = 0 turns the gate off.

CORDIC
------

Both CORDIC functions use ATAN[i] = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
for i = 0 to 11, in units of 1/65536 turn (round(65536·atan(2^−i)/2π)), and shifts that use
the X and Y at the start of each iteration.

.. code-block:: text

   P(phase), rotation, (cI, cQ) from a 12-bit phase
     q = phase[11:10]
     Z = {phase[9:0], 4'b0}                    0 to 16368, signed
     (X, Y) = (C, 0), (0, C), (-C, 0), (0, -C) for q = 0, 1, 2, 3, with C = 9944
     for i = 0 to 11:
       if Z >= 0:  X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - ATAN[i]
       else:       X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + ATAN[i]
     cI = sat_12(rhu_3(X))
     cQ = sat_12(rhu_3(Y))

   VECTOR(I, Q), vectoring, phase and envelope of a 12-bit complex value
     if I < 0:  X, Y, Z = -I*8, -Q*8, 32768
     else:      X, Y, Z =  I*8,  Q*8, 0
     for i = 0 to 11:
       if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + ATAN[i]
       else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - ATAN[i]
     Z     = Z mod 2^16
     phase = rhu_4(Z) mod 4096                  ((Z + 8) >> 4) & 4095
     env   = min(4095, rhu_4(X))

X and Y fit 17 bits in P and 19 bits in VECTOR, and Z fits 17 bits. For example P(0)
= (2047, 0), P(1024) = (0, 2047), VECTOR(1024, 0) = (0, 843), and VECTOR(0, 0) gives phase
1136 and envelope 0, because Y = 0 counts as positive in each iteration. The phasor of P has
the amplitude C·K/8 = 2046.92, where K = 1.64676 is the gain of the 12 iterations, and not
2048. The error is therefore zero at \|y\| = 0.9995·R, where \|y\| settles.

Echo search
-----------

The echo search correlates the envelope of one slot with itself over lags up to 64 and
reports the lag with the largest sum. It is started by writing 1 to ECHO_START.go while
STATUS.busy is 0, and it starts in the cycle after the core performs the write. At the start
it copies ECHO_CFG.slot, ECHO_CFG.first_lag and ECHO_COUNT (N), sets busy, clears its
accumulators and its delay line and sets its sample count to zero. Writes to ECHO_CFG and
ECHO_COUNT during a search take effect at the next start. A start that is refused because the
search is busy (see PSLVERR) leaves the running search unchanged.

The search then takes the envelope of each result of the selected slot, in result order, in
the cycle in which the restorer gives it (t = 49 of the slot's frame, 14 cycles after the
combine output). An envelope in the
cycle of the start is not counted. The envelope of a result that is later dropped at a full
result FIFO is counted.

.. code-block:: text

   first envelope after the start:  mean = env * 16
   each later envelope:             mean = mean + env - (mean >> 4)     17-bit unsigned
   a(n) = env - (mean >> 4)                                             13-bit signed
   if 64 envelopes have entered the delay line since the start:
     for L = first_lag to 64:  acc[L] = acc[L] + a(n) * a(n-L)         38-bit signed
     accumulated = accumulated + 1
   a(n) enters the delay line (which holds a(n-1) to a(n-64))
   when accumulated = N:
     ECHO_LAG  = the L in first_lag to 64 with the largest acc[L] (the smallest L on a tie)
     ECHO_PEAK = bits 37:6 of acc[ECHO_LAG] (acc >>> 6, low 32 bits)
     busy = 0, IRQ_STATUS.echo = 1

A search therefore needs 64 + N results of the slot. The accumulators cannot overflow,
because the envelope is below 2,400 for any 12-bit output, so \|a(n)\| < 4096 and
\|acc\| < 4095 · 4096² < 2^36.

The search completes a fixed 27 cycles after the restorer gives the last counted envelope.
ECHO_LAG and ECHO_PEAK show the new values from the cycle of completion, and STATUS.busy reads
0 and IRQ_STATUS.echo 1 from the cycle after it. ECHO_LAG and ECHO_PEAK keep their old values
until a search completes. There is no abort, so a search of a slot that produces no results
stays busy until a core reset.

Registers
=========

APB transfers
-------------

The slave follows the AMBA 3 APB protocol with ``pready`` and ``pslverr``, without ``pstrb``
or ``pprot``, and each access is a whole 32-bit word. In the access phase ``eq_apb`` holds the
address, data and direction and passes the access to the core through a four-phase request
and acknowledge. The core performs the access once and answers. ``pready`` is then high for
one ``pclk`` cycle with ``pslverr`` and, for a read, ``prdata``. ``pready`` is low in all
other cycles. At the specified clock ratio of 8:1 a register access completes with ``pready``
high in the fifth ``pclk`` cycle of its access phase (four wait states). A SLOT_CFG access
also waits for the per-slot cycles of the frame schedule (see Access schedule), which adds 4
to 19 ``clk`` cycles, and the first transfer after an APB reset may wait longer (see
APB reset). A transfer never times out. ``prdata`` holds the data of the last completed
transfer, which is 0 after a write or a refused transfer.

An access is refused when the PSLVERR table below lists it. A refused access has no effect
on any register or memory, and a refused read returns 0. Unused bits read 0 and ignore writes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 30 12 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
     - Notes
   * - 0x000
     - CTRL
     - RW
     - [0] enable, [5:4] antenna
     - 0x0000_0000
     - capture on, the instance's antenna
   * - 0x004
     - STEP
     - RW
     - [3:0] m
     - 0x0000_0008
     - step 2^−m
   * - 0x008
     - REF
     - RW
     - [11:0] R
     - 0x0000_0400
     - reference envelope (0.5)
   * - 0x00C
     - STATUS
     - RO
     - [0] busy
     - 0x0000_0000
     - echo search running
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - [0] echo
     - 0x0000_0000
     - echo search done
   * - 0x014
     - IRQ_ENABLE
     - RW
     - [0] echo
     - 0x0000_0000
     -
   * - 0x018
     - LEVEL
     - RW
     - [11:0] L
     - 0x0000_0040
     - least input level that adapts (1/32)
   * - 0x020
     - ECHO_CFG
     - RW
     - [6:0] slot, [13:8] first_lag
     - 0x0000_0200
     - slot 0, first lag 2
   * - 0x024
     - ECHO_COUNT
     - RW
     - [11:0] N
     - 0x0000_0400
     - correlated samples, 1 to 4095
   * - 0x028
     - ECHO_START
     - WO
     - [0] go
     - 0x0000_0000
     - reads 0, a write of 0 is accepted and has no effect
   * - 0x02C
     - ECHO_LAG
     - RO
     - [6:0] lag
     - 0x0000_0000
     - peak lag of the last search
   * - 0x030
     - ECHO_PEAK
     - RO
     - [31:0] value
     - 0x0000_0000
     - peak value of the last search
   * - 0x040
     - DROP_INPUT
     - RO, WC
     - [15:0] count
     - 0x0000_0000
     - samples dropped at a full input FIFO
   * - 0x044
     - DROP_BUSY
     - RO, WC
     - [15:0] count
     - 0x0000_0000
     - samples dropped because their slot was in flight
   * - 0x048
     - DROP_RESULT
     - RO, WC
     - [15:0] count
     - 0x0000_0000
     - results dropped at a full result FIFO
   * - 0x400 + 4·s
     - SLOT_CFG[s]
     - RW
     - [5:0] delay, [8] enable, [12] restart
     - 0x0000_0101
     - s = 0 to 127, held in the slot's state word. restart is write-only and reads 0

RW is read and write, RO read only, WO write only, RW1C read and write 1 to clear, and RO, WC
read only with a write of any value clearing the register. The drop counters count a drop at
the edge that ends the cycle after it, and saturate at 0xFFFF. The reset values of SLOT_CFG
are written by the initialization sweep. A SLOT_CFG access is carried out by the frame
controller in the per-slot cycles of the frame schedule. A
SLOT_CFG write with restart = 1 requests a restart of the slot (see State of a slot), and a
write with restart = 0 leaves a pending request in place.

``irq`` is IRQ_STATUS.echo AND IRQ_ENABLE.echo, registered in the ``clk`` domain and
synchronized into ``pclk`` by two flops. It follows a change of either register within three
``pclk`` cycles.

PSLVERR
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Refused when
   * - any
     - ``paddr[1:0]`` is not 0
   * - any
     - the address is none of the table above (0x01C, 0x034 to 0x03C, 0x04C to 0x3FC,
       0x600 to 0xFFC)
   * - any
     - the core performs it before the initialization sweep has finished
   * - write to STATUS, ECHO_LAG or ECHO_PEAK
     - always
   * - write to SLOT_CFG[s]
     - the delay field is 0 or above 48, whatever the enable and restart bits
   * - write to ECHO_CFG
     - the first_lag field is 0
   * - write to ECHO_COUNT
     - N is 0
   * - write to ECHO_START with go = 1
     - STATUS.busy is 1 in the cycle in which the core performs the write

Memory map
==========

The memories are not visible at the ports, but the map is given for the RTL, for backdoor
checks and for the initial values. Each macro gives slot s the two words at addresses 2s
and 2s + 1. In the tables n is the index of the slot's next sample, as in the state above.

Coefficients
------------

The 16·(FF_LANES + 1) taps of a slot are stored in stream order. In stream cycle c (0 to 15)
lane l processes tap w[16l + c] for a feedforward lane (l = 0 to FF_LANES − 1) and b[c] for
the feedback lane (l = FF_LANES). That tap has the stream index i = c·(FF_LANES + 1) + l.
A tap is 40 bits with I in bits 19:0 and Q in bits 39:20. Word w of a slot's image is held
in macro w / 2 at address 2s + (w mod 2).

For FF_LANES = 1 and 2, stream index i is in word i / 6, field i mod 6, at bits
[40f + 39 : 40f] for field f, and bits 255:240 of each word are zero. For FF_LANES = 3 the
image of 2560 bits is packed without gaps, stream index i is at image bits [40i + 39 : 40i],
and word w holds image bits [256w + 255 : 256w].

.. list-table:: Coefficient words at FF_LANES = 1
   :header-rows: 1

   * - Word
     - Macro
     - Address
     - [39:0]
     - [79:40]
     - [119:80]
     - [159:120]
     - [199:160]
     - [239:200]
   * - 0
     - 0
     - 2s + 0
     - w[0]
     - b[0]
     - w[1]
     - b[1]
     - w[2]
     - b[2]
   * - 1
     - 0
     - 2s + 1
     - w[3]
     - b[3]
     - w[4]
     - b[4]
     - w[5]
     - b[5]
   * - 2
     - 1
     - 2s + 0
     - w[6]
     - b[6]
     - w[7]
     - b[7]
     - w[8]
     - b[8]
   * - 3
     - 1
     - 2s + 1
     - w[9]
     - b[9]
     - w[10]
     - b[10]
     - w[11]
     - b[11]
   * - 4
     - 2
     - 2s + 0
     - w[12]
     - b[12]
     - w[13]
     - b[13]
     - w[14]
     - b[14]
   * - 5
     - 2
     - 2s + 1
     - w[15]
     - b[15]
     - 0
     - 0
     - 0
     - 0

.. list-table:: Coefficient words at FF_LANES = 2
   :header-rows: 1

   * - Word
     - Macro
     - Address
     - [39:0]
     - [79:40]
     - [119:80]
     - [159:120]
     - [199:160]
     - [239:200]
   * - 0
     - 0
     - 2s + 0
     - w[0]
     - w[16]
     - b[0]
     - w[1]
     - w[17]
     - b[1]
   * - 1
     - 0
     - 2s + 1
     - w[2]
     - w[18]
     - b[2]
     - w[3]
     - w[19]
     - b[3]
   * - 2
     - 1
     - 2s + 0
     - w[4]
     - w[20]
     - b[4]
     - w[5]
     - w[21]
     - b[5]
   * - 3
     - 1
     - 2s + 1
     - w[6]
     - w[22]
     - b[6]
     - w[7]
     - w[23]
     - b[7]
   * - 4
     - 2
     - 2s + 0
     - w[8]
     - w[24]
     - b[8]
     - w[9]
     - w[25]
     - b[9]
   * - 5
     - 2
     - 2s + 1
     - w[10]
     - w[26]
     - b[10]
     - w[11]
     - w[27]
     - b[11]
   * - 6
     - 3
     - 2s + 0
     - w[12]
     - w[28]
     - b[12]
     - w[13]
     - w[29]
     - b[13]
   * - 7
     - 3
     - 2s + 1
     - w[14]
     - w[30]
     - b[14]
     - w[15]
     - w[31]
     - b[15]

.. list-table:: Coefficient words at FF_LANES = 3
   :header-rows: 1
   :widths: 8 8 10 74

   * - Word
     - Macro
     - Address
     - Contents, from bit 0 upwards
   * - 0
     - 0
     - 2s + 0
     - w[0] [39:0], w[16] [79:40], w[32] [119:80], b[0] [159:120], w[1] [199:160],
       w[17] [239:200], w[33] bits 15:0 at [255:240]
   * - 1
     - 0
     - 2s + 1
     - w[33] bits 39:16 at [23:0], b[1] [63:24], w[2] [103:64], w[18] [143:104],
       w[34] [183:144], b[2] [223:184], w[3] bits 31:0 at [255:224]
   * - 2
     - 1
     - 2s + 0
     - w[3] bits 39:32 at [7:0], w[19] [47:8], w[35] [87:48], b[3] [127:88], w[4] [167:128],
       w[20] [207:168], w[36] [247:208], b[4] bits 7:0 at [255:248]
   * - 3
     - 1
     - 2s + 1
     - b[4] bits 39:8 at [31:0], w[5] [71:32], w[21] [111:72], w[37] [151:112],
       b[5] [191:152], w[6] [231:192], w[22] bits 23:0 at [255:232]
   * - 4
     - 2
     - 2s + 0
     - w[22] bits 39:24 at [15:0], w[38] [55:16], b[6] [95:56], w[7] [135:96],
       w[23] [175:136], w[39] [215:176], b[7] [255:216]
   * - 5
     - 2
     - 2s + 1
     - w[8] [39:0], w[24] [79:40], w[40] [119:80], b[8] [159:120], w[9] [199:160],
       w[25] [239:200], w[41] bits 15:0 at [255:240]
   * - 6
     - 3
     - 2s + 0
     - w[41] bits 39:16 at [23:0], b[9] [63:24], w[10] [103:64], w[26] [143:104],
       w[42] [183:144], b[10] [223:184], w[11] bits 31:0 at [255:224]
   * - 7
     - 3
     - 2s + 1
     - w[11] bits 39:32 at [7:0], w[27] [47:8], w[43] [87:48], b[11] [127:88],
       w[12] [167:128], w[28] [207:168], w[44] [247:208], b[12] bits 7:0 at [255:248]
   * - 8
     - 4
     - 2s + 0
     - b[12] bits 39:8 at [31:0], w[13] [71:32], w[29] [111:72], w[45] [151:112],
       b[13] [191:152], w[14] [231:192], w[30] bits 23:0 at [255:232]
   * - 9
     - 4
     - 2s + 1
     - w[30] bits 39:24 at [15:0], w[46] [55:16], b[14] [95:56], w[15] [135:96],
       w[31] [175:136], w[47] [215:176], b[15] [255:216]

Each word is used in a window of at most three consecutive stream cycles. At FF_LANES = 1
fields 2 to 5 of word 5 are unused and zero.

Input history
-------------

History macro l (l = 0 to FF_LANES − 1) holds x(n − 1 − 16l) to x(n − 16 − 16l). Numbering
these as samples j = 1 to 16 of the lane (sample j is x(n − j − 16l)), samples 1 to 8 are in
word 0 and samples 9 to 16 in word 1, and sample j is at bits
[24(j mod 8) + 23 : 24(j mod 8)]. Each field holds I in its low 12 bits and Q in its high
12 bits, and bits 255:192 are zero. Note that field 0 holds the last sample of each word.

.. list-table:: History macro l
   :header-rows: 1
   :widths: 30 35 35

   * - Bits
     - Word 0 (address 2s)
     - Word 1 (address 2s + 1)
   * - [23:0]
     - x(n − 8 − 16l)
     - x(n − 16 − 16l)
   * - [24f + 23 : 24f], f = 1 to 7
     - x(n − f − 16l)
     - x(n − 8 − f − 16l)
   * - [255:192]
     - 0
     - 0

A frame of an enabled slot reads both words of each history macro and writes them back
shifted by one sample, with x(n) entering as sample 1 of lane 0 and the last sample of lane l
moving to sample 1 of lane l + 1.

Phase history and state
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Macro, word
     - Bits
     - Contents
   * - 0, word 0 (2s)
     - [12j + 11 : 12j]
     - p(n − 1 − j), j = 0 to 15
   * - 0, word 0 (2s)
     - [197:192]
     - delay d
   * - 0, word 0 (2s)
     - [200]
     - enable
   * - 0, word 0 (2s)
     - [212:201]
     - stored error eI(n − 1)
   * - 0, word 0 (2s)
     - [224:213]
     - stored error eQ(n − 1)
   * - 0, word 0 (2s)
     - [225 + j]
     - valid flag of p(n − 1 − j), j = 0 to 15
   * - 0, word 0 (2s)
     - [241]
     - restart pending
   * - 0, word 0 (2s)
     - [242]
     - initial flag: the slot's taps, input history, stored error and older phase words are
       taken at their initial values (set by the sweep, cleared by the slot's first enabled
       frame)
   * - 0, word 1 (2s + 1)
     - [12j + 11 : 12j], [192 + j]
     - p(n − 17 − j) and its valid flag, j = 0 to 15
   * - 1, word 0 (2s)
     - [12j + 11 : 12j], [192 + j]
     - p(n − 33 − j) and its valid flag, j = 0 to 15
   * - 1, word 1 (2s + 1)
     - [12j + 11 : 12j], [192 + j]
     - p(n − 49 − j) and its valid flag, j = 0 to 15

All other bits are zero. Macro 0 word 0 is the slot's state word, and a SLOT_CFG access reads
and writes its delay, enable and restart pending. A frame of an enabled slot reads all four
words early, writes the three older words back shifted by one phase, and later reads macro 0
word 0 again and writes it with p(n), its valid flag, e(n), and the delay, enable and restart
pending as they are at that time. A frame that carries out a restart uses the initial taps,
input history and stored error in place of what it reads early, clears every valid flag, and
clears the restart pending in its late write. It makes the same accesses as any other frame.

Access schedule
---------------

Each macro is accessed at fixed times of a frame, so that no two accesses meet on one macro in
one cycle. The table gives these times as t (see Frames) at FF_LANES = 1. An access at
t ≥ 16 falls into a later frame period, at frame phase t mod 16. Read data are loaded into
the macro's word register in the cycle after the read.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Word 0 (address 2s)
     - Word 1 (address 2s + 1)
   * - coefficient C0
     - read 8, write 18
     - read 11, write 21
   * - coefficient C1
     - read 14, write 24
     - read 17, write 27
   * - coefficient C2
     - read 20, write 30
     - read 23, write 31
   * - history X0
     - read 7, write 10
     - read 8, write 11
   * - phase P0
     - read 1, late read 54, late write 56
     - read 2, shifted write 4
   * - phase P1
     - read 1, shifted write 4
     - read 2, shifted write 5

The late write of the state word carries p(n), its valid flag and e(n) from the restorer, and
the delay, enable and restart pending as the late read found them (a frame that carries out a
restart clears the restart pending). A disabled slot's frame makes only the reads at t = 1 and
2 of the two phase macros. At every size each history macro follows the schedule of X0, and
a coefficient word is read at t = 8 + c and written at t = 16 + c', where c and c' are the
stream cycles of its first and last tap, because stream cycle c reaches the lanes at t = 11 + c
and its updated taps return at t = 15 + c.

A per-slot APB access reads the state word of P0 at the first frame phase 10 after the cycle
in which the core performs it and, for a write, writes it at the frame phase 12 that follows.
The frame controller acknowledges the access to the register file at frame phase 13, so the
core answers 4 to 19 cycles later than for a register access. The frame accesses of P0 fall
on frame phases 1, 2, 4, 6 and 8, so the per-slot access never meets them and never splits
the late read-modify-write.

Initial contents
----------------

The initialization sweep writes only the state words (phase macro 0, word 0 of every slot),
each with delay 1, enable 1 and the initial flag, and no other word, so the other words keep
whatever they held. The slot's first enabled frame finds the initial flag and starts from the
initial values below in place of what it reads, as a restart does: it clears every valid
flag, its write-backs store the values it then computes, and its late write clears the flag,
so nothing that a word held before is used. The flag is not a restart request. A restart
written during that frame is carried out by the next frame of the slot, unless the frame also
found a restart pending and the request is written into the state word before the frame's
late read. The frame then carries out that restart, and the request is merged into it (see
Meeting requests). Frames of a disabled slot read only and leave the flag.
The initial values are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Memory
     - Initial value
   * - coefficients, FF_LANES = 1
     - w[8] = 0x40000 in I, in word 2 bits [179:160], everything else 0
   * - coefficients, FF_LANES = 2
     - w[16] = 0x40000 in I, in word 0 bits [59:40], everything else 0
   * - coefficients, FF_LANES = 3
     - w[24] = 0x40000 in I, in word 5 bits [59:40], everything else 0
   * - input history
     - 0
   * - phase macro 0, word 0, as the sweep writes it
     - bits 192, 200 and 242 set (delay 1, enable 1, initial flag), everything else 0
   * - all other phase words
     - not written by the sweep; every phase is taken as invalid by the restart

Resets
======

The two resets are independent. Neither port accepts a transfer while the logic behind it is
in reset.

Core reset
----------

Let edge a be the first rising edge of ``clk`` at which ``rst_n`` is sampled low, and edge b
the first at which it is sampled high again. ``rst_n`` passes two registers, so the core's
registers take their reset values at edge a + 2 and hold them up to and including edge b + 1.
One sampled low edge is enough, and ``clk`` must run.

During the core reset:

* the configuration registers, IRQ_STATUS, the drop counters, ECHO_LAG and ECHO_PEAK take the
  values of the register map, so CTRL.enable is 0 and nothing is captured,
* the input and result FIFOs are emptied, and the samples and results in them and in the
  pipeline are lost without being counted, except a result loaded into E at edge a + 2 (see
  the last item),
* an echo search stops without a result and without an interrupt,
* the core's side of the APB handshake is cleared, and ``irq`` falls within three ``pclk``
  cycles,
* the W, M and E registers keep running, so ``east_smp`` and ``east_res`` still follow the
  west inputs three cycles later, and no local result is inserted after edge a + 2. A result
  at the head of the result FIFO in cycle a + 1 is still loaded into E at edge a + 2.

From edge b + 2 the initialization sweep steps through the 256 addresses, one per cycle, and
writes the state word of each slot, which returns SLOT_CFG to delay 1 and enable 1 and all
slots to their initial state (see Initial contents). The last address is
reached at edge b + 257, and the core is ready from that edge on, with the frame phase
starting at 0. A sample on ``west_smp`` in the first cycle after the reset ends, or at
any time before the core is ready, is not captured. The datapath has no reset and runs during
the sweep, but no result is pushed into the result FIFO and no envelope reaches the echo
search before the core is ready.

For 64 cycles after the reset ends the register file ignores requests, which wait, and it
keeps its last answer (read data and error flag) unchanged. An acknowledge that the reset cut
off may still be passing the ``pclk`` synchronizer, and the APB side then reads a consistent
answer with it. This limits the ``pclk`` period to between about 3 and 30 ``clk`` periods
(the specified 100 MHz against 800 MHz gives 8). An APB access made in the first ``pclk``
cycle after the reset ends waits for the settling time and is then answered with PSLVERR, as
is any access that the core performs before it is ready.

When an access is taken follows from the ports, in these steps:

* ``eq_apb`` raises its request at the first rising ``pclk`` edge of the access phase (``psel``
  and ``penable`` high) at which the acknowledge of the previous transfer has fallen on the
  ``pclk`` side. At clock ratios of 4:1 and more that acknowledge has fallen by the third rising
  ``pclk`` edge after the one at which the previous transfer completed (``pready`` high), so an
  access phase whose first rising edge is that edge or a later one raises the request there.
* Let c be the first rising ``clk`` edge after the ``pclk`` edge that raises the request (a
  ``clk`` edge at the same instant does not count). The request passes the
  core's two-flop synchronizer, and the register file takes it one cycle later: at edge c + 2,
  or at c + 3 where the first stage's sample at c is undecided. It takes no request before edge
  b + 66, the first edge after the 64-cycle settling time.
* The core performs the access in the cycle after the edge that takes it, with the ready state
  of that edge. An access taken at an edge before b + 257 is refused with PSLVERR and has no
  effect; one taken at b + 257 or later is performed as the tables say.

So an access whose latest edge, the later of c + 3 and b + 66, comes before b + 257 is refused;
one whose earliest edge, the later of c + 2 and b + 66, is at or after b + 257 is performed
normally; and one with c = b + 254 may go either way, with an effect that matches its answer.
Note that this edge admits a core that turns ready one cycle early, at b + 256. Such a core
performs an access with c = b + 254 taken at c + 2, which the bound allows, and breaks the
bound only on an access with c = b + 253 taken at c + 3, where the synchronizer's first sample
decides, so a test at the ports cannot be sure to catch it. A core that turns ready two cycles
early breaks the bound on every access with c = b + 253, and one that turns ready a cycle late
on an access with c = b + 255 taken at c + 2.
``pready`` rises one to four ``pclk`` cycles after the core answered the access, behind the
acknowledge's ``pclk`` synchronizer, and does not tell which side of the ready edge the access
was taken.

An APB access in progress when the core enters reset ends exactly once. If the core had
answered it and ``eq_apb`` sees that answer, it completes with it. Otherwise the core answers
again after the reset, with PSLVERR. In both cases the reset and the sweep undo any effect
of the access.

APB reset
---------

While ``presetn`` is low, ``eq_apb`` is cleared. ``pready``, ``pslverr``, ``irq`` and
``prdata`` are 0, and no transfer is completed. The core keeps its configuration, its traffic,
its echo search and its counters.

A transfer cut by ``presetn`` is performed by the core if ``eq_apb`` had raised its request
before the reset and the request reached the core, and is not performed otherwise. It gets no
response either way. If the request falls before the core has answered it, the core completes
the access but raises no acknowledge for it (the access is abandoned), so that its answer
cannot be taken for that of the next transfer. After ``presetn`` rises, ``irq`` follows the
core's interrupt level again within three ``pclk`` cycles. A transfer in the first ``pclk``
cycle after the reset ends is accepted and completes normally. The reset clears ``eq_apb``'s
acknowledge synchronizer, so a new request does not wait for the acknowledge of a cut
transfer: the core drops that acknowledge within about three ``clk`` cycles of seeing the
request fall, long before the next request can reach it. The new transfer may still see extra
wait states where the core is finishing a cut SLOT_CFG access, which waits for its slot's
cycles of the frame schedule (see Access schedule) before the core takes the next request.

Power-up
--------

Both resets must be asserted with both clocks running. ``pready`` and ``pslverr`` are known
once ``presetn`` has been sampled low at one ``pclk`` edge, and ``irq`` once both resets have
been applied. The valid bits of the east buses are known three cycles after those of the west
buses.

Meeting requests
================

The table gives the outcome where two requests meet on one address or resource, unless a
section above already gives it. APB accesses are performed by the core one at a time, so two
APB accesses cannot meet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - SLOT_CFG write against frames of the same slot
     - The write is a read-modify-write of the state word that no frame access can split,
       and the transfer completes after the write has landed. A frame that starts after the
       transfer completes uses the new delay and enable. A frame already in flight may use
       either value, and its late write of the state word keeps the new delay and enable.
   * - Restorer's late write of the state word against a SLOT_CFG write
     - The two read-modify-writes fall on different frame phases (see Access schedule), so
       neither reads the word while the other's write is pending. The new phase and error and
       the new delay and enable are all kept.
   * - SLOT_CFG read against a frame of the same slot
     - The read returns the delay and enable before or after a concurrent SLOT_CFG write,
       never a mixture. Frames do not change delay or enable.
   * - SLOT_CFG write of enable 0 while the slot is in flight
     - A frame in flight may still complete and produce its result. Frames that start after
       the transfer completes produce nothing.
   * - SLOT_CFG write with restart against frames of the same slot
     - The first enabled frame that starts after the transfer completes carries out the
       restart, unless an earlier one has. A frame in flight may carry it out if it started
       after the core performed the write. The request is written into the state word at
       frame phase 12 (see Access schedule). If that write falls after the state read (t = 1)
       and before the late read (t = 54) of an enabled frame that found a restart pending, which
       holds for a request that the core performs from t = −6 to t = 41, the request is merged
       into that frame's restart, and no later frame restarts for it. A request that the core
       performs from t = 42 on is written after the late write (t = 56) and is carried out by
       the next enabled frame.
   * - CTRL write during traffic
     - Capture uses CTRL.enable and CTRL.antenna from the cycle after the write is performed.
       Samples already captured are processed.
   * - Write to a drop counter in the cycle of a drop or in the cycle after it
     - The counter is cleared and the drop is counted after the clear.
   * - IRQ_STATUS write of 1 in the cycle in which a search completes
     - The completion wins and IRQ_STATUS.echo stays 1.
   * - APB access against the core reset or the sweep
     - See the section on resets.

