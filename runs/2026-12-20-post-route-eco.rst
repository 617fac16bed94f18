Post-route ECO
==============

The flow gained a stage between detailed routing and fill, ``make eco`` (``flow/eco.tcl``),
and spare cells placed before detailed placement (``flow/spares.tcl``); the specification's
sections "Spare cells" and "Post-route ECO" describe both. This record gives what the stage
found and did on the release build of commit 7e42549 (run record "Release 1.1"), and the
trials on the way to it.

Why
---

Release 1.0 ended at +7.3 ps of hold at FF in the block and +7.0 ps inside a copy of the
abutted pair, below the flow's hold-repair margin of 10 ps: that repair runs on global routes
before detailed routing, and the routed parasitics moved the result. Three attempts to raise
it before routing were recorded in "Outline at 248.4 by 192.24 um" (20 ps: utilization 53.77%;
20 ps with hold cells: 53.60%; 15 ps on global routes: +1.2 ps only). The ECO repairs on the
extracted routed layout instead, only where an endpoint lies under its margin.

Margins
-------

Setup at SS 50 ps. Hold at FF 10 ps, the flow's hold-repair margin, with a guard of 2 ps: the
stage takes and repairs endpoints under 12 ps in its own timing. On release 1.0 the sign-off
read FF hold 0.5 ps lower than the flow's extraction (+7.3 against +7.8 ps in
``reports/final_hold_fast.rpt``), and seam timing read a copy in the pair 0.8 ps lower than the
block alone (+7.0 against +7.8 ps). On the release 1.1 build the two differences were 0.6 ps
(sign-off +11.4 against +12.0 ps in the stage's own timing) and 0.6 ps (pair +11.4, alone
+12.0 ps).

Endpoints before and after
--------------------------

The stage's own timing, extracted, ``scan_en`` free (shift and capture paths both timed), on
the routed layout of the release build (``build/vechta_eq/logs/eco.log``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Before
     - After
     - Target
   * - hold at FF, endpoints under 10 ps
     - 10
     - 0
     - 0
   * - hold at FF, endpoints under 12 ps (margin and guard)
     - 122
     - 1 (11.96 ps, not among the 122)
     -
   * - worst hold at FF
     - +4.11 ps
     - +11.96 ps
     - +10 ps
   * - setup at SS, endpoints under 50 ps
     - 33
     - 0
     - 0
   * - worst setup at SS
     - +23.91 ps
     - +50.41 ps
     - +50 ps
   * - slew, capacitance and fanout violations
     - 0 / 0 / 0
     - 0 / 0 / 0
     - no new one

The ten hold endpoints under 10 ps were ``u_echo.g_mac[0].bank_q[281]`` (SI, +4.11 ps), seven
APB address and data registers (D, +8.06 to +9.65 ps) and two lane registers (SI, +9.64 and
+9.97 ps). Of the 122 under 12 ps, 100 were scan inputs and 22 data inputs; by unit, 28 in
the APB, 23 in the feedback lane, 22 in the phase store, 21 in the echo search, 17 in the
feedforward lane, 9 in the restorer, one each in the coefficient store and the cascade. The
33 setup endpoints lay in the CORDIC stages of the phase store and restorer and in the lanes'
coefficient and error updates, worst ``u_phase_store.u_phasor_filter.y_q[3][14]`` at +23.91
ps. Release 1.0's layout had no setup endpoint under 50 ps in the same timing (worst +53.5
ps); the spare cells, placed among the logic before detailed placement, moved the placement
enough to cost that path about 30 ps before the ECO.

At sign-off, on the final layout of the same build: setup +57.8 ps at SS and hold +11.4 ps at
FF. Seam timing: hold at FF +12.0 ps for the block alone and +11.4 ps inside either copy of
the pair, setup at SS +51.1 ps alone and in each copy.

Changes
-------

``reports/eco_changes.txt`` names each change with its instance, cells, nets and place; 344
in all:

* 122 hold buffers (``BUFx2_ASAP7_75t_R``, ``eco_hold*``), one before each of the 122 pins,
  all in the first round; no endpoint was left unmended for lack of setup slack;
* 116 flops whose D or SI pin moved to a new buffer (``reconnected``);
* 23 cells resized by the setup repair to another outline (11 ``XOR2x1`` to ``XOR2x2``, 9 scan
  flops to another size, 8 of them larger, ``XNOR2x1`` to ``XNOR2x2`` and ``INVx2`` to
  ``INVx3``);
* 83 cells swapped to a faster threshold with the same outline, whose wires stay (61 LVT to
  SLVT, 20 RVT to LVT, 2 RVT to SLVT).

Cell area rose by the buffers' 8.9 um2 and the resizes; utilization over the core is 53.34%
on the routed layout with the spares and the ECO cells (``make check-floorplan-routed``).

Wires
-----

328 nets lost their wires and were routed again (206 that stood before, 122 new), in 2 s of
detailed routing, while the 55,565 other routed signal nets were held. The comparison of the
DEF before and after (``scripts/compare_routes.py``) found every net that no change names with
its pins, 56,063 of them with their wires unchanged, and three whose wires the router moved
by a few segments to make way: ``_12416_`` (5 of 40 wire items replaced), ``net3286`` (5 of
236) and ``u_lane_fb._2424_`` (4 of 5). The moved segments lie at the new hold buffer
``eco_hold7180`` (within 0.08 and 0.11 um) and at the resized flop
``u_lane_fb.error_q_s1[3]`` (1.3 um); this was measured from the two DEF files and is not a
check of the stage. The router documents that it may move a sound wire to make way; holding
the other nets by ``dont_touch`` cut that from 11 nets to 3 on the working build, and did not
reach 0. A trial that held every net within 5 um of a change as fixed special wiring (34,567
nets) stopped in detailed routing with no access point for ``eco_hold7180/A`` (DRT-0073,
"fixed metal ... shut them in"): the wires of those two nets cover that pin's access. The
stage's requirement that every other wire stay as it was is therefore not fully met; the
three nets are listed in the stage's log each time it runs.

Trials
------

On the way to this stage, each on a routed database of the working build (the release 1.0
database for the first):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - the router's own hold repair with a 12 ps margin, on release 1.0's routed database
     - 122 endpoints under the margin, 1,351 buffers inserted and 187 cells resized: it also
       pads endpoints that meet the margin. Replaced by one buffer before each failing pin
       (on the same database, 15 buffers for the 15 endpoints under 10 ps).
   * - SDC read before the extracted parasitics
     - port budgets resolved on unextracted clock wires; the APB inputs read 1.5 ps better
       (+9.28 against +7.77 ps). The parasitics now come first, as in the finishing stage.
   * - incremental global route started before the setup repair
     - the wires of 150 nets on cells that only changed threshold were taken and rerouted.
       The incremental route now starts after the setup repair.
   * - no hold on the other nets during detailed routing
     - 11 nets that no change names had wires moved; with the hold, 3.
   * - every net within 5 um of a change held as fixed special wiring
     - detailed routing stopped: no access point for ``eco_hold7180/A`` (DRT-0073). Not kept.

Wall time
---------

The stage took 22 s in the release build (16 s inside the script: extraction and timing, 3 s
of repair, 2 s of detailed routing, extraction and timing again), against 26 s for routing.

Not checked
-----------

* No fix has used a spare cell yet; the spares' use by metal alone rests on their wiring
  (``make check-spares``: inputs on their tie cell, outputs open, flops on the clock tree).
* The guard of 2 ps rests on the differences measured on two builds.
* The stage times shift and capture together, with ``scan_en`` free; the sign-off times
  them as two modes.
