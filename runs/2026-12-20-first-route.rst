First routed layout
===================

The RTL of commit 48205a0 (retimed CORDIC and echo stages) was taken from synthesis to GDS
at FF_LANES = 1 with the flow of commit c073db9, in one ``make finish`` from an empty build
folder (synthesis and placement about 8 minutes, clock tree to GDS about 4 minutes, 8 threads).

Placement met setup at the slow corner with ideal clocks (+14.2 ps, TNS 0), so the tree
and routing were run. The tree is built on M5 to M7 from the ``clk`` pin at the middle of the
north edge with LVT and SLVT buffers. The SRAM clock pins are cut from the tree before it is
built and hung on the register tree afterwards, each through a short chain placed toward the
macro, so that they arrive early. Every switching port gets a buffer, which the first timing
sign-off had asked for (28 APB inputs met logic directly).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Cells
     - Other
   * - detailed placement
     - +14.2 / not run
     - not run
     - 48,836
     - 53.0% utilization, ideal clocks
   * - clock tree, before repair
     - +10.4 / +292.6
     - -145.0 / -108.3
     - 49,289
     - 324 clk buffers, 5 pclk buffers
   * - clock tree, after repair
     - +47.6 / +292.9
     - +26.8 / +10.0
     - 49,771
     - 483 hold buffers
   * - detailed routing, extracted
     - +47.6 / +307.1
     - +23.7 / +5.2
     - 50,209
     - 0 overflow, 0 DRC markers, 0 antenna violations

Lines from the finishing stage::

    clock clk at slow: 10784 flops, insertion 217.0 .. 236.2 ps, mean 228.4, skew 19.2
      port flops: worst -11.3 ps from the mean at u_cascade.res_e_q[0]$_DFF_P_/CLK
      macro u_coef_store.g_macro[0].u_sram.u_macro/clk: 198.5 ps, -29.9 from the mean
      macro u_phase_store.g_macro[0].u_sram.u_macro/clk: 150.8 ps, -77.6 from the mean
    clock clk at fast: 10784 flops, insertion 138.9 .. 152.6 ps, mean 145.9, skew 13.6

Insertion delay (236 ps at most) and skew (19 ps) are inside the specification's 350 ps and
80 ps, and the port registers lie within 11.3 ps of the mean. The SRAM clocks arrive 30 to
78 ps early at the slow corner, but only 11 to 47 ps at the fast one, because wire delay does
not scale with the corner. The two north coefficient macros stay about 30 ps early at the slow
corner: feeding them from the datapath gate's output made them 50 ps early but slowed all
6,000 gated flops by 13.6 ps and doubled the skew, so that was not kept.

The hold repair added 482 buffers, most of them on the zero minimum input delay of the
``west_*`` inputs (about -30 ps at the fast corner before repair, the seam case of finding R8)
and on the scan paths from the pclk lockup latch into clk flops, which are timed in the
functional mode. The fast-corner hold slack ends at +5.2 ps.

What was not run here: the whole sign-off (see the sign-off record), the Liberty views of the
block and the LEF abstract.
