900 MHz closure
===============

Release 1.2 signed off at 800 MHz with +65.1 ps of setup at SS. Read at a period of 1.111 ns,
its sign-off table at SS has 243 setup endpoints under 139 ps, the difference of the two
periods, so they would fail at 900 MHz. This record follows the layout from that state to a
layout built at 900 MHz that both grades sign off (specification, section "Speed grades";
design review S1 to S4). The RTL did not change: no placed report showed a path that
threshold voltage and sizing could not close, so the latencies and the frame schedule stand.

Measure
-------

Each step is judged by the setup endpoints by unit at SS. ``make endpoint-table`` writes the
table for the placed, the clock-tree or the routed database at ``CLK_PERIOD``, with the
threshold mix by unit. The layout timer and the sign-off's timer disagree on one point: with
``scan_en`` held by case analysis, the layout timer slows some restorer arcs behind tie cells
by up to 45 ps, which the sign-off's timer does not do. On the release 1.2 layout one restorer
endpoint reads +16.3 ps held, +63.2 ps free and +70.8 ps at sign-off (at 1.25 ns). After the
clock tree the table therefore reads ``scan_en`` free, as the layout's stages do. At
placement it holds ``scan_en``, because the tree of ``scan_en`` is then sized for slew only and
its SE pins would fill the table. The sign-off columns below are counted from the sign-off's
own SS table of endpoint slacks.

.. list-table:: Setup endpoints at SS by unit
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Step (period, threshold, reader)
     - phase store
     - restorer
     - feedback lane
     - feedforward lane
     - echo search
     - worst
   * - release 1.2 (e444cdb), 1.25 ns, under 139 ps, sign-off
     - 62
     - 60
     - 55
     - 35
     - 31
     - +65.1 ps
   * - trial A placed, 1.111 ns, under 0 ps, layout (held)
     - 0
     - 0
     - 0
     - 0
     - 0
     - +28.6 ps
   * - trial A after the tree, 1.111 ns, under 50 ps, layout (free)
     - 4
     - 10
     - 17
     - 16
     - 3
     - +36.4 ps
   * - trial B placed, 1.111 ns, under 0 ps, layout (held)
     - 4
     - 11
     - 3
     - 6
     - 2
     - −61.1 ps
   * - trial B after the tree, 1.111 ns, under 50 ps, layout (free)
     - 29
     - 25
     - 17
     - 27
     - 13
     - +35.7 ps
   * - trial B routed after the ECO, 1.111 ns, under 50 ps, layout (free)
     - 1
     - 0
     - 0
     - 0
     - 1
     - +49.9 ps
   * - trial B routed, 1.111 ns, under 50 ps, sign-off
     - 0
     - 0
     - 0
     - 0
     - 0
     - +54.5 ps
   * - release 1.3 (ef795d1) placed, 1.111 ns, under 0 ps, layout (held)
     - 4
     - 11
     - 4
     - 6
     - 2
     - −64.1 ps
   * - release 1.3 after the tree, 1.111 ns, under 50 ps, layout (free)
     - 21
     - 19
     - 17
     - 25
     - 12
     - +34.1 ps
   * - release 1.3 routed after the ECO, 1.111 ns, under 50 ps, layout (free)
     - 1
     - 0
     - 0
     - 0
     - 1
     - +46.5 ps
   * - release 1.3 routed, 1.111 ns, under 50 ps, sign-off
     - 0
     - 0
     - 0
     - 0
     - 0
     - +48.6 ps

The worst group of the release build is now the cascade's west registers: 33 endpoints under
50 ps in the layout's table (worst +46.5 ps) and 23 at sign-off (worst +48.6 ps, ``west_res[1]``
to ``u_cascade.res_w_q[1]``), which the table leaves out as they belong to no unit named above.
They have 266 ps inside the block at 900 MHz, and they were at +187.6 ps at 800 MHz on the
same layout. Under 100 ps at sign-off the release build has 365 endpoints: 72 in the phase
store, 72 in the restorer, 62 in the feedback lane, 55 in the feedforward lane, 33 in the echo
search, 68 in the cascade and 3 in the combine.

Trial A and trial B were built on the constraints of commit ead6841 at 1.111 ns. Trial A
mapped the netlist as release 1.2 did, with 100 ps of margin on top of the SDC's uncertainty,
so against a required time of 976 ps. Trial B mapped it against 1,115 ps, the required time
that release 1.2's mapping had at 1.25 ns (commit 422edb8). Trial B's netlist is byte for byte
the one that synthesis writes from commit 422edb8 on.

Trial A placed with room, but its netlist was 192 um² larger at placement (25,201 against
25,094 um² of cells and macros in the core) and the clock-tree stage ended at 25,413 um²,
53.60% of the core, already over the 53.5% top of the band before routing and the ECO. It was
dropped. Trial B's placed deficit of 61 ps was within what the clock-tree stage's repair takes
back by threshold swaps: that stage swapped 13,758 cells to another threshold voltage (8,526 in
release 1.2), sized 2,940 up and 1,736 down, and ended at 25,267 um² with +35.7 ps.

Changes beside the layout
-------------------------

* The SDC takes the ``clk`` period from ``CLK_PERIOD``, and the flow builds at 1111 ps.
* S2: with ``scan_en`` free, the layout's functional view would time its clk-referenced
  delay to the 66 ``pclk`` scan flops in a 1 ps window. The functional mode times those pins
  against ``pclk`` when ``SCAN_EN_FREE`` is set, from the first build at 1.111 ns on, so the
  worst groups of the tables above are real paths. A first version declared the two false paths through
  ``scan_en`` at sign-off too, and the sign-off's ``exceptions`` check failed on them (2 of 13
  exceptions match no path in any mode), so they now stand only in the layout's view.
* S4: the 800 MHz sign-off of trial B failed ``slack`` on hold at all three corners, on one
  endpoint: ``scan_lockup_4_1/Q`` to ``u_echo.g_mac[0].bank_q[528]$_DFFE_PP_/SI``, −133.4 ps at
  SS, −107.5 ps at FF. The latch launches on the ``pclk`` fall at 5 ns, which meets a ``clk``
  rise at 1.25 ns and none at 1.111 ns, so the layout built at 1.111 ns had not padded the hop.
  The functional mode now gives the hops out of the lockup latches the crossings' bound and no
  hold check; the 800 MHz ``slack`` check then passed (36 of 36) on the same layout, and
  ``make seam-timing-800``, which had failed on the same hop inside each copy (−101.3 ps at
  FF), reads the same exception.
* Synthesis maps against 1,115 ps at either grade (commit 422edb8).

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Idea
     - Figure that dropped it
   * - mapping at 1.111 ns with the 100 ps margin (trial A)
     - 53.60% of the core after the clock tree, over the band's top of 53.5%
   * - the bench at 1.111 ns in design.json, so that the sign-off's gate-level runs take the
       grade's period
     - the locked bench's ``apb_errors`` fails at 1.111 ns: it expects its first four APB
       accesses inside the 256-cycle initialization sweep, which lasts 284 ns at 900 MHz
       against 320 ns at 800 MHz (write to 0x414 answered OKAY at cycle 337); it would also
       have set the 800 MHz grade's runs to 1.111 ns. ``make gatesim-900`` runs the netlist at
       1.111 ns instead, with ``apb_errors`` as a listed miss
   * - the false paths through ``scan_en`` in every reading of the SDC
     - the sign-off's ``exceptions`` check: 2 of 13 exceptions matched no path
   * - setup repair in the post-route ECO by sizing as well as threshold swaps (first release
       1.3 build, commit f875d40)
     - the repair took back some of its trials and left those cells' nets unwired: 340 nets
       that no change names were routed again, and the route comparison failed on 510 nets
       whose pins were only listed in another order (a fault of the comparison, which now
       compares the pins as a set). Threshold swaps alone on the same database: 0 nets moved,
       +46.5 ps against +48.0 ps with sizing
   * - the spare count at 1% of the placed cells of the layout built at 900 MHz
     - 32 groups, 544 cells, where the chip plans for the 527 of release 1.2; the count is now
       fixed at 31 groups (commit f875d40)

Release build
-------------

The release build (commit ef795d1, run record "Release 1.3") is trial B with the final
constraints, the fixed spare count and the ECO's threshold swaps. Its figures at 900 MHz and
at 800 MHz on the one layout:

.. list-table:: Worst setup paths at SS, sign-off
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - Release 1.2 at 1.25 ns
     - Release 1.3 at 1.111 ns
     - Release 1.3 at 1.25 ns
   * - ``u_lane_fb.update_i_s1`` to ``error_i_update_i_s2[22]`` (the 16-by-12 update product),
       worst of release 1.2
     - +65.1 ps
     - +60.3 ps
     - +199.3 ps
   * - ``u_restorer`` CORDIC, ``y_stage_q`` of iteration 1 to iteration 3, worst register path of
       release 1.3
     - (not among the worst)
     - +54.5 ps
     - +193.5 ps
   * - ``west_res[1]`` to ``u_cascade.res_w_q[1]``, worst of release 1.3
     - (405 ps budget)
     - +48.6 ps
     - +187.6 ps

The update product gained 134 ps at the same clock: the clock-tree stage's repair at 1.111 ns
swapped 13,223 cells to another threshold (8,526 in release 1.2), sized 2,619 up and 1,614
down, and the ECO swapped 122 more. SLVT is 7.5% of the cells (7.7% in release 1.2), the
lanes 17 to 18% and the restorer 12.9% (specification, section "Threshold voltages", has the
table by unit). The repair closed 900 MHz with fewer SLVT cells than release 1.2 had at
800 MHz (3,968 against 4,048), and no unit came near the limit of 25%.

.. list-table:: Hold buffers
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 1.2
     - Release 1.3
   * - clock tree, repair on placement parasitics
     - 621
     - 594
   * - routing, repair on global routes
     - 552
     - 497
   * - post-route ECO
     - 93
     - 137
   * - hold at FF, sign-off
     - +11.4 ps
     - +10.8 ps

The ECO mended 5 endpoints under 10 ps and 129 more under its aim of 12 ps with 135 buffers,
most of them on scan hops from SLVT or LVT launching flops (design review S3); the setup
repair's own hold step added 2 more. The cells, taps and macros take
53.38% of the core (53.31% in release 1.2), inside the band.

.. list-table:: Power on the sign-off workload at TT
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group, mW
     - Release 1.2, 800 MHz
     - Release 1.3, 800 MHz
     - Release 1.3, 900 MHz
   * - total (``power_mw``)
     - 29.891
     - 29.817
     - 31.114
   * - SRAMs with their fixed 18 mW (``macro_power_mw``)
     - 21.822
     - 21.822
     - 22.183
   * - clock network
     - 2.331
     - 2.320
     - 2.593
   * - flip-flops
     - 4.317
     - 4.318
     - 4.824
   * - combinational logic
     - 1.420
     - 1.358
     - 1.513
   * - leakage, in the groups above
     - 0.867
     - 0.855
     - 0.855

Both goals hold: 29.817 mW against 32.0 at 800 MHz with the SRAMs at 21.822 mW against 22.2,
and 31.114 mW against 33.6 at 900 MHz. The 900 MHz figure is within 0.2 mW of the
specification's estimate of 31.3 mW. The workload runs 6,969 cycles at either grade, in
7,787 ns at 900 MHz and 8,712 ns at 800 MHz. Static IR drop: 0.36% VDD and 0.29% VSS at
800 MHz, 0.40% VDD and 0.32% VSS at 900 MHz.
