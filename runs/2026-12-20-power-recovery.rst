Power recovery
==============

Release 1.1 drew 42.5 mW on the sign-off workload at TT. 30.9 mW of it was the SRAMs: the
fixed 3 mW per SRAM of the requirements and 12.86 mW of their own Liberty power, nearly all of
it clock-pin energy (1.345 pJ on each edge, whatever ``ce_in`` is) on macro clocks that
toggled in every cycle behind the open datapath gate. Most of the 7.0 mW of flip-flop power
was clock-pin power on banks that load seldom. Release 1.2 gives each SRAM its own clock gate,
puts a gate in front of every ``clk`` bank of 16 flops or more that loads in at most a quarter
of the cycles, and cuts the initialization sweep to the state words (specification, section
"Clock gates"; design review P1 to P6). This record compares the power of the two release
builds and lists the ideas that were tried and dropped.

Figures
-------

Both columns come from the sign-off's power check of a release build, at TT on the workload
run (``test=workload``, 6,969 cycles, activity from the final netlist): release 1.1 is the
build of commit 7e42549 (run record "Release 1.1"), release 1.2 the build of commit
e444cdb (run record "Release 1.2"). ``scripts/power_split.py`` gives the tables from the
sign-off's instance table, and checks that its groups add up to the run's own figures.

.. list-table:: Power by group, mW
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.1
     - Release 1.2
     - Change
   * - SRAMs, the fixed 3 mW each
     - 18.000
     - 18.000
     - 0
   * - SRAMs, their own Liberty power
     - 12.864
     - 3.822
     - −9.042
   * - clock network (tree buffers, SRAM chains, clock gates)
     - 3.340
     - 2.331
     - −1.009
   * - flip-flops
     - 6.997
     - 4.317
     - −2.680
   * - combinational logic
     - 1.328
     - 1.420
     - +0.092
   * - total (``power_mw``)
     - 42.529
     - 29.891
     - −12.638

The goals are met: 29.891 mW against at most 32.0 mW, and 21.822 mW of SRAM power
(``macro_power_mw``, the fixed 18 mW and 3.822 mW of their own) against at most 22.2 mW.

.. list-table:: Power by unit, mW, all groups
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Release 1.1
     - Release 1.2
   * - ``u_coef_store`` (three SRAMs and the coefficient words)
     - 7.664
     - 2.208
   * - ``u_phase_store`` (two SRAMs, state, phase words, phasors)
     - 5.824
     - 2.094
   * - clock network outside the units
     - 3.336
     - 2.262
   * - ``u_hist_store`` (one SRAM, history words)
     - 2.539
     - 0.688
   * - repair and port buffers
     - 1.090
     - 1.197
   * - ``u_restorer``
     - 1.190
     - 1.140
   * - ``u_lane_ff[0]``
     - 0.973
     - 0.852
   * - ``u_lane_fb``
     - 0.870
     - 0.756
   * - ``u_cascade``
     - 0.385
     - 0.407
   * - ``u_frame_ctrl``
     - 0.136
     - 0.059
   * - ``u_res_fifo``
     - 0.133
     - 0.017
   * - ``u_regs``
     - 0.121
     - 0.043
   * - ``u_in_fifo``
     - 0.119
     - 0.017
   * - ``u_combine``
     - 0.080
     - 0.079
   * - spare cells
     - 0.032
     - 0.032
   * - ``u_echo``, ``u_apb``, the datapath, echo and register gates
     - 0.037
     - 0.039

Each unit's row holds all of its cells, the fixed SRAM power left out; the clock buffers and
gates of the units' own trees count in the clock network's row.

Duty of the gates
-----------------

The duty is the share of the workload's cycles in which a gate opens, counted by the bound
checks (``make gate-duty``, four-state simulation of the RTL). The specification's table of
gates gives the same figures for every gate.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gates
     - Open cycles of 6,969
     - Duty
   * - SRAMs C0 to C2, H0 and P1 (each)
     - 1,536
     - 22.0%
   * - SRAM P0
     - 2,048
     - 29.4%
   * - coefficient words 0 to 4 (each)
     - 1,536
     - 22.0%
   * - coefficient word 5
     - 768
     - 11.0%
   * - phase state word
     - 768
     - 11.0%
   * - history words, older phase words, phase error and result registers, FIFO entries
       (each)
     - 384
     - 5.5%
   * - frame records
     - 418
     - 6.0%
   * - held answer
     - 34
     - 0.5%
   * - drop counters
     - 23
     - 0.3%
   * - datapath gate (release 1.1's)
     - 6,486
     - 93.1%
   * - echo search gate, configuration register gate (release 1.1's)
     - 23, 26
     - 0.3%, 0.4%

Before the sweep was cut, the SRAM gates opened 1,792 times each (25.7%) and P0's 2,176 times
(31.2%): the sweep's 256 cycles wrote every SRAM in every cycle.

Saving by kind of gate
----------------------

The gates and the tree buffers behind each gate are read from the routed layout
(``scripts/gate_trees.tcl``), and the flip-flops of each gated bank from their instance names.

.. list-table:: Clock gates and the tree buffers behind them, mW
   :header-rows: 1
   :widths: 52 24 24

   * - Kind
     - Release 1.1
     - Release 1.2
   * - SRAM gates (6)
     - none
     - 0.020
   * - word-register gates (12)
     - none
     - 0.190
   * - per-frame stage gates (4)
     - none
     - 0.012
   * - FIFO entry gates (2)
     - none
     - 0.009
   * - register-file bank gates (2)
     - none
     - 0.001
   * - datapath, echo and register gates (3)
     - 2.746
     - 1.519

.. list-table:: Flip-flops of the gated banks, mW
   :header-rows: 1
   :widths: 40 12 24 24

   * - Bank
     - Flops
     - Release 1.1
     - Release 1.2
   * - coefficient words
     - 1,280
     - 1.156
     - 0.271
   * - history ``new_q``, ``old_q``
     - 384
     - 0.345
     - 0.022
   * - phase ``state_q``
     - 242, 243
     - 0.217
     - 0.027
   * - older phase words
     - 624
     - 0.566
     - 0.034
   * - phase error and held result
     - 85
     - 0.073
     - 0.006
   * - frame records
     - 96
     - 0.091
     - 0.008
   * - FIFO entries
     - 260
     - 0.236
     - 0.016
   * - held answer
     - 33
     - 0.032
     - 0.000
   * - drop counters
     - 48
     - 0.047
     - 0.000

By kind, the saving is the drop of what the gates stop, less the gates and the buffers behind
them:

* SRAM gates, with the cut sweep: 12.864 − 3.822 − 0.020 = 9.02 mW. The cut sweep's share
  is 0.435 mW: the working build of commit 810de49, which swept every SRAM, drew 4.257 mW of
  SRAM power against 3.822 mW here.
* word-register gates: 2.284 − 0.354 = 1.93 mW of flip-flop power, less 0.190 mW of gates and
  buffers.
* per-frame stage gates (phase error, held result, frame records): 0.164 − 0.014 = 0.15 mW,
  less 0.012 mW.
* FIFO entry gates: 0.236 − 0.016 = 0.22 mW, less 0.009 mW.
* register-file bank gates: 0.079 mW, less 0.001 mW.

The clock network as a whole fell by 1.009 mW: the tree behind the datapath, echo and
register gates by 1.227 mW (2.746 to 1.519 mW), because the bank gates now carry 2,616 of its
flops behind trees that toggle only when open, while the new gates and their trees add
0.232 mW and the rest of the free-running tree moved from 0.594 to 0.580 mW. The flip-flops
that no new gate covers drew 4.234 mW in release 1.1 and 3.933 mW in 1.2, and the logic
0.092 mW more; both differences belong to the builds and the SRAM data that the first frames
read, not to a gate (see Unchecked).

IR drop
-------

.. list-table:: Static IR drop, sign-off ``ir`` check, 3 mW for each SRAM
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Release 1.1
     - Release 1.2
   * - VDD
     - 0.94% (6.56 mV) at ``clkbuf_0__11089_`` (129.4, 78.8)
     - 0.38% (2.66 mV) at the clock gate of phase SRAM 0 (129.3, 84.2)
   * - VSS
     - 0.98% (6.89 mV) at ``clkbuf_0__11089_`` (129.4, 79.1)
     - 0.33% (2.32 mV) at ``clkbuf_leaf_0_clk`` (127.2, 98.6)

In release 1.1 the worst point was the root buffer of the datapath gate's tree, by the
south-central SRAM, which drove the stores' word registers in every cycle. Release 1.2 clocks
them behind the bank gates, and the drop fell to under half.

Ideas tried and dropped
-----------------------

* SRAM chains from the port. The first build hung each SRAM gate on a chain from the clock
  port or a root buffer on it, with up to five buffers, as release 1.1 hung the macro pins on
  the datapath gate. The pins came 62 to 115 ps ahead of the flops' mean at SS, 12 to 65 ps
  earlier than the aim (the stage's output of that first run; its log was overwritten by the
  next run), because the gate's own 45 ps is far less than the tree and the datapath gate that
  the flops sit behind. The chains now may also start at one of the six
  taps of the free-running tree nearest their target, which put the pins 43 to 68 ps ahead at
  SS on the same build (``build/vechta_eq/logs/cts.log`` of commit 810de49).
* The sweep of every SRAM. With the SRAM gates alone (working build of commit 810de49, sign-off
  power and goals checks) the workload drew 30.13 mW in all, within the 32.0 mW goal, but the
  SRAMs' own power was 4.257 mW against 4.2 (``macro_power_mw`` 22.257 against 22.2). The
  access count alone set a floor of 4.21 mW: 11,136 clock pulses of 2.69 pJ in the 8.7 us run
  (3.44 mW) and 0.773 mW of leakage, with 0.03 mW of data-pin energy on top. The 256-cycle
  sweep gave 1,536 of the pulses. The sweep now writes only the state words (design review P6):
  9,728 pulses, 3.82 mW.
* A restart bit as the sweep's mark. The first version of the cut sweep set the requested
  restart bit (241) in each state word. A reading of the change found that a restart written
  during a slot's first frame was then merged into it and lost, and a directed run showed the
  slot's second result move from (0, 0) to (−42, 240). The sweep now sets an initial flag of
  its own (bit 242); ``make restart-first-frame`` covers the case and fails on the first
  version (``make restart-first-frame-case``).
* Bound gate checks among the sign-off's bench files. Listed in ``design.json``, the file with
  the bound checks failed the sign-off's design check (``bench/inside``: 8 places where the
  bench reaches inside the design, one for each ``bind``). The checks run in the project's own
  bench runs instead (``make sim``), and the sign-off's mutant check, which flattens the RTL,
  would not see them anyway.
* Removing the hold selects of the gated banks (design review P3): about 400 to 445 um² of
  AO22 and AOI22, 0.84 to 0.94 points of utilization, which would take the routed layout under
  52.5%. Not built; the gates alone save the clock power.
* Bank gates in the ``pclk`` domain (design review P4): about 0.01 mW to gain, and ``prdata``
  clears on the APB reset alone. Not built.
* Gates of their own for the banks behind the echo and register-file gates: their 3,985 flops
  draw 0.017 mW together on the workload (echo search idle, configuration written only at
  start-up), about what a few gates and their enables would cost. Not built.
* Gates for the lanes' frame sums (72 flops a lane): they load in every stream cycle, 16 of 16
  while frames follow each other, so they do not qualify.
* Holding each SRAM's address and write data steady between accesses: at most the 0.03 mW of
  data-pin energy measured on the first build, for about 1,500 more cells, which would break
  the utilization band.

Unchecked
---------

* The activity comes from a run without cell delays, so glitch power is not counted (the
  sign-off's own note), and the SRAM power is only what its Liberty gives.
* The workload runs three frames per slot. Since the sweep was cut, each slot's first frame
  reads SRAM words that nothing wrote, which the sign-off's run fills at random: on the
  working build with the cut sweep the flip-flops drew 0.36 mW and the logic 0.09 mW more
  than on the build that swept every SRAM, against 0.435 mW less in the SRAMs. In steady
  operation the first frame after a reset is one of many, so that share falls away; no longer
  workload was run, because the testbench is locked.
* The savings are compared between two builds with different placement and trees, so a part
  of each difference is the build's and not the gate's.
