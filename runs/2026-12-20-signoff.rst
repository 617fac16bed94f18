First whole sign-off
====================

The sign-off command was run whole on the layout of the run "First routed layout" (RTL of
commit 48205a0, flow of commit bdca557), from an empty build folder rebuilt with
``make finish`` and then ``make signoff`` on 8 cores. It took 36 minutes.

Every check passed but ``record``, which fails until ``runs/signoff.csv`` holds the run's
figures, and five were not applicable (no frozen start, no rebuilt views, no antenna rules in
the kit, no hardened sub-block, no planted faults). Lines from the report::

    PASS  bench        16 of 16 items passed, 121 s
    PASS  crossings    6 of 6 items passed, 156 s
    PASS  coverage     4 of 4 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  slack        36 of 36 items passed, 811 s
    PASS  rtl          7 of 7 items passed, 968 s
            note: not a full proof: 552 of 34257 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  gatesim      24 of 24 items passed, 1277 s
    PASS  routing      6 of 6 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 2154 s
            note: 71411 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2164 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vechta_eq (not signed off): 28 passed; failed: record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func, SS)
     - +54.0 ps
   * - hold slack, worst (func, FF)
     - +5.5 ps
   * - clock latency (SS) and skew
     - 230 ps, 16.5 ps
   * - port register skew
     - 9.1 ps
   * - placed cells, cell area
     - 50,209, 8,112 um²
   * - utilization (cells, taps and macros over the core)
     - 53.3% of 46,922 um²
   * - power on the workload (typical corner)
     - 42.4 mW, of which 30.8 mW in the SRAMs
   * - static IR drop, worst rail
     - 0.40% (2.8 mV)
   * - DRC violations judged, router violations
     - 0, 0
   * - wire length
     - 426 mm

The RTL check rests 552 of its 34,257 compare points on random cycles instead of a proof.
They are the echo search's split product registers, which the retiming of the 13 by 13
product made different from the RTL's single product. The mutant draw caught 26 of 30 over
all modules, exactly the bar, and 18 of 20 in control logic. Six survivors were analysed one
by one and none can change a port: an inverted word-register bit that is overwritten before
every read, the echo clock gate's enable stuck on (power only), the capture's ``ready`` term
(CTRL.enable is always 0 while the core is not ready), one angle constant's lowest bit (the
phase's rounding never reaches it, since the angle sum is always odd), and two echo
interlocks behind the register file's refusal of a start while busy and the 64-cycle spacing
of one slot's envelopes. A further equivalent mutant in another draw would drop the first
draw under its bar.

A second whole run on the same layout, with ``--record``, wrote ``runs/signoff.csv`` and
ended in ``SIGNOFF PASS vechta_eq: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` after 42 minutes. Its figures equal the first run's.

Not run by this sign-off: the Liberty views of the block and their comparison with the
routed layout, and the LEF abstract.
