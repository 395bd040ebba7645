.. ===========================================================================
.. R10_signoff.rst: whole sign-off run and the CI run from a clean clone
.. ===========================================================================

=========================================
R10: Whole Sign-off Run, and CI (R09)
=========================================

The sign-off command ran whole, with ``--record``, on the layout of R07 as
rebuilt from commit 9d2c2d9 (the same layout, bit for bit: every stage gave
the same figures). It took 31 minutes on four threads.

.. code-block:: text

   PASS  slack 36 of 36, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19,
         exceptions 3 of 3, electrical 13 of 13, corners 11 of 11
   PASS  placement, grid, macros, routing, power, ir, drc, lvs
   PASS  design, bench, coverage, gatesim, size, equiv, rtl, crossings, goals
   FAIL  structure    6 of 7 items passed
         fail unread_input: 1 unread inputs not listed ...: htrans[0]
   ERROR mutants      the bench does not build: .../mutants/mutated.v:15048:28
         [open: tool: ...]
   SIGNOFF FAIL dpd_adapter (not signed off): 26 passed; failed: structure;
         open: mutants

``htrans[0]`` is not read because ``htrans[1]`` alone tells a transfer from
IDLE and BUSY, which both get a zero-wait OKAY; it joined the burst and
protection inputs under ``[[allow]]`` (commit d68df74), and the structure
check then passed alone (7 of 7). The mutant check stays open as a fault of
the command. The block is therefore not signed off: its best verdict is
SIGNOFF OPEN, with the mutant check as the one open item.

R09 was the CI script, run from a fresh clone of commit 7152885 with an empty
home folder. It passed all five parts in 7 minutes 17 seconds: the sign-off
lock, design, bench and coverage checks (mutants open as above), the flow
through detailed routing, the early sign-off run on the placed layout, the
equivalence check, and the CI checks (floorplan, routed layout, slices).

=================  ===========  ===========
Figure             R08          R10
=================  ===========  ===========
Setup slack        +16.6 ps     +16.6 ps
Hold slack         +9.3 ps      +9.3 ps
Static IR drop     1.63%        1.63%
Power              158.9 mW     158.9 mW
Update interval    540 cycles   540 cycles
=================  ===========  ===========

After the bench gained a check of the first update after a restart (commit
4a9b987), run R11 repeated the lock, design, bench, coverage, gatesim and
goals checks on the same layout; all passed, with the same figures (540
cycles an update, a turnaround of 28, four lanes).

After the bench gained full checks of halves of one and two updates (commit
84f9e91), run R12 repeated the lock, design, bench and coverage checks; all
passed with the same figures. Gate-level simulation was not repeated on that
bench. With it, ``checks/bench_mutants.py`` caught all 12 deliberate faults.
