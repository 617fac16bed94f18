Release 1.3
===========

Release 1.3 adds a 900 MHz speed grade to the one layout: the layout is built and repaired
with ``clk`` at 1.111 ns, and both grades are signed off on it, each by its own configuration
(specification, section "Speed grades"; design review S1 to S4; run record "900 MHz closure").
The function, the ports, the outline, the pin places, the macro places, the clock gates, the
locked testbench and the reference model are those of release 1.2. It was built from commit
ef795d1 in a fresh clone, placed beside the project's own checkout so that the sign-off could
compare the locked files, with an empty build folder and 8 threads. The same clone then ran
both sign-offs a second time with the release bars and built the hand-off folder. Every figure
of the README, of the integration notes and of the specification's release figures comes from
this build.

Commands
--------

::

    make THREADS=8 synth
    make THREADS=8 floorplan pdn place-global scan-stitch spares place
    make THREADS=8 cts
    make THREADS=8 route
    make THREADS=8 eco
    make THREADS=8 finish
    make THREADS=8 SIGNOFF_THREADS=7 signoff SIGNOFF_OPTIONS=--record
    make THREADS=8 SIGNOFF_THREADS=7 signoff SIGNOFF_OPTIONS=--release
    make THREADS=8 handoff

The stages were called one by one only to time them; ``make signoff`` alone builds the same.
``make signoff`` runs ``signoff/vechta_eq.toml`` and ``signoff/vechta_eq_900.toml`` side by
side at 7 threads each, then the own checks.

Attempts before the release build
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Outcome
   * - 6e1e7cd
     - Built in a fresh clone to the same layout as the working build that had passed both
       whole sign-offs (28 checks each, all but ``record``, which had no figures of the new
       grade yet). Stopped a minute into the run with ``--record``, when the spare list of
       that layout was read: 544 spare cells in 32 groups, where the spare check had passed
       because it checks each spare and not the count. At 1% of its own placed cells the
       layout built at 900 MHz took one group more than release 1.2, whose 527 cells the chip
       plans for. The count was fixed at 31 groups (f875d40).
   * - f875d40
     - Stopped in the post-route ECO. With 89 endpoints under its 50 ps setup margin, the
       ECO's setup repair sized cells and took some trials back, which left 340 nets that no
       change names routed again, and the route comparison failed on 510 nets whose pins were
       only listed in another order. The ECO now repairs setup by threshold swaps alone, and
       the comparison takes each net's pins as a set (ef795d1); on the same routed database
       that ECO moved no other net's wires.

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
     - 18 s
   * - clock tree, SRAM chains through their gates, hold and setup repair
     - 240 s
   * - global and detailed routing
     - 26 s
   * - post-route ECO
     - 24 s
   * - fill, extraction, final timing, GDS merge
     - 89 s
   * - ``make signoff SIGNOFF_OPTIONS=--record``, whole target (both sign-offs side by side,
       then the own checks)
     - 37.9 min
   * - ``make signoff SIGNOFF_OPTIONS=--release``, whole target
     - 39.0 min
   * - ``make handoff``
     - 14 s

CI (``.ci/run`` on a clean clone of ef795d1 with an empty HOME, 4 threads) ran beside the
build and the first sign-offs and took 17.8 minutes, so the clock-tree stage took 27 s longer
than in release 1.2.

Verdicts
--------

The runs that renewed the record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1349 s
    PASS  gatesim      24 of 24 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vechta_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 1397 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 1831 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vechta_eq_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The runs with the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1006 s
    PASS  gatesim      24 of 24 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 1827 s
    PASS  mutants      2 of 2 items passed, 1943 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vechta_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 935 s
    PASS  gatesim      24 of 24 items passed, 1386 s
    PASS  drc          3 of 3 items passed, 1811 s
    PASS  mutants      2 of 2 items passed, 1896 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vechta_eq_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give the verdict ``PASS`` with ``release`` set. The goals hold: ``power_mw``
29.817 (at most 32) and ``macro_power_mw`` 21.822 (at most 22.2) at 800 MHz, ``power_mw``
31.114 (at most 33.6) at 900 MHz, and at both grades 15.966 cycles per result, a pass-through
of 3 cycles and a die of 47,752 um². ``make handoff`` then wrote the GDS, the LEF abstract, the six Liberty views, the
netlist, the SPEF, the SDC of both modes at both grades (``vechta_eq_func.sdc``,
``vechta_eq_shift.sdc``, ``vechta_eq_900_func.sdc``, ``vechta_eq_900_shift.sdc``, with
``clk`` at 1250 and 1111 ps in the functional mode), the pin table, the list of spare cells,
the view comparison, the abstract check and ``SHA256SUMS``, whose sums ``sha256sum -c``
confirmed in the hand-off folder after the run.

The project's own checks passed after each pair of runs: the floorplan check at placement
(52.92%) and on the routed layout (53.38%, aspect 1.292, 47,752 um², 68 pin pairs, 16 chains of
685 to 686 flops, all 10,974 flops on them, 31 spare flops off the chains), the spare check
(527 spares), four-state with the gates modelled open and shut, scan shift through all 16
chains, the testbench's runs on the routed netlist at 1.111 ns (11 passed, ``apb_errors`` the
listed miss with its known message), seam timing with the figures inside each copy at
900 MHz and at 800 MHz, the block report, the comparison of the six Liberty views with the
routed netlist and the abstract check. The clock-gate checks, the gates held open and the
restart check are RTL checks and ran in CI on the build commit (6 passed, 0 failed, 17.8
minutes at 4 threads beside the release build).

Figures
-------

.. list-table:: Main figures beside release 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (e444cdb), 800 MHz
     - Release 1.3 (ef795d1), 800 MHz
     - Release 1.3, 900 MHz
   * - setup at SS, hold at FF (sign-off)
     - +65.1 ps, +11.4 ps
     - +187.6 ps, +10.8 ps
     - +48.6 ps, +10.8 ps
   * - inside either abutted copy: setup at SS, hold at FF
     - +57.0 ps, +11.1 ps
     - +184.1 ps, +11.3 ps
     - +45.1 ps, +11.3 ps
   * - seam setup at SS, hold at FF
     - +871.6 ps, +63.6 ps
     - +897.3 ps, +57.5 ps
     - +758.3 ps, +57.5 ps
   * - power on the workload at TT, SRAMs
     - 29.89 mW, 21.82 mW
     - 29.82 mW, 21.82 mW
     - 31.11 mW, 22.18 mW
   * - static IR drop, VDD and VSS
     - 0.38%, 0.33%
     - 0.36%, 0.29%
     - 0.40%, 0.32%
   * - ``clk`` insertion at SS, skew at SS and FF
     - 221.6 to 252.7 ps, 31.1 and 20.0 ps
     - 223.2 to 239.6 ps, 16.4 and 13.2 ps
     - the same layout
   * - port registers from the mean
     - 15.3 ps
     - 7.8 ps
     - the same layout
   * - SRAM pins ahead of the flops at SS, FF; input hold at FF
     - 41.4 to 55.4 ps, 22.3 to 35.0 ps; +26.8 ps
     - 37.1 to 58.8 ps, 18.8 to 40.5 ps; +24.4 ps
     - the same layout
   * - SLVT
     - 7.7% (4,048 of 52,562)
     - 7.5% (3,968 of 53,133)
     - the same layout
   * - routed utilization, die
     - 53.31%, 47,752 um²
     - 53.38%, 47,752 um²
     - the same layout
   * - Liberty views against the routed netlist
     - within 0.67 ps
     - within 1.01 ps
     - the views serve both grades
   * - spare cells; ECO hold buffers
     - 527; 93
     - 527; 137 and 122 threshold swaps
     - the same layout
   * - cycles per result, pass-through
     - 15.97, 3
     - 15.97, 3
     - 15.97, 3
   * - mutants caught, all and control
     - 27 of 30 (1 set aside), 18 of 20
     - 27 of 30 (1 set aside), 18 of 20
     - 27 of 30 (1 set aside), 18 of 20
   * - line and branch coverage
     - 100%, 96%
     - 100%, 96%
     - 100%, 96%

Every release 1.2 figure that the 800 MHz grade must keep holds on this layout except three
that moved within their limits: hold at FF fell from +11.4 to +10.8 ps in the block (limit
+10; inside a copy it rose from +11.1 to +11.3 ps), the worst SRAM input hold at FF from +26.8
to +24.4 ps, and the routed utilization rose from 53.31% to 53.38% (band 52.5 to 53.5%). Slew, capacitance and
fanout: 0 violations at both grades (sign-off ``electrical``), as in release 1.2.

What failed or went unchecked
-----------------------------

* The sign-off runs the testbench on the netlists at design.json's 1.25 ns for both grades, so
  no sign-off check runs them at 1.111 ns. ``make gatesim-900`` does, and there
  ``apb_errors`` fails as a listed miss: the locked testbench expects its first four APB
  accesses after the core reset inside the 256-cycle initialization sweep, which lasts 284 ns
  at 900 MHz against 320 ns at 800 MHz. The power workload of the 900 MHz grade runs at
  1.111 ns (``[power]`` of its configuration).
* The two sign-offs ran side by side at 7 threads each, in about 31 minutes; a reading during
  the working build's side-by-side runs, with own checks beside them, showed 31 GB of the
  machine's 47 GB in use. The own checks ran after them.
* The hops out of the two lockup latches have no hold check in the functional mode (design
  review S4); the shift mode times them.
* The stage times of the clock tree and of the record run include the CI run beside them.
* Everything else that went unchecked in release 1.2 still stands (README, "Known
  weaknesses").
