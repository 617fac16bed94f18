Outline at 248.4 by 192.24 um
=============================

The specification's limits gained a die-area goal of 47,800 um², and the signed-off outline of
248.4 by 196.56 um (48,826 um², aspect 1.26) met neither that goal nor the aspect of 1.29 to
1.31. The die of 248.4 by 192.24 um (47,752 um², aspect 1.29) meets both, but with the earlier
core inset of 2.16 um at every edge its core of 45,868 um² would hold the signed-off area at
54.7%, over the bound of 53.5%. The insets were therefore taken from what each edge needs.
Each layout below was built from synthesis to GDS with the flow of its commit, on 8 or 4 cores.

Insets
------

The first build (commit aad0b6e) had no inset at the north and south edges, where the macro
tiers already stood at the core edge, and 1.08 um at the west and east edges for the cascade
pins. It routed at 53.33% with setup +64.4 ps at SS and hold +8.7 ps at FF by the flow's
timer, and the sign-off's layout and timing checks that were run on it passed. The GDS of that
layout, read with KLayout, reached past the die::

    vechta_eq (0,-0.023;248.4,192.263)

The rails, implants and metal of the outer rows lie up to 23 nm beyond a row, and the
abstract's obstructions reached as far. A block must keep its layers inside its outline, so
the north and south edges need one row (0.27 um). A first try with half a row stopped in the
floorplan, because the core's origin snaps to the row grid (``IFP-0028``) and the macro then
stood outside the core (``MPL-0034``).

The north and south insets of 0.27 um take 0.54 um of core height, so the west and east insets
went down to 0.54 um, which still keeps the 0.48 um cascade pins clear of the rows. The macro
pins lie on the M4 tracks only when a macro's origin is on the 48 nm track grid, and a tier at
the core edge of 0.27 um would miss it, so each tier stands on the track next to its core edge,
18 nm inside it. With these insets (commit 6dbfe0d) the GDS lies exactly in the die::

    vechta_eq (0,0;248.4,192.24)

Port buffer
-----------

The sign-off's layout and timing checks on that layout failed once::

    FAIL  electrical   12 of 13 items passed, 475 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: penable

The clock tree stage gave every switching port a buffer, and its setup repair then took the
buffer on ``penable`` out and tied the port to an AND gate. The nets at the ports are now held
with ``set_dont_touch`` once the port buffers stand (commit b4916b5). In the rebuilt layout every
signal port meets a buffer, and all 16 layout and timing checks that were run passed (``-j 8``,
12 minutes)::

    PASS  electrical   13 of 13 items passed, 417 s
    PASS  slack        36 of 36 items passed, 421 s
    figures: die_area_um2=47752 core_area_um2=47411 cell_area_um2=8301.7 ... power_mw=42.201
      period_ns=1.25 setup_slack_ns=0.061167 hold_slack_ns=0.007252

The goals check of that run stopped on the two bench figures, which the run did not measure
because the bench was left out. DRC ran in a run of its own (below).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 248.4 × 196.56 um (commit cf956a1)
     - 248.4 × 192.24 um (commit b4916b5)
   * - insets north, south, west, east
     - 2.16 um each
     - 0.27, 0.27, 0.54, 0.54 um
   * - core
     - 46,922 um²
     - 47,411 um²
   * - utilization, routed
     - 53.5%
     - 53.12%
   * - aspect, die area
     - 1.26, 48,826 um²
     - 1.29, 47,752 um²
   * - setup at SS, sign-off
     - +50.9 ps
     - +61.2 ps
   * - hold at FF, sign-off
     - +8.5 ps
     - +7.3 ps
   * - power, sign-off
     - 41.7 mW
     - 42.2 mW

Hold margin
-----------

Hold at FF ends near +8 ps, and flat timing of two copies can read a few picoseconds worse
inside a copy. Three larger margins in the flow's hold repair were built from the placement of
commit aad0b6e and judged by the flow's timer on the extracted layout.

.. list-table:: Hold repair margin
   :header-rows: 1

   * - Run
     - Margin at the tree and on global routes
     - Hold cells
     - Hold buffers
     - Utilization
     - Setup SS
     - Hold FF
   * - aad0b6e
     - 10 and 10 ps
     - buffers only
     - 1,328
     - 53.33%
     - +64.4 ps
     - +8.7 ps
   * - hold20
     - 20 and 20 ps
     - buffers only
     - 4,024
     - 53.77%
     - +90.6 ps
     - +12.4 ps
   * - hold20hb
     - 20 and 20 ps
     - HB*xp67 freed for hold repair
     - 3,856
     - 53.60%
     - +42.5 ps
     - +14.5 ps
   * - hold15
     - 10 and 15 ps
     - HB*xp67 freed for hold repair
     - 1,601
     - 53.23%
     - +22.2 ps
     - +9.9 ps

A margin of 20 ps costs 2,500 to 2,700 hold buffers, most on the short shift paths into the
flops' SI pins, and takes the layout over the utilization bound of 53.5%, with the kit's delay
cells too. A margin of 15 ps applied on global routes only gained 1.2 ps after detailed routing
and extraction. The margin stays at 10 ps. On the final layout the two-copy analysis
(``make seam-timing``, OpenSTA) reads hold at FF +7.8 ps for the block alone and +7.0 ps inside
either copy, so the copies lose 0.8 ps against the block and stay positive.

.. list-table:: Worst slack with endpoints inside a copy (ps), commit b4916b5
   :header-rows: 1

   * - Corner
     - Check
     - Block alone
     - West copy
     - East copy
   * - SS
     - setup
     - 53.7
     - 53.7
     - 53.7
   * - SS
     - hold
     - 24.1
     - 24.1
     - 24.1
   * - FF
     - setup
     - 316.3
     - 315.7
     - 446.0
   * - FF
     - hold
     - 7.8
     - 7.0
     - 7.0

The east copy's setup at FF is larger because its cascade inputs come from the west copy, and
the seam paths are reported apart (seam hold +45.2 ps at FF, seam setup +907.9 ps at SS).

SRAM clocks
-----------

``make block-report`` on the same layout gives the SRAM clock pins 21.7 to 69.9 ps ahead of the
flops' mean at SS and 5.5 to 42.6 ps at FF. The coefficient macros at the west and east ends
reach only about 20 ps at SS. The paths that the offset trades against each other are far from
failing: input hold +24.8 ps at FF, input setup +264.4 ps at SS, and read setup +864.1 ps at
SS. The specification's clock tree section now keeps 50 ps as the tree's aim and gives these
paths as the bound.

Not checked here
----------------

These runs judged the layout and timing groups only. The bench, the netlist checks and the
decks are judged by the whole sign-off of the release build. The hold trials were read from
the flow's timer, not from sign-off runs.
