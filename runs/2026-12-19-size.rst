FF_LANES chosen from the placed cell count
===========================================

The planned size was FF_LANES = 2. The same RTL (commit a752903) was synthesized and
placed at FF_LANES = 1, 2 and 3 with the flow of that day, scan flops swapped in and
stitched, and the placed cells were counted in each placed DEF with taps, fill and macros
left out. Synthesis and placement ran at 1250 ps at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - FF_LANES
     - Macros
     - Outline (um)
     - Synthesized cells
     - Flops
     - Placed cells
     - Taps
     - Utilization
     - WNS (ps)
     - TNS (ns)
   * - 1
     - 6
     - 248.4 x 196.56
     - 47,652
     - 10,806
     - 51,202
     - 4,321
     - 53.7%
     - -67.8
     - -2.87
   * - 2
     - 8
     - 280.8 x 216
     - 56,761
     - 12,628
     - 62,104
     - 4,935
     - 55.4%
     - -79.9
     - -2.45
   * - 3
     - 10
     - 313.2 x 241.92
     - 65,849
     - 14,438
     - 72,742
     - 7,056
     - 54.1%
     - -112.5
     - -3.93

Each feedforward lane adds about 10,800 placed cells (the lane itself, one more
coefficient macro's word registers and one more history macro's). The SRAM input hold
buffering is still to come. With the macro clocks about 50 ps early it is projected at one
or two buffers on a few hundred of the 266 inputs of each macro, some 1,000 to 2,000
cells, which gives about 52,500 at FF_LANES = 1 and about 63,600 at FF_LANES = 2.

FF_LANES = 1 comes nearest 50,000 placed cells and is chosen. The block then has six
macros (three coefficient, one history, two phase) and 16 feedforward taps, at the same
throughput. The outline for six macros is 248.4 by 196.56 um as a first estimate, and it is
fixed from measured area at RTL freeze.

The size runs also show where the cells go. The echo search is about 10,800 cells
(3,764 flops, mostly its 64 accumulators of 38 bits), the restorer about 5,700, each lane
about 4,500 and the two phasor generators about 3,700. Flops are about a fifth of the cells.

What was not run: no clock tree, no hold repair and no routing at any size. The figures
rest on the SRAM's typical-only timing view.
