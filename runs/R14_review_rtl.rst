.. ===========================================================================
.. R14_review_rtl.rst: layout of the RTL after the second review
.. ===========================================================================

=============================================
R14: Layout of the RTL after the Second Review
=============================================

The RTL of commit edd7822 carries the fixes of the second review (record R13):
the limit on the forgetting step, Q kept when s changes, 30-bit coefficient
accumulators, c = conj(w) on the bus and in readback, and the drift step that
discards stale captures. The rescale stage of each lane went away, and every
coefficient accumulator grew by eight bits. The outline stayed frozen.

The first pass through the flow stopped in the ECO stage. Its hold padding put
buffers on input nets of the covariance banks in column A, and the detailed
route then left violations at the column's east face, all against the ends of
the banks' M4 supply stripes, with one short that extraction refused.

The ECO inserted 255 hold buffers. The router then left 37 violations after
12 rounds, end-of-line keep-outs and corner spacing on M4 at x = 39.09 um
between new bank input nets and VSS or VDD, and extraction found one fault
and kept no parasitics. The router's own lines are kept in
``tools/log_excerpts.rst``.

Those nets had been repaired and routed clean at the route stage. The ECO now
holds the 2,035 nets at macro pins as do-not-touch while it repairs (commit
3c27538), and the same layout then routed with no violation. The sign-off
command ran every layout, logic and timing check on it (``--only``, 16
minutes on six threads); all passed. The bench, coverage, gate-level, power
and goal checks wait for the vectors of the new model and were not part of
this run.

.. code-block:: text

   PASS  slack 36 of 36, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19,
         exceptions 3 of 3, electrical 13 of 13, corners 11 of 11
   PASS  placement, grid, macros, routing, drc, lvs, size, equiv, rtl,
         structure, crossings, parasitics
   SIGNOFF PARTIAL dpd_adapter (not signed off): 19 passed

The project's checks passed on the same layout: floorplan and scan targets,
routed layout, slice sites, clock report and clock slew, the scan shift
through all 24 chains, the SLVT share and the four-state run. The own mutant
check was not run on this RTL.

===============================  ===============  ===============
Figure                           R10 (R07)        R14
===============================  ===============  ===============
Synthesized cells                79,061           76,396
Placed cells                     94,214           91,015
Utilization                      64.1%            63.0%
Setup slack, sign-off            +16.6 ps         +15.3 ps
Hold slack, sign-off             +9.3 ps          +8.9 ps
Port register spread             15.1 ps          15.1 ps
SLVT share                       19.0%            12.5%
Macro clock lead, SS             25 to 44 ps      63 to 78 ps
Scan chains                      674 to 675       675 to 676
Router violations                0                0
===============================  ===============  ===============

The macro clock lead is now above the designed 60 ps at the slow corner and
36 ps at the fast one. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.
