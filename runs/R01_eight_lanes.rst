.. ===========================================================================
.. R01_eight_lanes.rst: first synthesis at eight lanes
.. ===========================================================================

===================================
R01: First Synthesis at Eight Lanes
===================================

The first synthesis of the whole RTL at L = 8 (commit 3ddcada, SS corner,
four threads) gave the figures below. Each lane alone came to 12,300 cells,
against the plan's 7,500, because every product is split into two pipeline
stages by hand and the kit's flops give an inverted output that most loads
need turned back.

.. code-block:: text

   cells 128549
   registers 23452
   area 23569.779
   worst slack -222.7067

The block was budgeted at 85,000 placed cells, and the sign-off machine fits
about 110,000 synthesized cells in one level on ASAP7. The sizing parameter
was therefore set to four lanes, each serving two adjacent banks, which the
update interval allows (539 cycles against 564). The next synthesis (R02)
confirmed the estimate.

==================  ============  ============
Figure              L = 8         L = 4 (R02)
==================  ============  ============
Cells               128,549       81,101
Registers           23,452        16,204
Area with macros    23,570 um2    16,862 um2
Update interval     283 cycles    539 cycles
==================  ============  ============
