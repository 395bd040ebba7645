.. ===========================================================================
.. R06_slvt_repair.rst: setup closure with SLVT in repair
.. ===========================================================================

===================================
R06: Setup Closure with SLVT Repair
===================================

R02 routed clean but missed setup by 33.6 ps on 480 endpoints, spread over
the lanes' accumulators and downdate stages, the coefficient store's update
products and the reciprocal's partial sums. The worst path, about 560 ps of
logic behind a 390 ps clock tree, ran from the lane's shift register
``stage_s_q`` into ``pipe_forget_imag_q``. Synthesis at high effort alone
left the clock-tree stage at -41.8 ps (R04), because repair was barred from
SLVT and synthesis had left only 12% SLVT cells. Opening SLVT to repair moved
the clock-tree stage to +12.3 ps and the finished layout to +7.1 ps (R06), at
13.3% SLVT cells against the budget of 25%, which ``checks/slvt_share.tcl``
holds.

=====================  ==========  ==========  ==========
Figure                 R02         R04         R06
=====================  ==========  ==========  ==========
Synthesis effort       medium      high        high
SLVT in repair         no          no          yes
Setup after tree       -40.2 ps    -41.8 ps    +12.3 ps
Setup after finish     -33.6 ps    n/a         +7.1 ps
SLVT share             1.7%        n/a         13.3%
=====================  ==========  ==========  ==========
