.. ===========================================================================
.. integration.rst: notes for placing the block on the radio-unit chip
.. ===========================================================================

=======================
DPD Adapter Integration
=======================

1 Hand-off Views
================

The block is delivered as a hard macro named ``dpd_adapter``. The views are
built by ``make views`` and ``make finish`` from a clean checkout and are
listed in the following table.

=========================  ===================================================
View                       File
=========================  ===================================================
Layout                     ``build/dpd_adapter/7_final.gds``
Abstract                   ``build/dpd_adapter/views/dpd_adapter.lef``
Timing, SS 0.63 V 100 C    ``build/dpd_adapter/views/dpd_adapter_ss.lib``
Timing, FF                 ``build/dpd_adapter/views/dpd_adapter_ff.lib``
Netlist                    ``build/dpd_adapter/7_final.v``
Parasitics                 ``build/dpd_adapter/7_final.spef``
Constraints                ``constraints/func.sdc``, ``constraints/shift.sdc``
Placement script           ``flow/place.tcl`` with ``flow/floorplan.tcl``
=========================  ===================================================

Each Liberty view is written in a session with only its own corner loaded and
from constraints without the port driving cells, so the clock-to-output of
the fast view is the fast corner's own. The SRAM macros have typical views
only, so every timing figure that involves them is an estimate.

2 Predistorter Coefficients
===========================

The coefficient bus carries c = conj(w), where w is the fit's own
coefficient vector, so the neighbor's predistorter must form the plain sum of
c_j times basis term j, with the order shifts b_3, b_5 and b_7 of CONFIG
applied to its basis as the block applies them. The order and tap of every
beat position are listed in the interface description. A predistorter that
applied w instead would mirror every phase correction. The coefficient
registers and the slope table use c too, so slopes measured on the
predistorter's coefficients are written as they are.

Software that requests a drift step should expect a capture to be repeated.
The step discards every half that was captured, or was being captured, at the
old temperature, and arms the capture again.

3 Placement on the Chip
=======================

The chip carries eight copies, one per transmit chain. Each copy abuts its
DFE neighbor on its west edge, which carries the capture input and the
coefficient bus in the neighbor's pin order, so the copy is placed unmirrored
with its west edge against the neighbor's east edge. The south edge carries
the register bus, the slot timing and temperature inputs, the test ports, the
clock and the reset. The north and east edges carry no pins.

Signals route on M1 to M7 inside the block. M8 and M9 are left to the chip's
grid, which feeds the block through its M7 supply straps. The block's own
static drop counts toward the chip's budget, because the drops of the levels
add.

4 Clocks and Resets
===================

``clk_core`` must come from the radio unit's sample clock at three times the
sample rate, 1474.56 MHz, and ``hclk`` from the fabric at 400 MHz. The two are
asynchronous, and the block synchronizes every crossing itself. The port
budgets count from the mean arrival of each clock at the block's registers, so
the chip's clock tree may have any insertion delay at the block's clock pin as
long as the neighbor's registers are balanced to the same mean.

``rst_core_n`` may be asserted at any time and is synchronized inside.
``hresetn`` must be released synchronously to ``hclk``. Each reset must be held
for at least 24 ns (36 core cycles, 10 fabric cycles), with both clocks
running, because every register takes its reset synchronously.

5 Test
======

In scan shift both clock ports are driven at 10 ns from one tester source,
with ``scan_en`` and ``scan_mode`` at 1. The 24 chains run from ``scan_in[i]``
to ``scan_out[i]`` and hold 674 or 675 flops each in run R07. The kit's scan
flops give their output inverted, so each chain passes the pattern true or
inverted as a whole; ``checks/scan_shift.py`` reports the length and the
polarity of every chain of a layout. A chain that
passes from one clock domain to the other does so once, through a lockup
latch.
