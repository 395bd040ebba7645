.. ===========================================================================
.. R47_document_figures.rst: figures for the documents of release 3.1
.. ===========================================================================

=============================================
R47: Figures for the Documents of Release 3.1
=============================================

The documents of release 3.1 gave no measured figure for five targets of
the specification (SLVT share, scripted register sites, port budgets, die
outline, signal layers), stated the update interval as the workload run's
average, and left the start of a drift step after a half's set at eight
lanes to the bench. This run rebuilt both levels at commit 7e26b32, ran the
project checks on them, ran the sign-off command's sdc check at the top,
and ran bench runs with a probe bound into the adapter. No design, constraint
or flow file changed.

1 Layouts and Checks
====================

``make LEVEL=top finish views THREADS=8`` rebuilt both levels from an empty
build folder. The final DEFs have the MD5 sums of R44 and R45 (tile
eaf7e8bf..., top f70eab6a...), so the figures below are those of the
signed-off layouts of release 3.1. ``make LEVEL=tile checks`` and ``make
LEVEL=top checks`` passed all 13 project checks at each level, with the
following lines.

.. code-block:: text

   tile:
   pass: signal wires and pins on M6 and below
   pass: build/dpd_lane_tile/7_final.odb: 1503 slice registers, farthest 0.000 um from its site
   SLVT         2663   21.44%
   pass: SLVT is 21.44% of 12420 standard cells of the tile, limit 25%

   top:
   pass: die 174.798 x 244.620 um, aspect 1.3994, west edge long
   pass: signal wires and pins on M7 and below
   pass: build/dpd_adapter/7_final.odb: 214 west port registers in pin order
   pass: build/dpd_adapter/7_final.odb: 214 slice registers, farthest 0.000 um from its site
   flavour        top    share tile copies    share all levels    share
   SLVT         9977   21.28%      21304   21.44%      31281   21.39%
   pass: SLVT is 21.39% of 146246 standard cells of both levels, limit 25%

The slice check gives the same 0.000 um on the placed, clock tree, routed,
eco and final databases of both levels. ``signoff run
signoff/dpd_adapter_l8.toml --only sdc -v -j 4`` with its own ``--out``
gave ``PASS sdc 21 of 21 items passed``, among them
``input_delay/func``, ``output_delay/func``, ``input_delay/shift`` and
``output_delay/shift``, each "holds at 3 corners": the port budgets of the
constraints are no easier than the specification's 270 ps, 370 ps and
1.25 ns in either mode. That the port paths meet them rests on the slack
check of R44, which passed at every endpoint.

2 Update Interval and Drift Start
=================================

A probe module, bound into ``dpd_adapter`` for these simulations only and
kept in the build folder, printed the launches of updates, the commits of
coefficient sets, the first cycle after each commit in which the
sequencer's idle terms of a drift step hold, and the cycles in which a
pending drift step starts. Its main lines are the following, with the
print statements left out.

.. code-block:: systemverilog

   wire idle_now = ~dpd_adapter.u_sequencer.restart_pending_q
                 & ~dpd_adapter.u_sequencer.restart_active
                 & ~dpd_adapter.u_sequencer.drift_active
                 & ~dpd_adapter.u_sequencer.half_active_q
                 & dpd_adapter.u_sequencer.lanes_drained
                 & ~dpd_adapter.u_sequencer.updates_open
                 & ~dpd_adapter.u_sequencer.set_busy;

   always @(posedge clk_core) begin
     cycle <= cycle + 1;
     if (dpd_adapter.u_sequencer.seq_launch) ...   // launch and gap
     if (coef_commit) ...                          // commit, wait for idle
     else if (waiting_idle && idle_now) ...        // idle, cycles after commit
     if (dpd_adapter.u_sequencer.drift_go) ...     // drift step start
   end

It ran with the bench's ``workload`` and ``drift`` runs on the RTL of
7e26b32, at seed 1. Both runs passed. The results are listed in the
following table.

=========  ======================================================  ==============================
Run        Figure                                                  Result
=========  ======================================================  ==============================
workload   Gaps between the 28 launches of two halves of 14        26 of 283 cycles, 1 of 453
           updates                                                 (the change of half)
workload   Bench figure ``update_cycles`` over its window          289
workload   First idle cycle after the commit of a half's set       22 cycles after ``coef_commit``
drift      First idle cycle after the commit of a half's set       22 cycles after, twice
drift      Start of a drift step pending at that commit            22 cycles after, twice
drift      First idle cycle after a restart's or a step's set      1 cycle after
=========  ======================================================  ==============================

The updates of one half therefore launch exactly at the planned 283
cycles, and the 289 that the bench reports is its average over about 25
updates across one change of half (24 x 283 + 453 = 25 x 289.8). A second
probe, in a second ``workload`` run, printed the release of each half four
cycles before the first beat of its set (cycles 6113 and 10245 against
beats at 6117 and 10249).

3 Other Clock Ratios
====================

The bench fixes ``hclk`` at 2.5 ns and takes the core period as a plusarg.
The runs ``registers`` and ``core_reset,fabric_reset`` ran at core periods
of 1.5 and 4.0 ns, at seed 1. Two copies of the bench in the build folder
had the watchdog ten times longer, and the second also ``hclk`` at 12 ns
with the core at the rated 0.678 ns. The results are listed in the
following table.

============================  =========  =============  ====================================
Run                           Core (ns)  ``hclk`` (ns)  Result
============================  =========  =============  ====================================
``core_reset,fabric_reset``   1.5        2.5            BENCH PASS
``core_reset,fabric_reset``   4.0        2.5            BENCH PASS
``core_reset,fabric_reset``   0.678      12             BENCH PASS (second copy)
``registers``                 1.5        2.5            BENCH PASS
``registers``                 4.0        2.5            Watchdog time-out at 100 us
``registers``                 4.0        2.5            BENCH PASS (first copy)
``registers``                 0.678      12             BENCH PASS (second copy)
============================  =========  =============  ====================================

The time-out is the bench's fixed watchdog, which the run's 51,740 core
cycles at 4.0 ns exceed, and not a fault of the design.

4 Not Checked
=============

The rows of the interface that the same documents change were read in the
RTL and not simulated one by one: the latches and held words of the pairs,
CAP_INDEX, the strobe width, a missing beat of the capture cadence, the
landing cycles of register writes, a drift request in the pending step's
start cycle, a drift request against the engine taking a half, and an ARM
write against ``tdd_tx_strobe``. The runs at other clock ratios are one
seed each of two bench runs and cover no ratio beyond those in the table.
No sign-off run was made; R44 and R45 stand.
