Release 1.1
===========

Release 1.1 adds spare cells and a post-route ECO stage to release 1.0; the RTL, the
testbench and the model are unchanged. It was built from commit 7e42549 in a fresh clone,
placed beside the project's own checkout so that the sign-off could compare the locked limits,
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

A first attempt, from commit 620f613, built the same layout (the final DEF has the same
SHA-256 sum) and its run with ``--record`` ended in ``SIGNOFF PASS`` (28 passed). Of the own
checks, scan shift failed: its coverage count asked for the 31 spare flops on a chain,
which stay off the chains by design. Commit 7e42549 counts them apart and fails if one is on
a chain; the attempt was stopped and the release started again from that commit.

The layout of the release build is the one of the working build of commit af79952: the routed
DEF and the synthesized netlist have the same SHA-256 sums.

Stage times
-----------

.. list-table:: Wall time from the empty build folder
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 38 s
   * - floorplan, power grid, global placement, scan stitching, spare cells, detailed
       placement
     - 20 s
   * - clock tree, hold and setup repair
     - 123 s
   * - global and detailed routing
     - 26 s
   * - post-route ECO
     - 22 s
   * - fill, extraction, final timing, GDS merge
     - 87 s
   * - sign-off command (``-j 8``), run with ``--record``
     - 27.4 min
   * - own checks after it
     - 3.6 min
   * - ``make signoff SIGNOFF_OPTIONS=--record``, whole target
     - 31.1 min
   * - ``make signoff SIGNOFF_OPTIONS=--release``, whole target
     - 30.7 min (sign-off command 27.8 min, own checks after it)
   * - ``make handoff``
     - 12 s, since the views were already built by the own checks

CI (``.ci/run``) ran on a clean clone of commit 620f613 with an empty HOME at 4 threads,
beside the first attempt's flow, in 12.2 minutes: 5 passed, 0 failed. It ran again on a clean
clone of commit ae4cbe9, after this record, alone at 8 threads in 8.8 minutes: 5 passed,
0 failed.

Verdicts
--------

The run that renewed the record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vechta_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  mutants      2 of 2 items passed, 1668 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vechta_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict ``PASS`` with ``release`` set. ``make handoff`` then wrote the
GDS, the LEF abstract, the six Liberty views, the netlist, the SPEF, the SDC of both modes, the
pin table, the list of spare cells, the view comparison, the abstract check and
``SHA256SUMS``, whose sums ``sha256sum -c`` confirmed. The spare cells are in the GDS and the
netlist of the folder; the sign-off's structure, equivalence and LVS checks passed with them.

The project's own checks passed after each run: the floorplan check at placement (52.70%) and
on the routed layout (53.34%, aspect 1.292, 47,752 um², 68 pin pairs, 16 chains of 685 to 686
flops, 31 spare flops off the chains), the spare check (527 spares with their cell, place and
wiring, in the netlist), four-state, scan shift through all 16 chains, seam timing with the
figures inside each copy, the block report, the comparison of the six Liberty views with the
routed netlist and the abstract check.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1
     - Release 1.0
     - Source
   * - setup at SS, hold at FF
     - +57.8 ps, +11.4 ps
     - +61.2 ps, +7.3 ps
     - sign-off ``slack``
   * - placed cells, cell area, utilization
     - 52,196, 8,405.4 um², 53.34%
     - 51,216, 8,301.7 um², 53.12%
     - sign-off ``placement``
   * - spare cells, ECO changes
     - 527 in 31 groups; 122 hold buffers, 23 resized, 83 threshold swaps
     - none
     - ``make check-spares``, run record "Post-route ECO"
   * - die, core
     - 248.4 × 192.24 um (47,752 um²), 47,411 um²
     - the same
     - sign-off ``placement``, ``goals``
   * - power on the workload (TT), static IR drop
     - 42.5 mW, 0.94% on VDD and 0.98% on VSS
     - 42.2 mW, 0.72% and 0.59%
     - sign-off ``power``, ``ir``
   * - coverage, mutants
     - lines 100%, branches 99.4%, 26 of 30 and 18 of 20 caught
     - the same
     - sign-off ``coverage``, ``mutants``
   * - ``clk`` insertion and skew
     - 214.6 to 234.6 ps and 20.1 ps (SS), 137.5 to 150.5 ps and 13.0 ps (FF)
     - 219.1 to 233.7 ps and 14.6 ps (SS), 140.3 to 149.4 ps and 9.0 ps (FF)
     - ``make block-report``
   * - SLVT share
     - 11.1% of cells
     - 9.6%
     - ``make block-report``
   * - seam timing, two abutted copies
     - setup +916.3 ps (SS), hold +43.3 ps (FF); inside either copy +51.1 ps (SS setup)
       and +11.4 ps (FF hold), against +51.1 ps and +12.0 ps for the block alone
     - +907.9 ps, +45.2 ps; inside +53.7 ps and +7.0 ps, alone +53.7 ps and +7.8 ps
     - ``make seam-timing``
   * - Liberty views against the routed netlist
     - 0.77 ps at worst over the functional and shift views at SS, TT and FF
     - 0.74 ps
     - ``make views-compare``

Both drops lie at the same clock buffer, ``clkbuf_0__11089_`` at (129.4, 79.1) um, at the
west edge of the central south macro's keep-out, where the tree's buffers to the SRAM clock
pins stand together. Why the drop rose from release 1.0 was not traced further; it stays under
half the limit of 2%.

The skew at SS rose from 14.6 to 20.1 ps. The flow's clock report gave 15.6 ps after the
clock tree stage of this build (13.8 ps in release 1.0), 28.2 ps on the global routes of the
routing stage (12.9 ps) and 20.1 ps on the final layout; the 31 spare flops are sinks of the
tree, and the ECO resized 9 flops. Which of these moved the skew was not traced; it stays at
a quarter of the limit of 80 ps. Setup at SS fell from +61.2 to +57.8 ps and stays over the
ECO's margin of 50 ps.

Not checked
-----------

* The DRC deck ran on 100 of the die's 500 windows, as the command draws them, and 71,346
  markers in 13 rules that stock blocks also break were not judged. LVS traced the GDS's
  metal and vias to the cells' pins and extracted no device, because the kit has no LVS deck.
* Paths through the SRAMs and their power rest on the macro's typical-only view and are
  estimates.
* The mutant survivors 12, 15 and 21 rest on reasoning. Survivor 4 rests on
  ``make mutant-proof``, which was run once in full in release 1.0 and not in this build; the
  RTL is unchanged since.
* Power comes from a run without cell delays, so glitch power is left out.
* No fix has used a spare cell. The ECO's router moved wire segments of three nets that no
  change names (run record "Post-route ECO").
