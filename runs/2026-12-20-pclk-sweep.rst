Swept pclk phase and mutant survivor 4
======================================

The testbench ran ``pclk`` at exactly eight ``clk`` periods, so every crossing between the two
clocks was exercised at one phase only. ``pclk`` now runs at 10.05 ns, within 1% of its target,
and its rising edges walk through the 1.25 ns ``clk`` period by 50 ps a cycle (commit 2d5975c).
A run on the swept period fails if an eighth of the ``clk`` period saw no rising ``pclk``
edge::

    pclk 10.050 ns, rising edges in each eighth of the clk period: 102 105 105 105 105 140 103 102
    BENCH PASS
    pclk 10.000 ns, rising edges in each eighth of the clk period: 0 869 0 0 0 0 0 0
    BENCH FAIL pclk phase not swept: rising pclk edges fell in 1 of the 8 eighths of the clk period

``make bench-sweep-case`` runs the workload twice and prints both, the second time with
``pclk`` forced back to exactly 10 ns.

Tests that held only at one phase
---------------------------------

At the swept period ``overrun`` failed at once, and a matrix of 402 runs (six ``pclk`` periods
from 10.05 to 11.05 ns, seeds 1 to 6) found four tests whose checks held only at the old phase:

* ``overrun``: the dropped-burst check holds at 9 of the 16 frame phases, and the old timing
  always reached one of them. The bursts now start at that phase counted from the release of
  the reset. The double-rate part reused the slots of the bursts, so a result could be
  credited to the wrong sample, and now uses other slots;
* ``repeat_slot``: the round robin could choose the repeated slot again within 64 cycles of
  its second sample. That slot is skipped for eight positions;
* ``silent_slot``: the per-slot result counts and traces of its first test carried over into
  its second. They are cleared when each test starts;
* ``slot_writes``: where a frame gave the same result with the old and the new setting, the
  bench took the old one, although the slot's state could differ. Both orders stay open until
  a later result decides, and the model's slot is rebuilt if the new order wins. About 40 of
  the 48 writes in flight in a run are undecided in this way.

After the fixes all 402 runs passed. The 4:1 run of ``reset_apb`` keeps an exact ratio
(``+pclk_ratio=4``), because the acknowledge of a cut per-slot write reaches the next access
only there, and its results equal those of the old bench. No check was weakened.

The mutant draw then left survivor 90 (bank 0 of the echo search accumulating every cycle),
which the old bench had caught only because its random echo delay happened to be 5. The echo
corner test now includes a search whose peak falls in bank 0, which catches it at all eight
seeds tried. The sign-off's function checks then passed: 12 runs in 10.5 s of the 40 s limit,
lines 100% and branches 99.4%, mutants 26 of 30 and 18 of 20.

Survivor 4
----------

Survivor 4 inverts bit 22 of tap 20's word at the input of the coefficient store's word
register (``rtl/eq_coef_store.sv`` line 222). The register has no enable, so the mutant holds
the complement after each load or update and toggles on every clock edge after it. The word is
read by the lane two edges after its load and written back two edges after its update, when
the bit holds its true value, and the core reset cancels both.

The equivalence checker was run twice on the synthesized mutant against the RTL's reference.
Neither run decided::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
      share at 1145 s; no-proof ...

Both named the one register bit as the only point that differs. The proof in
``tests/mutant_proof`` (``make mutant-proof``, commit fa53a51) settled it instead, run once in
full in 27 minutes::

    PASS lane forward, 1 s: DONE (PASS, rc=0)
    PASS lane feedback, 1 s: DONE (PASS, rc=0)
    PASS lane_open, 1 s: DONE (FAIL, rc=2) as required, counterexample at ... step 1
    PASS unit prove, 1527 s: DONE (PASS, rc=0)
    PASS unit good, 63 s: DONE (PASS, rc=0)
    PASS unit cover, 18 s: DONE (PASS, rc=0)
    PASS unit bad, 22 s: DONE (FAIL, rc=2) as required, counterexample at ... step 7
    PASS mutant-proof

A simulation of the design and the mutant side by side over all 12 bench runs (1,207,842
cycles) found no port that differed, while a copy whose bit toggles between load and read-out
differed on ``east_res`` at cycle 1471 of ``converge_one_path``.

Not checked
-----------

The induction step that joins the unit proof and the two lane lemmas is written in
``tests/mutant_proof/README.rst`` and no tool checks it. The proof starts from a common state
with the core reset in the first cycle. ``make mutant-proof`` runs outside CI. The side-by-side
simulation was run outside the project and is not kept.
