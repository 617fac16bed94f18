Releases
========

Each release is one build of a fresh clone with an empty build folder, signed off by two whole
sign-off runs of each configuration (one that renews ``runs/signoff.csv``, one with the release
bars) and followed by ``make handoff``. Since release 1.3 there are two configurations, one for
each speed grade. The build commit is the commit that build was made from; the record commit
adds the release's run record and figures to the documents. This table names the releases: a
clone of the repository carries no tags, so none is relied on.

.. list-table::
   :header-rows: 1
   :widths: 8 11 11 11 59

   * - Release
     - Build commit
     - Record commit
     - Date
     - What changed and why
   * - 1.0
     - fa53a51
     - 1ce9228
     - 2026-12-20
     - First release: the block at the frozen outline of 248.4 by 192.24 um, signed off, with
       the hand-off views (Liberty of both modes at SS, TT and FF, LEF abstract, pin table,
       resolved SDC) and the integration notes. Setup +61.2 ps at SS, hold +7.3 ps at FF
       (run record "Release 1.0").
   * - 1.1
     - 7e42549
     - 1a913df
     - 2026-12-20
     - Spare cells and a post-route ECO stage, for the fixes that chip integration expects of
       a production block. 527 spare cells in 31 groups (about 1% of the placed cells) give
       a fix in metal only; the ECO repairs, on the routed and extracted layout, the endpoints
       under 50 ps of setup at SS or 10 ps of hold at FF, which release 1.0 left at +7.3 ps.
       Setup +57.8 ps at SS, hold +11.4 ps at FF in the block and inside either abutted copy
       (run records "Release 1.1" and "Post-route ECO"). RTL, testbench and model unchanged.
   * - 1.2
     - e444cdb
     - da34de1
     - 2026-12-20
     - Power recovery: a clock gate in front of each SRAM, opened only in the cycles of an
       access, and in front of every ``clk`` register bank of 16 flops or more that loads in
       at most a quarter of the cycles (20 banks, 3,053 flops), and an initialization sweep
       cut to the state words. 29.89 mW on the sign-off workload against 42.53 mW, the SRAMs
       21.82 mW against 30.86 mW; setup +65.1 ps at SS, hold +11.4 ps at FF (run records
       "Release 1.2" and "Power recovery"). Function, ports, outline, pins, macro places,
       the locked testbench and the model unchanged; the clock-gate checks are a new bench
       file.
   * - 1.3
     - ef795d1
     - 8e40bf3
     - 2026-12-20
     - A 900 MHz speed grade on the same layout: the layout is built and repaired with
       ``clk`` at 1.111 ns, and ``signoff/vechta_eq.toml`` (800 MHz) and
       ``signoff/vechta_eq_900.toml`` (900 MHz) both sign it off. One SDC serves both grades
       through ``CLK_PERIOD``. Closed by threshold voltage, sizing and placement with the RTL
       unchanged: setup +48.6 ps at SS at 900 MHz and +187.6 ps at 800 MHz, hold +10.8 ps at
       FF; 31.11 mW at 900 MHz and 29.82 mW at 800 MHz on the sign-off workload; SLVT 7.5%
       (run records "Release 1.3" and "900 MHz closure"). Function, ports, outline, pins,
       macro places, clock gates, the locked testbench and the model unchanged.
   * - 1.4
     - 64fcd01
     - 62b5607
     - 2026-12-21
     - The 900 MHz grade's function signed off at its own clock: its configuration names
       ``designs/vechta_eq_900.json``, ``design.json`` with ``clk`` at 1.111 ns, so its bench,
       coverage, mutant, gate-level and power runs are at 1.111 ns. The first part of the
       testbench's ``apb_errors``, which failed there, judges each early access by the ``clk``
       edges that can take it, as the interface specification now states (design review T1
       to T3). RTL changed in a comment only; netlist and layout equal release 1.3's byte for
       byte, and every sign-off figure equals release 1.3's (run record "Release 1.4").
   * - 1.5
     - 1fab511
     - 6ae2d14
     - 2026-12-21
     - Hand-off cleanup with the layout unchanged. The testbench's ``clk`` has each period exact
       at its 1 ps precision, so the 900 MHz grade's runs see 1.111 ns (release 1.4: 1.112 ns),
       and ``apb_errors`` places its timed accesses to the cycle, with the read at the ready
       edge at c = b + 255 and two accesses at the either-way edge, so that a core one cycle
       late fails. The own checks are scripts under ``tests/``, a check whose cases no longer
       applied is removed, and the known limitations are listed in the specification. Netlist
       and routed layout equal release 1.4's byte for byte, and every sign-off figure equals
       release 1.4's but the 900 MHz power figures, 31.131 mW for the block against 31.114 mW
       (run record "Release 1.5").
