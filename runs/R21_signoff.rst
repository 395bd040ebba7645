.. ===========================================================================
.. R21_signoff.rst: layout and whole sign-off of the closure RTL
.. ===========================================================================

===================================================
R21: Layout and Whole Sign-off of the Closure RTL
===================================================

The RTL of commit 4859ce9 declares every function automatic and has no
late-v recovery in the sequencer (record R20). It was synthesized and laid
out again on the frozen outline with ``make finish views THREADS=8``, from
synthesis to the hand-off views in two and a half minutes, and the whole
sign-off ran on it with ``signoff run signoff/dpd_adapter.toml --record -j 5``
(30 minutes) from commit c0b1e13, whose design files equal those of 4859ce9.
``runs/signoff.csv`` holds its figures.

Synthesis gave 75,362 cells, 1,034 fewer than before, mostly from the cancel
logic of the lanes' pass-two stage registers. The router left no violation
after detailed routing or after the ECO. The flow's own final figures were
+12.9 ps of setup and +7.8 ps of hold.

.. code-block:: text

   PASS  slack 36 of 36, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19,
         exceptions 3 of 3, electrical 13 of 13, corners 11 of 11
   PASS  equiv 6 of 6, rtl 7 of 7, bench 16 of 16, gatesim 24 of 24,
         coverage 3 of 3, mutants 2 of 2
   PASS  placement, size, structure, design, grid, lvs, crossings, parasitics,
         power, macros, ir, routing, drc, goals 5 of 5, lock 2 of 2
   SIGNOFF PASS dpd_adapter: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

The project's checks passed on the same layout (``make checks`` without the
own mutant check): floorplan and scan targets, routed layout, slice sites,
clock report, clock slew, the LEF view, the Liberty views against flat
timing (40 arcs within 2 ps), the scan shift through all 24 chains, the SLVT
share and the four-state run. The figures are compared with the last layout
in the following table.

===============================  ===============  ===============
Figure                           R15 (R14)        R21
===============================  ===============  ===============
Synthesized cells                76,396           75,362
Placed standard cells            91,015           90,508
Utilization                      63.0%            62.9%
Setup slack, sign-off            +15.3 ps         +19.6 ps
Hold slack, sign-off             +8.9 ps          +7.5 ps
Port register spread, SS         15.1 ps          10.0 ps
SLVT share                       12.5%            17.3%
Macro clock lead, SS             63 to 78 ps      46 to 60 ps
Scan chains                      675 to 676       675 to 676
IR drop, VDD and VSS             1.44%, 1.32%     1.40%, 1.18%
Power (estimate)                 156.9 mW         157.1 mW
Coverage, lines and branches     98.8%, 98.6%     99.6%, 99.5%
Mutants caught                   not built        28 of 30, 17 of 20
Router violations                0                0
===============================  ===============  ===============

The IR drop and the power rest on the typical-only SRAM views and are
estimates. The bench of this run is that of commit 4859ce9, and its later
additions are run in the release run.
