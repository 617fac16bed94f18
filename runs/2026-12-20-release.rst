Release 1.0
===========

Release 1.0 was built from commit fa53a51 in a fresh clone, placed beside the project's own
checkout so that the sign-off could compare the locked limits, with an empty build folder and
8 threads. The same clone then ran the sign-off a second time with the release bars and built
the hand-off folder. Every figure of the README and of the integration notes comes from this
build.

Commands
--------

::

    make signoff SIGNOFF_OPTIONS=--record THREADS=8
    make signoff SIGNOFF_OPTIONS=--release THREADS=8
    make handoff THREADS=8

A first attempt asked for ``--release --record`` in one run, and the command refused the pair
before judging anything (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``). It had been started in a clone away from the project, where
the lock check has nothing to compare, so it was stopped and started again beside it.

The layout of the release build is the one of commit 9fdc425 in the working build: the routed
DEF and the synthesized netlist have the same SHA-256 sums.

Stage times
-----------

.. list-table:: Wall time of the first ``make signoff``, from the empty build folder
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 27 s
   * - floorplan, power grid, global placement, scan stitching, detailed placement
     - 13 s
   * - clock tree, hold and setup repair
     - 110 s
   * - global and detailed routing
     - 22 s
   * - fill, extraction, final timing
     - 12 s
   * - GDS merge
     - 67 s
   * - sign-off command (``-j 8``)
     - 27.5 min
   * - own checks
     - 3.5 min
   * - whole target
     - 35.4 min

The run with the release bars took 29.8 minutes, sign-off command and own checks, with the layout unchanged, and ``make handoff`` 17 s, since the views were already built by the own checks.

Verdicts
--------

The run that renewed the record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1652 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_result=15.966 bench_passthrough_cycles=3 synth_cells=46465
      die_area_um2=47752 core_area_um2=47411 cell_area_um2=8301.7 wire_length_um=4.7068e+05
      power_mw=42.201 period_ns=1.25 setup_slack_ns=0.061167 hold_slack_ns=0.007254 ...
    SIGNOFF PASS vechta_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vechta_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict ``PASS`` with ``release`` set. ``make handoff`` then wrote the
GDS, the LEF abstract, the six Liberty views, the netlist, the SPEF, the SDC of both modes, the
pin table, the view comparison, the abstract check and ``SHA256SUMS``, whose sums
``sha256sum -c`` confirmed.

The project's own checks passed after each run: the floorplan check at placement and on the
routed layout (53.12%, aspect 1.292, 47,752 um², 68 pin pairs, 16 chains of 685 to 686
flops), four-state, scan shift through all 16 chains, seam timing with the figures inside
each copy, the block report, the comparison of the six Liberty views with the routed netlist
and the abstract check.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup at SS, hold at FF
     - +61.2 ps, +7.3 ps
     - sign-off ``slack``
   * - placed cells, cell area, utilization
     - 51,216, 8,301.7 um², 53.12%
     - sign-off ``placement``
   * - die, core
     - 248.4 × 192.24 um (47,752 um²), 47,411 um²
     - sign-off ``placement``, ``goals``
   * - power on the workload (TT), static IR drop
     - 42.2 mW, 0.72% on VDD and 0.59% on VSS
     - sign-off ``power``, ``ir``
   * - coverage, mutants
     - lines 100%, branches 99.4%, 26 of 30 and 18 of 20 caught
     - sign-off ``coverage``, ``mutants``
   * - ``clk`` insertion and skew
     - 219.1 to 233.7 ps and 14.6 ps (SS), 140.3 to 149.4 ps and 9.0 ps (FF)
     - ``make block-report``
   * - seam timing, two abutted copies
     - setup +907.9 ps (SS), hold +45.2 ps (FF); inside either copy +53.7 ps (SS setup) and
       +7.0 ps (FF hold), against +53.7 ps and +7.8 ps for the block alone
     - ``make seam-timing``
   * - Liberty views against the routed netlist
     - 0.74 ps at worst over the functional and shift views at SS, TT and FF
     - ``make views-compare``

Not checked
-----------

* The DRC deck ran on 100 of the die's 500 windows, as the command draws them, and 71,711
  markers in 13 rules that stock blocks also break were not judged. LVS traced the GDS's
  metal and vias to the cells' pins and extracted no device, because the kit has no LVS deck.
* Paths through the SRAMs and their power rest on the macro's typical-only view and are
  estimates.
* The mutant survivors 12, 15 and 21 rest on reasoning. Survivor 4 rests on
  ``make mutant-proof``, which was run once in full (27 minutes) before this build and not in
  it.
* Power comes from a run without cell delays, so glitch power is left out.
