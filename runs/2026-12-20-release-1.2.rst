Release 1.2
===========

Release 1.2 gates each SRAM clock and every seldom-loaded register bank, and cuts the
initialization sweep to the state words, to recover power (run record "Power recovery";
specification, section "Clock gates"; design review P1 to P6). The function, the ports, the
outline, the pin places and the macro places are those of release 1.1, and the locked
testbench and the reference model are unchanged; the clock-gate checks are a bench file of
their own. It was built from commit e444cdb in a fresh clone,
placed beside the project's own checkout so that the sign-off could compare the locked files,
with an empty build folder and 8 threads. The same clone then ran the sign-off a second time
with the release bars and built the hand-off folder. Every figure of the README, of the
integration notes and of the specification's release figures comes from this build.

Commands
--------

::

    make THREADS=8 synth floorplan pdn place-global scan-stitch spares place cts route eco finish
    make THREADS=8 signoff SIGNOFF_OPTIONS=--record
    make THREADS=8 signoff SIGNOFF_OPTIONS=--release
    make THREADS=8 handoff

The stages were called one by one only to time them; ``make signoff`` alone builds the same.

Attempts before the release build
---------------------------------

Four earlier release builds were started and stopped, each from a fresh clone:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Outcome
   * - 8dcc9cd
     - SRAM and bank gates with the sweep of every SRAM. Stopped during the run with
       ``--record``, after 17 checks had passed, when the working build of commit 810de49
       gave 22.257 mW for ``macro_power_mw`` against its goal of 22.2 (run record "Power
       recovery"); the sweep was then cut to the state words. The run had already stopped in
       ``rtl`` on the array of older phase words (below), which its log shows as ``ERROR``
       and which was read only for ``FAIL`` lines at the time, so the fault was found two
       attempts later.
   * - 153a6f1
     - Cut sweep with the initial flag. Stopped after placement, when a reading of the
       coefficient store showed that its word banks took each tap inside one word, which
       ``FF_LANES = 3`` breaks (an elaboration assertion stopped it there). Since 1b66f29 a
       straddling tap loads its part in each word, and the RTL elaborates at ``FF_LANES`` 1
       to 3.
   * - 1b66f29
     - Stopped in synthesis: ``signoff/pending`` still held the row of the SRAM power goal,
       which the cut sweep meets, and a row under which nothing fails must go (d1ce38a).
   * - d1ce38a
     - ``--record`` ended in ``SIGNOFF FAIL``: 27 checks passed, among them ``goals`` with
       both power goals, and ``rtl`` could not run, because the array of older phase words,
       written under three gated clocks, read as a memory with three write clocks that the
       RTL reading cannot map (``$mem_v2``). Each word became a register of its own
       (e444cdb).

Stage times
-----------

.. list-table:: Wall time from the empty build folder
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 22 s
   * - floorplan, power grid, global placement, scan stitching, spare cells, detailed
       placement
     - 21 s
   * - clock tree, SRAM chains through their gates, hold and setup repair
     - 213 s
   * - global and detailed routing
     - 21 s
   * - post-route ECO
     - 15 s
   * - fill, extraction, final timing, GDS merge
     - 74 s
   * - ``make signoff SIGNOFF_OPTIONS=--record``, whole target (sign-off command and own
       checks)
     - 33.6 min
   * - ``make signoff SIGNOFF_OPTIONS=--release``, whole target
     - 30.4 min
   * - ``make handoff``
     - 14 s

The clock-tree stage took 90 s longer than in release 1.1: it tries each SRAM chain from up
to eight starts, six of them taps of the free-running tree, at three lengths, twice.

Verdicts
--------

The run that renewed the record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1289 s
    PASS  drc          3 of 3 items passed, 1650 s
    PASS  mutants      2 of 2 items passed, 1748 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vechta_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1565 s
    PASS  mutants      2 of 2 items passed, 1651 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vechta_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict ``PASS`` with ``release`` set. The goals check holds both power
goals: ``power_mw`` 29.891 (at most 32) and ``macro_power_mw`` 21.822 (at most 22.2).
``make handoff`` then wrote the GDS, the LEF abstract, the six Liberty views, the netlist, the
SPEF, the SDC of both modes, the pin table, the list of spare cells, the view comparison, the
abstract check and ``SHA256SUMS``, whose sums ``sha256sum -c`` confirmed in the hand-off folder
after the run.

The project's own checks passed after each run: the floorplan check at placement (52.75%) and
on the routed layout (53.31%, aspect 1.292, 47,752 um², 68 pin pairs, 16 chains of 685 to 686
flops, all 10,974 flops on them, 31 spare flops off the chains), the spare check, four-state
with the gates modelled open and shut, scan shift through all 16 chains, seam timing with the
figures inside each copy, the block report, the comparison of the six Liberty views with the
routed netlist and the abstract check. The clock-gate checks, the gates held open and the
restart check are RTL checks and ran in CI on the build commit (6 passed, 0 failed, 13.7
minutes at 4 threads beside the release build) and again on the record commit da34de1 (6
passed, 0 failed, 8.6 minutes at 8 threads), each on a clean clone with an empty HOME.

Figures
-------

.. list-table:: Main figures beside release 1.1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (7e42549)
     - Release 1.2 (e444cdb)
   * - setup at SS, hold at FF (sign-off)
     - +57.8 ps, +11.4 ps
     - +65.1 ps, +11.4 ps
   * - inside either abutted copy: setup at SS, hold at FF
     - +51.1 ps, +11.4 ps
     - +57.0 ps, +11.1 ps
   * - seam: setup at SS, hold at FF
     - +916.3 ps, +43.3 ps
     - +871.6 ps, +63.6 ps
   * - ``clk`` insertion and skew at SS
     - 214.6 to 234.6 ps, 20.1 ps
     - 221.6 to 252.7 ps, 31.1 ps
   * - ``clk`` insertion and skew at FF
     - 137.5 to 150.5 ps, 13.0 ps
     - 140.9 to 160.9 ps, 20.0 ps
   * - port registers, worst offset from the mean
     - 10.3 ps
     - 15.3 ps
   * - SRAM clock pins ahead of the flops' mean, SS and FF
     - 24.9 to 72.7 ps, 7.9 to 44.5 ps
     - 41.4 to 55.4 ps, 22.3 to 35.0 ps
   * - worst SRAM input hold at FF
     - +27.5 ps
     - +26.8 ps
   * - SLVT share
     - 11.1%
     - 7.7%
   * - cells, utilization of the routed core
     - 52,196, 53.34%
     - 52,562, 53.31%
   * - static IR drop, VDD and VSS
     - 0.94%, 0.98%
     - 0.38%, 0.33%
   * - power at TT on the workload
     - 42.53 mW
     - 29.89 mW
   * - SRAMs (fixed 18 mW and their own), clock network, flip-flops, logic
     - 30.86, 3.34, 7.00, 1.33 mW
     - 21.82, 2.33, 4.32, 1.42 mW
   * - Liberty views against the routed netlist, worst difference
     - 0.77 ps
     - 0.67 ps
   * - mutants caught, all modules and control logic
     - 26 of 30, 18 of 20
     - 27 of 30 (one set aside by rule), 18 of 20
   * - compare points of the RTL check left to random cycles
     - 553 of 34,614
     - 554 of 34,634
   * - post-route ECO
     - 122 hold buffers, 23 resized, 83 threshold swaps; 3 other nets moved
     - 93 hold buffers; no other net moved
   * - cycles per result, pass-through
     - 15.97, 3
     - 15.97, 3

The skew rose by 11 ps at SS because the bank gates put a gate and a tree of their own behind
the datapath gate, two gate delays deep, which the tree builder balances against the free
branches only coarsely; it stays well inside 80 ps, and the port registers inside 20 ps of the
mean. The ECO took the worst hold at FF from +9.4 to +12.0 ps in its own timing; setup at SS
was +55.7 ps before it, so it resized nothing.

What failed or went unchecked
-----------------------------

* The sign-off's DRC deck ran on 100 of the die's 500 windows, as in earlier releases, and
  72,635 markers lie in 14 rules that stock blocks break too and are not judged. ASAP7 has no
  LVS deck: the GDS's metal and vias were traced to the cells' pins.
* One SRAM input (``wd_in[59]`` of C1) has a hold buffer from the clock-tree stage's repair;
  on the routed layout it would hold with about +21 ps without it (a hold report at FF on the
  final database and SPEF of this build: +39.5 ps through the buffer, whose delay is
  18.7 ps). The other 1,595 hold
  without one (specification, section "Clock tree").
* The clock-gate checks ran in the project's own bench runs and in CI, not in the sign-off
  (specification, section "Verification"). The mutant check caught 27 of 30 and set one aside
  (the SRAM ``ce_in`` pin stuck at 1, which with the SRAM's own gate changes nothing while
  ``scan_en`` is low); survivors 12, 15 and 21 are those of earlier releases. After the
  release the gate checks gained the three gates of release 1.1, and they fail on survivor 12,
  the echo gate held open (``make gate-open-case``); the release build's logs predate that.
* The power figures come from a run without cell delays and read SRAM words that the cut
  sweep leaves unwritten in each slot's first frame (run record "Power recovery").
* ``make mutant-proof`` was not run: it belongs to survivor 4 of release 1.1, which this
  draw no longer has, and its patches do not apply to the coefficient store of release 1.2.
