.. ===========================================================================
.. R03_shift_hold.rst: scan-shift hold at the register-bus crossing
.. ===========================================================================

========================================
R03: Scan-Shift Hold at the Bus Crossing
========================================

The first sign-off timing run on the routed layout of R02 (commit 7299f74,
``signoff run --only slack,...``) found setup 26.5 ps short in functional
mode, and 45 hold misses in scan shift at every corner.

.. code-block:: text

   fail setup/func/SS: -0.02652 ns, lane[2].u_lane.stage_s_q[12][0] to
        lane[2].u_lane.pipe_forget_real_q[32]; 314 of 32916 endpoints miss
   fail hold/shift/SS: -0.16204 ns, u_ahb_slave.hold_addr_q[8] to
        u_registers.access_addr_q[8]; 45 of 32915 endpoints miss

In functional mode the two clocks are asynchronous and the register-bus
crossings carry only a maximum delay, so the flow never repaired their hold.
In scan shift both clocks run from one tester source, and the timer checks
the same paths for hold, with the core tree about 160 ps later than the
fabric tree. The flow now loads the shift constraints as a second mode, with
a slow and a fast scene, in every stage behind the clock tree, so that each
repair sees both modes. On the layout of R07 the repair placed 157 hold
buffers on these paths and the flow's hold slack over both modes is +9.4 ps.

===========================  ==========  ==========
Figure                       R02         R07
===========================  ==========  ==========
Shift hold, flow estimate    not timed   +9.4 ps
Shift hold, sign-off (SS)    -162 ps     see R08
===========================  ==========  ==========
