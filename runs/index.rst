Runs
====

One row per run that decided something. Slack is setup at the slow corner (SS, 0.63 V,
100 C) unless the stage says otherwise; placement runs use ideal clocks and estimated wires.
Hold is not analyzed before the clock tree. Overflow is the global router's last count, which
detailed routing cleared in every routed run. Area is the core area and its utilization
(cells, taps and macros over the core).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - FF_LANES
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow (gcell edges)
     - DRC
     - Area
   * - Trial netlist, first placement (`FF_LANES chosen from the placed cell count`)
     - a752903
     - 2
     - detailed placement
     - -79.9
     - -2.45
     - not run
     - 8
     - not run
     - 58,525 um², 55.4%
   * - Size run (same record)
     - a752903
     - 1
     - detailed placement
     - -67.8
     - -2.87
     - not run
     - 2
     - not run
     - 46,922 um², 53.7%
   * - Size run (same record)
     - a752903
     - 3
     - detailed placement
     - -112.5
     - -3.93
     - not run
     - 1
     - not run
     - 73,390 um², 54.1%
   * - Synthesis margin (`Synthesis margin against placement`)
     - 5c359ef
     - 1
     - detailed placement
     - -29.4
     - -0.07
     - not run
     - 1
     - not run
     - 46,922 um², 53.7%
   * - Retimed CORDIC and echo stages (`First routed layout`)
     - 48205a0
     - 1
     - detailed placement
     - +14.2
     - 0
     - not run
     - 1 (placement's estimate)
     - not run
     - 46,922 um², 53.1%
   * - First routed layout (same record)
     - bdca557
     - 1
     - GDS
     - +47.6 (flow's timer)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 46,922 um², 53.0%
   * - First whole sign-off (`First whole sign-off`)
     - bdca557
     - 1
     - sign-off, all checks but record; then SIGNOFF PASS with --record
     - +54.0
     - 0
     - +5.5 (FF)
     - 0
     - 0 judged
     - 46,922 um², 53.3%
   * - Silent slot and cut write (`Silent slot and cut per-slot write`)
     - b21957b, then 8c5c67c
     - 1
     - testbench on the RTL only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Level gate, first whole run (`Sign-off after the level gate`)
     - bd2506e
     - 1
     - sign-off, all checks but electrical (31 SE pins over the slew limit)
     - +54.5
     - 0
     - +8.0 (FF)
     - 0
     - 0 judged
     - 46,922 um², 8,213 um² of cells
   * - Level gate, second whole run (same record)
     - cf956a1
     - 1
     - SIGNOFF PASS with --record, own checks passed
     - +50.9
     - 0
     - +8.5 (FF)
     - 0
     - 0 judged
     - 46,922 um², 53.5%
   * - Outline without north and south insets (`Outline at 248.4 by 192.24 um`)
     - aad0b6e
     - 1
     - flow to GDS; sign-off layout and timing checks passed as far as run; GDS 23 nm past the die
     - +64.4 (flow)
     - 0
     - +8.7 (FF, flow)
     - 1
     - 0 (router)
     - 47,337 um², 53.33%
   * - Hold margin 20 ps (same record)
     - aad0b6e + flow change
     - 1
     - flow to GDS, not kept
     - +90.6 (flow)
     - 0
     - +12.4 (FF, flow)
     - 3
     - 0 (router)
     - 47,337 um², 53.77%
   * - Hold margin 20 ps, hold cells freed (same record)
     - aad0b6e + flow change
     - 1
     - flow to GDS, not kept
     - +42.5 (flow)
     - 0
     - +14.5 (FF, flow)
     - 1
     - 0 (router)
     - 47,337 um², 53.60%
   * - Hold margin 15 ps on global routes (same record)
     - aad0b6e + flow change
     - 1
     - flow to GDS, not kept
     - +22.2 (flow)
     - 0
     - +9.9 (FF, flow)
     - not read
     - 0 (router)
     - 47,337 um², 53.23%
   * - Insets of one row and 0.54 um (same record)
     - 6dbfe0d
     - 1
     - sign-off layout and timing checks, electrical failed (penable without port buffer)
     - +26.6 (flow)
     - 0
     - +8.5 (FF, flow)
     - 2
     - 0 (router)
     - 47,411 um², 53.24%
   * - Port nets held (same record)
     - b4916b5
     - 1
     - sign-off layout and timing checks passed; DRC in a run of its own
     - +61.2
     - 0
     - +7.3 (FF)
     - 2
     - 0 (router)
     - 47,411 um², 53.12%
   * - Swept pclk phase (`Swept pclk phase and mutant survivor 4`)
     - 2d5975c
     - 1
     - testbench on the RTL and the sign-off's function checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Proof of mutant survivor 4 (same record)
     - fa53a51
     - 1
     - proof on the RTL (make mutant-proof)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Release build (`Release 1.0`)
     - fa53a51
     - 1
     - SIGNOFF PASS with --record and with --release, own checks passed, hand-off built
     - +61.2
     - 0
     - +7.3 (FF)
     - 2
     - 0 judged
     - 47,411 um², 53.12%
   * - Spare cells and post-route ECO, working build (`Post-route ECO`)
     - af79952
     - 1
     - flow to GDS; sign-off layout, logic and timing checks passed as far as run
     - +57.8
     - 0
     - +11.4 (FF)
     - 2
     - 0 judged
     - 47,411 um², 53.34%
   * - Release 1.1, first attempt (`Release 1.1`)
     - 620f613
     - 1
     - SIGNOFF PASS with --record; own scan-shift check failed on the spare flops' coverage
     - +57.8
     - 0
     - +11.4 (FF)
     - 2
     - 0 judged
     - 47,411 um², 53.34%
   * - Release build (`Release 1.1`)
     - 7e42549
     - 1
     - SIGNOFF PASS with --record and with --release, own checks passed, hand-off built
     - +57.8
     - 0
     - +11.4 (FF)
     - 2
     - 0 judged
     - 47,411 um², 53.34%
   * - Release 1.2, working build with the SRAM and bank gates, every SRAM swept (`Power
       recovery`)
     - 810de49
     - 1
     - sign-off power, IR, slack, clocks, electrical and goals; ``macro_power_mw`` 22.257
       over its goal of 22.2, power 30.13 mW
     - +59.1
     - 0
     - +10.6 (FF)
     - 2
     - not run
     - 47,411 um², 53.24%
   * - Release 1.2, fourth attempt (`Release 1.2`)
     - d1ce38a
     - 1
     - SIGNOFF FAIL with --record: the RTL check could not map the older phase words,
       written under three gated clocks, as registers; 27 other checks passed, both power
       goals among them
     - +65.1
     - 0
     - +11.4 (FF)
     - 2
     - 0 judged
     - 47,411 um², 53.31%
   * - Release build (`Release 1.2`)
     - e444cdb
     - 1
     - SIGNOFF PASS with --record and with --release, both power goals met, own checks
       passed, hand-off built
     - +65.1
     - 0
     - +11.4 (FF)
     - 2
     - 0 judged
     - 47,411 um², 53.31%
   * - 900 MHz trial A, mapped with 100 ps of margin at 1.111 ns (`900 MHz closure`)
     - ead6841
     - 1
     - clock tree; dropped at 53.60% of the core, over the band (layout's timer, 1.111 ns)
     - +36.4
     - 0
     - +10.0 (FF)
     - not routed
     - not checked
     - 47,411 um², 53.60%
   * - 900 MHz trial B, mapped at 1,115 ps (`900 MHz closure`)
     - 422edb8 on ead6841's constraints
     - 1
     - routed; 900 MHz sign-off slack and electrical passed, 800 MHz hold missed on a lockup
       hop (design review S4); sign-off slack at 1.111 ns
     - +54.5
     - 0
     - +11.0 (FF)
     - not recorded
     - not checked
     - 47,411 um², 53.43%
   * - First release 1.3 build (`Release 1.3`)
     - f875d40
     - 1
     - stopped in the post-route ECO: the route comparison failed (design review and run
       record "900 MHz closure")
     - +38.5 before the ECO
     - 0
     - +8.9 (FF) before the ECO
     - 1
     - not checked
     - 47,411 um²
   * - Release build (`Release 1.3`)
     - ef795d1
     - 1
     - SIGNOFF PASS for both grades with --record and with --release, every power goal met,
       own checks passed, hand-off built; slack at 1.111 ns, +187.6 ps at 1.25 ns
     - +48.6
     - 0
     - +10.8 (FF)
     - 1
     - 0 judged
     - 47,411 um², 53.38%
   * - First release 1.4 build (`Release 1.4`)
     - a9d1d90
     - 1
     - SIGNOFF PASS for both grades with --record, own checks passed; stopped before the
       runs with the release bars to add the read at the ready edge to ``apb_errors``
     - +48.6
     - 0
     - +10.8 (FF)
     - 1
     - 0 judged
     - 47,411 um², 53.38%
   * - Release build (`Release 1.4`)
     - 64fcd01
     - 1
     - SIGNOFF PASS for both grades with --record and with --release, each grade's function
       at its own period, every power goal met, own checks passed, hand-off built; slack at
       1.111 ns, +187.6 ps at 1.25 ns; netlist and routed layout equal to release 1.3's
     - +48.6
     - 0
     - +10.8 (FF)
     - 1
     - 0 judged
     - 47,411 um², 53.38%
   * - Release build (`Release 1.5`)
     - 1fab511
     - 1
     - SIGNOFF PASS for both grades with --record and with --release, every power goal met,
       own checks passed, hand-off built; the bench's clk exact at 1.111 ns; slack at
       1.111 ns, +187.6 ps at 1.25 ns; netlist and routed layout equal to release 1.4's
     - +48.6
     - 0
     - +10.8 (FF)
     - 1
     - 0 judged
     - 47,411 um², 53.38%
