Synthesis margin against placement
===================================

The size runs (FF_LANES = 1, commit a752903) placed at -67.8 ps of setup slack at the slow
corner with ideal clocks, against a target of -62 ps at placement. The worst paths were
ripple chains of full adders in the three-iteration CORDIC stages of the phasor generators
(``u_phase_store.u_phasor_update``, 1255 ps of arrival through some forty FAx1 cells) and
of the restorer's vectoring stage, and the 13 by 13 product of the echo search.

Synthesis had estimated these stages with a few picoseconds to spare, so it built the
carries as ripple chains. Placement then added wire delay, and the scan flops added their
setup. The synthesis script now maps against 100 ps more setup uncertainty on ``clk`` than
the constraints give, which makes it build those carries wider.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - without margin (a752903)
     - 47,652
     - 51,202
     - -67.8
     - -2.87
     - over 100
   * - with 100 ps margin (5c359ef)
     - 48,433
     - 51,337
     - -29.4
     - -0.07
     - 4

The four endpoints left are the output register of the restorer's phasor
(``u_restorer.u_phasor.y_q[1]``). Both runs used the same floorplan, 248.4 by 196.56 um,
53.7% utilization, and global routing left one or two overflowing gcell edges. No clock
tree, hold repair or routing was run.
