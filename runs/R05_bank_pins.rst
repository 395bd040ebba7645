.. ===========================================================================
.. R05_bank_pins.rst: router violations at the east bank column
.. ===========================================================================

=======================================
R05: Router Violations at Bank Column B
=======================================

With synthesis at high effort and SLVT open to repair (commit 7299f74 with
both changes), timing met at global route, but detailed routing stopped with
1,267 violations, and extraction in the ECO stage then refused the layout.

Of the violations left, 736 were metal spacing on M4, 312 shorts on M4 and
204 end-of-line keep-outs on M4; extraction then found 258 faults of the
layout and kept no parasitics. The router's own lines are kept in
``tools/log_excerpts.rst``.

Every violation lay within 0.1 um of the west face of the four register files
in bank column B. The netlist was 2% smaller than in R02, so the outline came
out eleven sites narrower and the column, which is flush with the east
edge, moved by 0.59 um. Its pins then sat at another offset from the M5
tracks, and the router reached them with vias inside the macro's edge strip,
against the ends of its M4 supply stripes. At the offset of R02 it reaches
them from outside. The outline was frozen at the size of R02 (765 rows by
2,722 sites), which puts the column back at that offset, and the same run
then routed with no violation (R06).

============================  ==========  ==========
Figure                        R05         R06
============================  ==========  ==========
Router violations             1,267       0
Column B west face, x (um)    139.104     139.698
Setup after finish            n/a         +7.1 ps
============================  ==========  ==========

The offset is held by the frozen outline, not by a rule of the floorplan
script, so a change of the outline must check it again.
