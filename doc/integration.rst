.. ===========================================================================
.. integration.rst: notes for placing the block on the radio-unit chip
.. ===========================================================================

=======================
DPD Adapter Integration
=======================

``dpd_adapter`` is the transmit DPD adapter of the 8T8R TDD radio-unit chip.
It fits a 32-term memory polynomial to the reference and observation samples
of one transmit chain by exponentially weighted RLS and writes the
predistorter coefficients back to the DFE neighbor. The chip carries eight
copies, one per transmit chain. Release 3.0 is the block at its planned eight
multiply lanes, hardened in two levels, with a lane tile placed eight times
inside the top level, and the top is the block that the chip takes (section
1.2). Release 3.1 keeps that form and takes release 3.0's place by a swap of
views (section 1.1). Releases 1.0 to 2.1 have four lanes and are flat. Each copy of release
2.1 is a flat ASAP7 hard macro of 149.148 by 208.710 um with 13 SRAM macros
and 92,161 placed standard cells (R26). Every release is closed at
1474.56 MHz at the SS corner (0.63 V, 100 C), with hold also checked at FF
(0.77 V, 0 C).

The function is given in the DPD Adapter Block Specification and the ports and
registers in the DPD Adapter Interface. This document gives what the chip
needs to place, clock, reset, power, test and program the block. The
outline of release 3.0 was closed at 64% overall utilization in runs R37 and
R38, run R39 is the sign-off of both levels on that outline, and run R40 is
the release run from a clean checkout, in which both levels gave SIGNOFF
PASS (release commit 2d6d8b5). Release 3.1 is release 3.0 at less power,
on new base layers, and takes its place in the chip (section 11). A figure
of release 3.0 or 3.1 here that was measured names its run, and a figure
without a run is planned. Release 2.1 (release runs R30) stays the signed-off
four-lane block, a fix of the drift predictor's temperature reference made
in the metal layers alone on the base layers of release 2.0 (run R29).
Release 2.0 (the release commit 5dcfe97,
release runs R27, layout of run R26) is a new set of base layers with the
function of release 1.1, 100 groups of spare cells and eight pairs of revision
cells, so that a later fix can be made in metal alone (section 9). Its ports,
pins, pin order and outline equal those of release 1.1, and release 2.1 keeps
every cell, the clock tree and the pins of release 2.0, as the sign-off
command's frozen checks show, so each takes the place of the one before it in
the chip. Both layouts gave SIGNOFF PASS. A figure marked R21 was measured on
release 1.0 and still holds, R26 marks one measured on the layout of release
2.0, which release 2.1 keeps, and R29 one measured on the layout of release
2.1. Section 11 lists the revisions. Figures that involve the SRAM macros rest
on their typical-only views and are estimates.

1 Hand-off Views
================

1.1 Release 3.1
---------------

Release 3.1 is delivered as release 3.0 is (section 1.2): one hard macro
named ``dpd_adapter``, the top level, with the eight lane tiles inside it,
and the tile's views beside the top's. It reads ID 0xD9DA_0608 (version
0x06). It takes the place of release 3.0 by a swap of views: the ports, the
pin order, the pin positions and the outlines of both levels equal release
3.0's, as the sign-off command's frozen checks of both levels show (0
changes in ports, pin order, pins and outline, run R44), so the chip's
floorplan, pins and supply connections stand. Its timing must be checked
again on the new Liberty views and SPEF, since both levels' clock trees were
built again around the new clock gates.

Release 3.1 gates the clocks of every SRAM pin and of the registers that
load under one enable, for power. The goals and the sign-off power check's
figures at TT on the bench's workload are listed in the following table.
They rest on the SRAMs' typical-only views and are estimates.

=====================  ===========  ===================  ===================
Level                  Goal         Release 3.1 (R44)    Release 3.0 (R39)
=====================  ===========  ===================  ===================
Tile, each             13.5 mW      13.03 mW             17.15 mW
Top with its tiles     135 mW       126.80 mW            182.9 mW
=====================  ===========  ===================  ===================

``make signoff`` builds the views of both levels from the final layouts,
the top's into ``build/dpd_adapter/views/`` and the tile's into
``build/dpd_lane_tile/views/``, and they are listed in the following table.
The views named here were built in run R44 at commit 8bbea0e, and the
release run R45 built them again from a clean clone of the release commit
73cedb1, on final DEFs equal byte for byte to R44's.

=========================  ==============================================  ==============================================
View                       Top                                             Tile
=========================  ==============================================  ==============================================
Layout, cells merged       ``dpd_adapter.gds``, the tiles merged           ``dpd_lane_tile.gds``
Abstract                   ``dpd_adapter.lef``                             ``dpd_lane_tile.lef``
Timing, SS, TT and FF      ``dpd_adapter_ss.lib``,                         ``dpd_lane_tile_ss.lib``,
                           ``dpd_adapter_tt.lib``,                         ``dpd_lane_tile_tt.lib``,
                           ``dpd_adapter_ff.lib``                          ``dpd_lane_tile_ff.lib``
Netlist with scan          ``dpd_adapter.v``, the tiles as instances       ``dpd_lane_tile.v``
Parasitics                 ``dpd_adapter.spef``, the top's own wires       ``dpd_lane_tile.spef``
Constraints, SS and FF     ``dpd_adapter_func_ss.sdc``,                    ``dpd_lane_tile_func_ss.sdc``,
                           ``dpd_adapter_func_ff.sdc``,                    ``dpd_lane_tile_func_ff.sdc``,
                           ``dpd_adapter_shift_ss.sdc``,                   ``dpd_lane_tile_shift_ss.sdc``,
                           ``dpd_adapter_shift_ff.sdc``                    ``dpd_lane_tile_shift_ff.sdc``
Placement script           ``dpd_adapter_placement.tcl``                   ``dpd_lane_tile_placement.tcl``
=========================  ==============================================  ==============================================

Each Liberty view is written in a session with only its own corner loaded,
from constraints without the clock port's driving cell. The liberty views
check (``checks/liberty_views.tcl``) holds 60 port arcs of each level's
views at SS, TT and FF against flat timing of the routed level within
2 ps; in run R44 no arc differed by more than 0.55 ps in the tile
(``lane_g[7]``, late clock to output, fall, SS) and 0.66 ps at the top
(``coef_data[7]``, the same arc). The GDS holds each SRAM macro as an empty
cell of its own name, since the kit gives them as abstracts only, so the
chip's GDS merge must supply their layout. The netlist holds no fill, tap or
decap cells. The LEF view is checked by ``checks/lef_view.tcl`` for pin
sides, west pin order and obstructed layers (M1 to M7 at the top, M1 to M6
in the tile). The top's netlist and SPEF stop at the tiles' pins, so a chip
that reads them needs the tile's netlist and SPEF read once for each of the
eight instances, as flat timing does.

1.2 Release 3.0
---------------

Release 3.0 is delivered as one hard macro named ``dpd_adapter``, the top
level, with the eight lane tiles inside it. The chip places, powers and
times the top. The top's netlist holds the tiles as the eight instances
``lane[0].u_tile`` to ``lane[7].u_tile`` of the module ``dpd_lane_tile``, in
the generate block ``lane``. Tiles 0 to 3 form column A, west of the spine,
in the orientation R0, and tiles 4 to 7 form column B, east of it, mirrored
about the y axis (MY). One tile layout serves all eight instances.

The views of both levels are built by ``make signoff`` from a clean
checkout, the top's into ``build/dpd_adapter/views/`` and the tile's into
``build/dpd_lane_tile/views/``, and they are listed in the following table.
The views of release 3.0 come from the release run R40.

=========================  ==============================================  ==============================================
View                       Top                                             Tile
=========================  ==============================================  ==============================================
Layout, cells merged       ``dpd_adapter.gds``, the tiles merged           ``dpd_lane_tile.gds``
Abstract                   ``dpd_adapter.lef``                             ``dpd_lane_tile.lef``
Timing, SS, TT and FF      ``dpd_adapter_ss.lib``,                         ``dpd_lane_tile_ss.lib``,
                           ``dpd_adapter_tt.lib``,                         ``dpd_lane_tile_tt.lib``,
                           ``dpd_adapter_ff.lib``                          ``dpd_lane_tile_ff.lib``
Netlist with scan          ``dpd_adapter.v``, the tiles as instances       ``dpd_lane_tile.v``
Parasitics                 ``dpd_adapter.spef``, the top's own wires       ``dpd_lane_tile.spef``
Constraints, SS and FF     ``dpd_adapter_func_ss.sdc``,                    ``dpd_lane_tile_func_ss.sdc``,
                           ``dpd_adapter_func_ff.sdc``,                    ``dpd_lane_tile_func_ff.sdc``,
                           ``dpd_adapter_shift_ss.sdc``,                   ``dpd_lane_tile_shift_ss.sdc``,
                           ``dpd_adapter_shift_ff.sdc``                    ``dpd_lane_tile_shift_ff.sdc``
Placement script           ``dpd_adapter_placement.tcl``                   ``dpd_lane_tile_placement.tcl``
=========================  ==============================================  ==============================================

The top's netlist and SPEF stop at the tiles' pins. A chip that reads the
block's netlist and parasitics therefore needs the tile's netlist and SPEF
as well, read once for each of the eight instances. The top's layout and
sign-off read the tile's LEF, GDS and Liberty views, and the top is timed at
SS, TT and FF, so the tile's Liberty is written at all three corners, each
from the tile's final layout in a session with only its own corner loaded
and from constraints without the clock port's driving cell.

The sign-off command times the top with the tile's Liberty views and not
flat. The project's flat timing script reads each level's final netlist and
SPEF, the tile's once per instance, and times the whole block at SS and FF in
both modes with 5% OCV. It fails on negative slack, an unconstrained
endpoint or a missing file, and it reports the skew and the insertion delay
at the port registers and between the levels. A chip that times the block
flat reads the same files in the same way.

The block's ports, pin order and pin sides are those of release 2.1 (sections
2.2 and 7), and so are its port budgets. The outline is 174.798 by
244.620 um (section 2.1), larger than that of release 2.1, so release 3.0
does not take the place of release 2.1 in the chip's floorplan without a
change there. The static IR drop is shared between the levels, and section
5 gives the share that the chip sees.

1.3 Release 2.1
---------------

The views of release 2.1 are built by ``make eco2`` from a clean checkout of
its release commit c4b1d01 into ``build/dpd_adapter_eco2/views/``, with the
files listed in the following table. The same make first builds release 2.0, whose views ``make views``
writes into ``build/dpd_adapter/views/``. The views of releases 1.0 and 1.1
are built from their own release commits (section 11).

=========================  ========================================================
View                       File
=========================  ========================================================
Layout, cells merged       ``dpd_adapter.gds``
Abstract                   ``dpd_adapter.lef``
Timing, SS 0.63 V 100 C    ``dpd_adapter_ss.lib``
Timing, FF                 ``dpd_adapter_ff.lib``
Netlist with scan          ``dpd_adapter.v``
Parasitics                 ``dpd_adapter.spef``
Constraints, SS            ``dpd_adapter_func_ss.sdc``, ``dpd_adapter_shift_ss.sdc``
Constraints, FF            ``dpd_adapter_func_ff.sdc``, ``dpd_adapter_shift_ff.sdc``
Placement script           ``dpd_adapter_placement.tcl``
=========================  ========================================================

Each Liberty view is written in a session with only its own corner loaded and
from constraints without the port driving cells, so the clock-to-output of the
fast view is the fast corner's own. Both Liberty views are timed on the
parasitics of the SPEF view, with no extraction of their own. The setup and
hold constraints of a view already include the 5% derates, and its delays do
not, so the chip must derate the delays of the block's instance as it derates
its own cells, and not its timing checks. ``checks/liberty_views.tcl`` holds
named port arcs of both views to flat timing of the routed block within 2 ps.
The SRAM macros have typical views only, so every timing figure that involves
them is an estimate.

The constraints of each mode are written for each corner, because the port
delays are numbers: each budget plus the clock's arrival at the block's
registers at that corner, with the reconvergence credit that the working
constraints give. They read without the sign-off installation that the
working constraints in ``constraints/`` source, and the views stage fails
unless every port's setup and hold slack from them equals that from the
working constraints within 0.01 ps.

The placement script puts each lane's pipeline, accumulator and bank-port
registers and the west port registers on their final sites with their
orientation. It uses ``place_inst`` alone, with the status FIRM. Before it is
sourced in a flat run, ``dpd_adapter_prefix`` must be set to the block's
instance path with its divider and ``dpd_adapter_origin`` to the lower left
corner of the block's die in um.

The Liberty views were compared with flat timing of the routed block by
``checks/liberty_views.tcl`` on the layout of release 2.0 (R26), each corner
in sessions of its own, for the port arcs in the following table, in ps,
with one edge of each arc. The check covers both edges, and no arc differed
by more than 0.86 ps (``coef_data[7]``, late clock to output, fall, at SS).

=================  =============================  ============  =========  ============  =========
Port               Arc                            SS, Liberty   SS, flat   FF, Liberty   FF, flat
=================  =============================  ============  =========  ============  =========
``cap_data[5]``    Setup, rise                    -133.48       -133.48    -81.67        -81.67
``cap_data[5]``    Hold, rise                     211.96        211.96     122.88        122.88
``tdd_tx_strobe``  Setup, rise                    -114.29       -114.29    -73.10        -73.10
``tdd_tx_strobe``  Hold, rise                     194.77        194.78     115.84        115.84
``hwdata[3]``      Setup, rise                    47.75         47.75      21.86         21.86
``hwdata[3]``      Hold, rise                     -5.16         -5.16      0.13          0.13
``coef_data[7]``   Clock to output, late, fall    467.95        467.10     254.64        254.49
``coef_data[7]``   Clock to output, early, rise   402.27        402.42     219.84        219.91
``hrdata[3]``      Clock to output, late, fall    223.63        223.45     115.91        115.83
``hrdata[3]``      Clock to output, early, rise   195.89        195.90     99.02         99.03
=================  =============================  ============  =========  ============  =========

The clock-to-output arcs differ most, because the view reads them between
its table points at the 4 fF load and derates them as a whole.

The kit's cells are merged into the GDS. The kit gives the SRAM macros as
abstracts without drawn layout, so each macro stands in the GDS as an empty
cell of its own name at its placement, and the chip's GDS merge must supply
the memories' layout. For the same reason DRC and LVS took them as black
boxes with their LEF pins (R26). The kit has one set of extraction rules, so
one SPEF serves both corners. The placement script places each lane's
bank-port, pipeline and accumulator registers as bit-ordered columns facing
its banks' data pins, and the west port registers in pin order, as the
layout of run R26 has them.

2 Outline and Orientation
=========================

2.1 Outline
-----------

The outline of releases 1.0 to 2.1 is listed in the following table. It was
frozen with the RTL, and releases 2.0 and 2.1 keep it. Coordinates in this
document run east from the west edge (x) and north from the south edge (y).

============  ===============================================  ======
Item          Value                                            Source
============  ===============================================  ======
Die           149.148 um wide, 208.710 um tall                 R21
Die area      31,128.7 um2                                     R21
Aspect ratio  1.399, west edge long                            R21
Core          765 rows of 2,722 sites, 146.988 by 206.550 um,  R21
              inset 1.08 um from every edge
Core area     30,360.4 um2                                     R21
Utilization   63.5% of the core, cells and macros              R26
Origin        South-west corner of the die                     R21
Orientation   R0, unmirrored                                   R21
============  ===============================================  ======

The west edge abuts the east edge of the DFE neighbor. The west pins follow
the neighbor's order from the north end, so every copy is placed unmirrored.
A mirror about the x axis would reverse that order, and a mirror about the y
axis would put the pins on the east edge. The north and east edges carry no
pins.

Release 3.0 has a larger outline, listed in the following table. It is set
for 64% overall utilization at the area of the RTL freeze, so the die is at
most 42,808 um2, and the tile is at most 61.992 um wide (DPD Adapter Block
Specification, section 7.1). The orientation and the rules above stay as
they are.

============  ===================================================  =============
Item          Value                                                Source
============  ===================================================  =============
Die           174.798 um wide, 244.620 um tall                     R39
Die area      42,759.1 um2, against a bound of 42,808 um2          R39
Aspect ratio  1.399, west edge long                                R39
Core          898 rows of 3,197 sites, 172.638 by 242.460 um,      R39
              inset 1.08 um from every edge
Utilization   64.2% overall, cells of both levels and macros       R39
Tiles         Eight of 61.992 by 48.330 um, in two columns of      R39
              four, column A R0 and column B MY
Orientation   R0, unmirrored                                       Specification
============  ===================================================  =============

2.2 Pins
--------

The signal pins are listed by edge and group in the following table. Every
pin is 0.024 um wide and reaches 0.084 um into the block from the die edge.
The positions follow from the floorplan script on the frozen outline (R21),
and the frozen check of R26 found every pin of release 2.0 equal to that of
release 1.1 in layer, shape, position and order.

=====  ==================  =====================================================  =====  ================  ========
Edge   Group               Pins, in order along the edge                          Layer  Centres (um)      Pitch
=====  ==================  =====================================================  =====  ================  ========
West   Neighbor            From the north end: ``coef_commit``,                   M4     y = 201.468 down  0.912 um
                           ``coef_valid``, ``coef_beat[2]`` to ``coef_beat[0]``,         to 7.212
                           ``coef_data[143]`` to ``coef_data[0]``,
                           ``cap_valid``, ``cap_data[63]`` to ``cap_data[0]``
                           (214 pins)
South  Slot timing         From the west end: ``tdd_tx_strobe``,                  M5     x = 30.300 to     0.720 um
                           ``tdd_rx_strobe``, ``temp_code[0]`` to                        39.660
                           ``temp_code[11]`` (14 pins)
South  Register bus        ``hclk``, ``hresetn``, ``hsel``, ``haddr[0]`` to       M5     x = 40.380 to     0.720 um
                           ``haddr[11]``, ``htrans[0:1]``, ``hwrite``,                   108.780
                           ``hsize[0:2]``, ``hburst[0:2]``, ``hprot[0:3]``,
                           ``hwdata[0]`` to ``hwdata[31]``, ``hready``,
                           ``hreadyout``, ``hresp``, ``hrdata[0]`` to
                           ``hrdata[31]``, ``irq`` (96 pins)
South  Test, clock, reset  ``clk_core``, ``rst_core_n``, ``scan_en``,             M5     x = 109.500 to    0.720 um
                           ``scan_mode``, ``scan_in[0]`` to ``scan_in[23]``,             146.220
                           ``scan_out[0]`` to ``scan_out[23]`` (52 pins)
=====  ==================  =====================================================  =====  ================  ========

The supply pins are the M7 straps of section 5. No signal pin or wire of the
block lies on M8 or M9 (R26).

Release 3.0 keeps the edge, group, layer, shape and order of every pin, and
its positions move with the larger die. They are listed in the following
table as the final layout of run R39 has them, which is the closure's pin
placement. They were first read from trial T1 of run R38, and the pin
placement has not changed since.

=====  ==================  =========  =====  =================================  ========
Edge   Group               Pins       Layer  Centres (um)                       Pitch
=====  ==================  =========  =====  =================================  ========
West   Neighbor            214        M4     y = 239.868 (``coef_commit``)      1.104 um
                                             down to 4.716 (``cap_data[0]``)
South  Slot timing         14         M5     x = 37.212 to 47.820               0.816 um
South  Register bus        96         M5     x = 48.636 to 126.156              0.816 um
South  Test, clock, reset  52         M5     x = 126.972 to 168.588             0.816 um
=====  ==================  =========  =====  =================================  ========

The south pins form one row from ``tdd_tx_strobe`` to ``scan_out[23]``, in
the order of release 2.1.

2.3 Keep-outs
-------------

The keep-outs that the chip must respect are listed in the following table.

=========================  ========================================================
Area                       Rule
=========================  ========================================================
M1 to M7 over the outline  Obstructed in the abstract. Chip wires cross the block
                           on M8 and M9 only.
West edge                  Abutted to the DFE neighbor without a gap. The 270 ps
                           port budgets assume that abutment.
South edge                 The chip reaches the 162 south pins on M5 from the south
                           and must leave room for those wires.
North and east edges       No pins. Chip cells and wires may come up to the edge.
Around the block           No halo is needed. The block's rows and taps lie inside
                           the core, which stops 1.08 um inside every edge, and the
                           1 um keep-outs of its macros lie inside the outline.
=========================  ========================================================

3 Clocks
========

The two clocks are listed in the following table. Both pins lie on the south
edge on M5. The mean is the arrival of the clock at the block's registers on
port paths, counted from the clock pin, at sign-off (R26).

==============  ============  ==========  ==========================  ============  ==========  =========  ========  ========
Clock           Port          Pin x (um)  Source                      Frequency     Setup unc.  Hold unc.  Mean, SS  Mean, FF
==============  ============  ==========  ==========================  ============  ==========  =========  ========  ========
``clk_core``    ``clk_core``  109.500     Radio unit's sample clock,  1474.56 MHz   20 ps       8 ps       351 ps    192 ps
                                          three times 491.52 MS/s     (678.168 ps)
``clk_fabric``  ``hclk``      40.380      Fabric clock of the         400 MHz       75 ps       8 ps       91 ps     48 ps
                                          register bus                (2.5 ns)
==============  ============  ==========  ==========================  ============  ==========  =========  ========  ========

The two clocks are asynchronous to each other, and the chip must not relate
them. Every crossing between them lies inside the block, through two-stage
synchronizers and a four-phase request and acknowledge handshake, and the
constraints bound each crossing path to one period of its destination clock.

The port budgets of section 7 count from the mean arrival of the port's
clock at the block's registers, not from the clock pin. The chip's tree may
therefore have any insertion delay up to the block's clock pin, as long as
the registers at the other end of each port path see the clock at the same
mean arrival. The port registers of ``clk_core`` lie within 13.7 ps of their
mean at SS, against a limit of 5% of the period (33.9 ps), and those of
``clk_fabric`` within 1.7 ps (R26). The clock-pin slew inside the block is at
most 24.0 ps at the typical corner (R26).

In release 3.0 the pin ``clk_core`` lies at x = 126.972 um and ``hclk`` at
x = 48.636 um (section 2.2). Each tile builds its own tree of SLVT buffers
from its clock pin, and the top's tree drives the eight tile clock pins with
the top's own sinks, balancing the flops of both levels. The port budgets
count from the same mean arrival as in release 2.1. In the flat timing of
run R39, which reads the final netlist and parasitics of both levels, the
mean arrival at the tiles' flops less that at the top's flops is
+2.2 ps at SS and +7.8 ps at FF. The port registers of ``clk_core`` lie
between -17.0 and +12.6 ps about their mean at SS and between -16.1 and
+6.8 ps at FF, against a limit of 33.9 ps.

In scan shift the tester drives both clock ports at 10 ns (100 MHz) from one
source. The two clocks keep their names and are timed as synchronous, from
one edge at the block's pins, so any skew that the chip adds between the two
pins in shift must be covered by the chip's own shift timing.

4 Resets
========

The two resets are listed in the following table. Every register behind
either reset takes it synchronously, because the kit's scan flops have no
asynchronous clear, so both clocks must run during a reset.

==============  ==============  ==========================================  =======================
Reset           Domain          Assertion and release                       Minimum length
==============  ==============  ==========================================  =======================
``rst_core_n``  ``clk_core``    May change at any time. Both edges pass a   36 core cycles and 10
                                two-stage synchronizer and act from the     fabric cycles (25 ns at
                                third core clock edge.                      the rated clocks), both
                                                                            clocks running
``hresetn``     ``clk_fabric``  Released synchronously to ``hclk`` by the   36 core cycles and 10
                                bus, and timed as an input of the register  fabric cycles (25 ns at
                                bus.                                        the rated clocks), both
                                                                            clocks running
==============  ==============  ==========================================  =======================

The minimum length covers the two synchronizer stages of the other domain's
view of the reset state, the four-phase handshake and the longest pipeline
that must drain. In release 3.0 each tile takes the synchronized core reset
at one register of its own, so the tiles leave reset one core cycle after the
top, inside the same minimum length. In scan shift (``scan_mode`` at 1) the synchronizer of
``rst_core_n`` passes the port straight through.

The effect of each reset alone, and the first access after it, are listed
in the following table. No port accepts a transfer while the logic behind it
is in reset.

===========  ================================================  ================================================
Reset alone  Effect                                            First access after release
===========  ================================================  ================================================
Core         Stops any update, capture, drift step and         Register transfers may still get ERROR for up to
             coefficient transfer, clears every core register  16 fabric cycles (40 ns), until the core's state
             to its reset value and leaves the covariance      has passed two synchronizer stages. The engine
             undefined. While the core is in reset every       then takes no half until a restart has finished
             register transfer ends with an ERROR response,    and STATUS shows INITIALIZED. The restart sends
             ``coef_valid`` and ``coef_commit`` are low from   the identity set (c_0 = 1, every other
             the third core clock edge, and capture beats are  coefficient 0) to the neighbor. Captures fill
             ignored.                                          half 0 first.
Fabric       Clears the register-bus slave and its half of     A transfer in the first ``hclk`` cycle after
             the crossing. The core carries on with its        release is taken. The core side accepts no new
             updates, captures and coefficient sets.           request until it has seen the request level low.
===========  ================================================  ================================================

5 Power
=======

The block has one supply pair, VDD and VSS, whose pins are vertical M7
straps over the full height of the core. The straps are listed in the
following table, as the grid script places them on the frozen outline (R21).
Within each pair the VSS strap lies west of the VDD strap, 0.160 um apart.

===  =====  ======  ========  =======  ===============  ===================
Net  Layer  Straps  Width     Pitch    First centre, x  Extent, y
===  =====  ======  ========  =======  ===============  ===================
VSS  M7     14      0.544 um  10.8 um  3.080 um         1.071 to 207.639 um
VDD  M7     14      0.544 um  10.8 um  3.784 um         1.071 to 207.639 um
===  =====  ======  ========  =======  ===============  ===================

Inside the block the cells take their supply from M1 and M2 rails, which M5
and M6 straps at a pitch of 5.4 um take up to the M7 straps. The macros'
supply pins are M4 stripes, reached by M5 straps at 2.16 um over each macro.
M8 and M9 carry nothing of the block. The chip's horizontal M8 straps cross
the M7 straps and connect to each strap of their own net with V7 vias, and
the chip's M9 lies above them.

The power figures are listed in the following table. Power and IR drop were
computed at the typical corner (0.7 V) in functional mode, on the activity of
the bench's workload run, which runs without cell delays and so leaves out
glitch power. The macros' power is what their typical views state plus the
figure that the specification adds to each instance, so every figure below
is an estimate.

===========================  =========================  =============
Figure                       Value                      Source
===========================  =========================  =============
Covariance banks, each of 8  1.5 mW, 12.0 mW in all     Specification
Capture banks, each of 4     1.8 mW, 7.2 mW in all      Specification
Slope table                  0.5 mW                     Specification
Block power, workload        158.3 mW (estimate)        R26
Of which in the macros       104.8 mW (estimate)        R26
Static IR drop, VDD          1.26%, 8.8 mV (estimate)   R26
Static IR drop, VSS          1.44%, 10.1 mV (estimate)  R26
===========================  =========================  =============

The block's drop was computed with every M7 strap held at the ideal supply
over its whole length. The drop of the chip's grid from its supply down to
those straps, V7 vias included, comes on top, because the drops of the
levels add. The limit of 3% per rail is shared between the levels, so the
chip's grid may drop at most 1.74% (12.2 mV) on VDD and 1.56% (10.9 mV) on
VSS at the block's straps. The more of the chip's M8 straps cross the block,
the nearer the block's straps come to the ideal supply of its own figure.

In release 3.0 the block's supply pins are again vertical M7 straps over the
whole core height, 0.544 um wide and in pairs at a pitch of 10.8 um, and
they also feed the tiles through the tiles' M6 supply pins. The block uses
no M8 or M9, so the chip's M8 and M9 grid must join the M7 straps by vias,
as for release 2.1. The straps are listed in the following table as the
final layout of run R39 has them, the same as on trial T1 of run R38.
Within each pair the VSS strap lies west of the VDD strap, 0.160 um apart.

===  =====  ======  ========  =======  ===============  ===================
Net  Layer  Straps  Width     Pitch    First centre, x  Extent, y
===  =====  ======  ========  =======  ===============  ===================
VSS  M7     16      0.544 um  10.8 um  3.080 um         1.071 to 243.549 um
VDD  M7     16      0.544 um  10.8 um  3.784 um         1.071 to 243.549 um
===  =====  ======  ========  =======  ===============  ===================

The block's own drop is the sum of two levels, and the limit of 3% per rail
is shared between them as listed in the following table (DPD Adapter Block
Specification, section 7.5). Each level's figure is computed with its supply
pins held at the ideal supply, at TT on the bench's workload, and rests on
the SRAMs' typical-only views, so it is an estimate.

=====  ==========================  ==============================  =====  ======================================
Level  From                        To                              Limit  Run R39
=====  ==========================  ==============================  =====  ======================================
Tile   Its M6 supply pins          Its cells and its bank          1.5%   0.65% (4.5 mV)
Top    The block's M7 straps       Its cells, its macros and the   1.5%   1.45% (10.1 mV) on VDD,
                                   tiles' M6 supply pins                  1.39% (9.7 mV) on VSS
Block  The block's M7 straps       Every cell and macro            3%     The sum of the two levels
=====  ==========================  ==============================  =====  ======================================

By these limits a cell in a tile may see up to 3% per rail below the
block's M7 straps, and the drop of the chip's grid down to the straps, V7
vias included, comes on top of it. Before the closure, on the layout of run
R35, the top read 5.94% on VDD and 6.76% on VSS at the slope table (run
R37), and the closure's grid centres the slope table on an M7 pair and adds
M5 pairs in the two west strips for that reason.

Each tile draws its own run's power, 17.17 mW at TT on the bench's workload
in run R35 and 17.15 mW in run R39. The top's power check
read 182.9 mW in run R39, with each tile counted at the power of its own
run and each SRAM of the top by its Liberty view and the specification's
figure (1.8 mW a capture bank, 0.5 mW the slope table). On the layout of
run R35 it read 45.35 mW (run R37), because the tiles were then counted by
their Liberty view alone, which states no power. All these figures are
estimates. Release 3.1 lowers them to 13.03 mW a tile and 126.8 mW for the
top (run R44), against goals of 13.5 and 135 mW (section 11).

6 Scan
======

The scan structure of release 2.1 is listed in the following table. The
chains are stitched by place after a first global placement.

==============  =============================================================
Item            Value
==============  =============================================================
Chains          24, from ``scan_in[i]`` to ``scan_out[i]``
Lengths         675 and 676 flops, within 0.15% of each other (R26)
Flops           Every flop of the chains is the kit's scan flop, which has
                a QN output only
Spare flops     The 200 spare flops of section 9 are in no chain
Lockup latches  A low-transparent latch on the launching clock in each
                chain that passes from ``clk_fabric`` registers to
                ``clk_core`` registers. A chain changes domain once at
                most.
Clock gates     Kit ICG cells with their test enable on ``scan_en``, so
                every gate is open in shift
Core reset      ``scan_mode`` at 1 passes ``rst_core_n`` straight to the core
Shift clock     10 ns (100 MHz) on both clock ports from one source
==============  =============================================================

Each flop passes its QN output to the SI input of the next, so every flop of
a chain inverts. A chain passes its pattern inverted when it holds an odd
number of inverting stages, counting its flops and any inverter that repair
put on the chain, and true otherwise. ``checks/scan_shift.py`` shifts
patterns through every chain of the final netlist in simulation and prints
the length and polarity of each. It passed on the layout of R26.

Release 3.0 keeps the 24 chains, the scan ports and the shift mode. Chain k
starts at ``scan_in[k]`` and ends at ``scan_out[k]``, and in its middle it
takes one of the three segments of tile k div 3, between the two flops of
the top nearest the tile's scan pins. Each tile segment holds 602 flops,
and the whole chains hold 944 and 945 flops (run R35), within 2% of each
other. A chain that changes clock domain does so once, through a lockup
latch at the top. The polarity of each chain is not yet listed here.

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[23:0]`` and
``scan_out[23:0]``, at the east end of the south edge (section 2.2). The
shift-mode constraints are listed in the following table. In functional
mode the chip must hold ``scan_en`` and ``scan_mode`` at 0, and the scan
ports are then timed on ``clk_core`` at 370 ps.

==================  ====================================================
Item                Shift mode
==================  ====================================================
Case analysis       ``scan_en`` = 1, ``scan_mode`` = 1
Clocks              Both at 10 ns, timed as synchronous
Uncertainty         20 ps setup and 8 ps hold on ``clk_core``, 75 ps and
                    8 ps on ``clk_fabric``
Inputs and outputs  Every port 3.0 ns at most and 0 ns at least, counted
                    from the mean clock arrival
Core reset          ``rst_core_n`` is an input on ``clk_core``
==================  ====================================================

7 Port Budgets
==============

The port budgets that the DFE neighbor, the timing unit and the register-bus
fabric must meet are listed in the following table. They hold at SS in
functional mode and count from the mean arrival of the port's clock at the
block's registers (section 3). An input budget is the latest arrival of the
data at the block's pin. An output budget is the time left to the receiver
from the block's pin to its own registers, so the block delivers the output
at its pin by the period less the budget and the setup uncertainty.

==================  =====================================  ====  ==============  ========  ====  ===================  ===============
Group               Ports                                  Dir   Clock           Max       Min   Block's side         Counterpart
==================  =====================================  ====  ==============  ========  ====  ===================  ===============
Capture input       ``cap_valid``, ``cap_data[63:0]``      in    ``clk_core``    270 ps    0 ps  388.2 ps from the    DFE neighbor
                                                                                                 pin to the register
Coefficient output  ``coef_valid``, ``coef_beat[2:0]``,    out   ``clk_core``    270 ps    0 ps  At the pin by        DFE neighbor
                    ``coef_data[143:0]``, ``coef_commit``                                        388.2 ps
Slot, temperature   ``tdd_tx_strobe``, ``tdd_rx_strobe``,  in    ``clk_core``    370 ps    0 ps  288.2 ps from the    Timing unit
                    ``temp_code[11:0]``                                                          pin to the register
Register bus in     ``hresetn``, ``hsel``, ``haddr``,      in    ``clk_fabric``  1.25 ns   0 ps  1175 ps from the     Bus fabric
                    ``htrans``, ``hwrite``, ``hsize``,                                           pin to the register
                    ``hburst``, ``hprot``, ``hwdata``,
                    ``hready``
Register bus out    ``hreadyout``, ``hresp``, ``hrdata``,  out   ``clk_fabric``  1.25 ns   0 ps  At the pin by        Bus fabric
                    ``irq``                                                                      1175 ps
Test                ``scan_en``, ``scan_mode``,            both  ``clk_core``    370 ps    0 ps  Held static in       Test controller
                    ``scan_in``, ``scan_out``                                                    functional mode
Core reset          ``rst_core_n``                         in    none            678.2 ps  none  To the synchronizer  Reset source
                                                                                                 only
==================  =====================================  ====  ==============  ========  ====  ===================  ===============

The block's side is the period less the budget and the setup uncertainty
(678.168 - 270 - 20 = 388.2 ps, 678.168 - 370 - 20 = 288.2 ps and
2500 - 1250 - 75 = 1175 ps). Every ``clk_core`` input and output passes
exactly one register between the pin and the logic, so the budgets bind only
that register. Every setup and hold check passed at sign-off in both modes
at SS and FF (R26). Release 3.0 keeps these budgets, drivers and loads at
its ports, and its port registers stay in the top.

The minimum delays are 0 ps. An input may change from the mean clock arrival
on, and the block covers its own hold with 8 ps of uncertainty. An output
changes no earlier than the mean clock arrival, so the receiver's registers,
with the clock at the same mean arrival, must have their hold time covered by
their own wire. ``rst_core_n`` is asynchronous. Its path is bounded to one
core period from the pin to the first stage of its synchronizer and has no
hold check.

The budgets hold with the drivers and loads of the following table.

============  =====================================================
Item          Value
============  =====================================================
Input driver  ``BUFx2_ASAP7_75t_R`` on every input, clocks included
Output load   4 fF on every output
============  =====================================================

In scan shift every port has 3.0 ns at most and 0 ns at least on its clock
at 10 ns (section 6).

8 Software Rules
================

8.1 Start-up
------------

After both resets the software brings the block up in the following order:

1. Write CONFIG (s, b_3, b_5, b_7 and UPDATES) and P0.
2. Write the slope table, if drift steps will be used.
3. Write RESTART in CMD and wait for INITIALIZED in STATUS. The restart sets
   the covariance to p0 I (p0 = P0 / 256) and the coefficients to the
   identity set, and sends that set with a commit.
4. Write CTRL with ENABLE, and with AUTO_ARM, DRIFT_AUTO and the interrupt
   enables as needed.
5. Write ARM in CMD. The capture starts at the next ``tdd_tx_strobe``.

8.2 Configuration
-----------------

The configuration fields are listed in the following table. CONFIG is
sampled when the engine takes a half, so a write applies to the next half
taken, and P0 is sampled when a restart starts.

==========  ========  =============  =========================================================
Field       Range     Reset          Rule
==========  ========  =============  =========================================================
S           4 to 12   8              Forgetting factor 1 - 2^-s. Values outside the range are
                                     clamped where used. Q is kept when s changes, and the
                                     first update of the next half uses the new s.
P0          16 bits   0x1000 (16.0)  Initial diagonal of the covariance, unsigned, in units
                                     of 2^-8.
B3, B5, B7  0 to 7    2, 4, 6        Scale the basis terms of orders 3, 5 and 7 by 2^b. The
                                     predistorter must apply the same shifts. Shifts too large
                                     for the drive saturate the product vector (section 10).
UPDATES     1 to 505  505            Updates per half. 0 and values above 505 are taken as
                                     505. A half of U updates takes about U times 540 core
                                     cycles, 366 ns each (R21), so 505 updates take 185 us.
                                     From release 3.0 on, the updates of one half launch every
                                     283 cycles (192 ns, R47), so 505 updates take about 97 us.
==========  ========  =============  =========================================================

8.3 Order Shifts and Operating Range
------------------------------------

The order shifts are set from the peak of the observation, A in dBFS. A is
the RMS drive level plus the crest factor of the observation, or the largest
sample of a capture read through ``CAP_DATA_LO`` and ``CAP_DATA_HI``. Each
shift is the largest value from 0 to 7 that keeps its order's peak term at
least 3 dB below full scale::

   b_k = min(7, max(0, floor((-k A - 3) / 6.02)))      k = 3, 5, 7

With this rule the least-squares coefficients of the model's synthetic
amplifier stay within half of the coefficient format from a full-scale peak
(-7.9 dBFS RMS) down to about -19 dBFS RMS (run R19). Below that, b_7 stays
at 7 and the order-7 coefficient grows past the format.

After a restart Q is p0 I, with p0 = P0 / 256, and each update can at most
multiply it by 1 + 2^-s, whatever the signal, apart from rounding. Its
diagonal therefore stays below 2^29, which is 6 dB under the limit of the
forgetting step, for N updates, and it cannot reach the limit before E
updates::

   N = ln(2^17 / P0) / ln(1 + 2^-s)
   E = ln(2^18 / P0) / ln(1 + 2^-s)

Each halving of P0 adds 2^s ln 2 updates to both counts (computed, not run).
The counts for the reset value of P0 (0x1000) are listed in the following
table with the figures of run R19 at two drive levels, an observation RMS of
-7.9 and -17.9 dBFS. The NMSE is that of the bit-exact model's fit after N
updates, with a plain floating-point RLS of the same samples in parentheses.

====  =========  ========  ======  ==================  ==============  ==============
s     N          Captures  E       First limited       NMSE at -7.9    NMSE at -17.9
                                   update              dBFS (dB)       dBFS (dB)
====  =========  ========  ======  ==================  ==============  ==============
4     57         1         69      71 and 70           -41.9 (-42.3)   -36.9 (-37.1)
8     888        2         1067    1142 and 1069       -45.9 (-45.9)   -37.0 (-37.0)
12    14,197     29        17037   18687 and 17044     -45.7 (-45.7)   -36.1 (-36.1)
====  =========  ========  ======  ==================  ==============  ==============

Captures count halves of 505 updates. Within N the model's fit stays within
0.4 dB of the floating-point RLS, and both are still converging.

No drive level and no order shift holds Q below the limit after E. The
steady Q is the inverse of the correlation of the 32 basis terms, and 20 of
its 32 eigenvalues lie below 2^-9 at a full-scale drive (25 at -17.9 dBFS).
They lie mostly in the order-1 taps of the band-limited observation, which no
order shift scales. Q therefore reached the limit within 10% of E at both
drive levels, and the limit then holds it. At s = 4 and 8 that happens in the
first or second capture after a restart, and at s = 12 after about 34
captures. The LIMIT flag is then the normal state and needs no action. With
the limit in force for 2,020 updates at s = 4 and 8, the model's fit reached
-50 to -56 dB with no negative alpha and no saturated entry of Q. At s = 8
that is 3.5 to 6.4 dB short of a floating-point RLS, whose inverse
correlation is not limited. The ALPHA_NEGATIVE flag, not LIMIT, marks a
covariance that has lost its definiteness, and a restart recovers it.

8.4 Flags
---------

The status flags that the software must act on are listed in the following
table. Each is sticky and cleared by writing 1.

==============  ===  ============================================================
Flag            Bit  Meaning and action
==============  ===  ============================================================
LIMIT           19   An update found a diagonal entry of Q at 2^30 or above and
                     left out the forgetting step. This is expected in silence at
                     small s, and the fit goes on when the signal returns. It
                     also appears where the inverse correlation of the signal
                     passes the limit of the stored Q, which costs accuracy
                     (section 10).
ALPHA_NEGATIVE  16   An update found a negative alpha, so Q has lost its
                     definiteness. ALPHA_NEG_COUNT counts these updates. A
                     restart recovers.
OVERRUN         17   A ``tdd_tx_strobe`` found the next half still full.
                     OVERRUN_COUNT counts the missed captures, and the capture
                     stays armed.
COMMIT          18   A coefficient set was sent. COMMIT_COUNT counts the sets.
==============  ===  ============================================================

8.5 Drift Step and Repeated Capture
-----------------------------------

A drift step is requested by DRIFT in CMD, or by ``tdd_rx_strobe`` with
DRIFT_AUTO set. It waits until the half in hand is finished, which takes up to
505 updates (185 us in release 2.1, about 99 us in release 3.0). It then moves
every coefficient by its slope times the change of the temperature code from
TEMP_REF, which holds the capture temperature of the last half taken or the
code of the last drift step. It sets TEMP_REF to the present code and sends a
coefficient set. A drift step needs neither ENABLE nor INITIALIZED.

Every half that is full, or being filled, when the step starts holds samples
of the old temperature, so the step discards it. A running capture stops and
its remaining beats are ignored, ARMED is set again, and the discarded
capture is repeated at the next ``tdd_tx_strobe``. Software that requests a
drift step must therefore expect a capture to be repeated. A
``tdd_tx_strobe`` in the cycle in which the step starts is ignored.
Release 1.0 leaves ARMED clear when the step starts in the cycle after a
capture's last beat with AUTO_ARM clear, and software on that release must
write ARM again after any drift step that it sees while manually armed
(section 11).

The slopes are written to SLOPE_I and SLOPE_Q, low word first, in units of
the coefficient c per step of the temperature code (Q-4.27, 23 bits).

8.6 Coefficients at the Predistorter
------------------------------------

The coefficient bus carries c = conj(w), where w is the fit's own
coefficient vector. The neighbor's predistorter must form the plain sum of
c_j times basis term j, with the order shifts b_3, b_5 and b_7 of CONFIG
applied to its basis as the block applies them. A predistorter that applied
w instead would mirror every phase correction. The beat order is given in
the DPD Adapter Interface, section 1.2. A set is sent after each processed
half, each restart and each drift step, and ``coef_commit`` in the cycle
after beat 7 tells the neighbor to swap to it. The coefficient registers and
the slope table use c too, so slopes measured on the predistorter's
coefficients are written as they are.

9 Spare Cells and Revision Field
================================

Release 2.0 carries 100 groups of spare cells and takes the version field of
ID from eight pairs of tie cells, so that a later fix of the function can be
made in the metal layers alone. The DPD Adapter Block Specification, section
9, gives the cells, the grid and the placement rules in full. Release 3.0
carries the same kinds of groups at both levels, 16 in each tile on a grid of
4 by 4 and 85 over the top's own regions, 213 in all, and keeps the eight
revision pairs in the top's south band, beside the read data register over the
read data pins east of the die's middle (specification, section 9.7). The five
groups with a flop on ``clk_fabric`` lie in the top's south band. The version
of release 3.0 is 0x05 (ID 0xD9DA_0508), and that of release 3.1 is 0x06 (ID
0xD9DA_0608). One layout serves all eight tiles, so a metal-only fix inside
the tile changes every copy.

9.1 Spare Groups
----------------

Each group (``spare[G].u_group``, G = 0 to 99) is one run of 15 RVT kit cells
in one row, 6.372 um wide. Its cells are listed in the following table.

================================  =======  ============================================
Cells                             Count    Connections in release 2.0
================================  =======  ============================================
NAND2, NOR2, inverter             2 each   Inputs tied low, outputs open
AOI22, OAI22, AO21, XOR2, buffer  1 each   Inputs tied low, outputs open
D flip-flop                       2        D tied low, QN open, clock pin on a clock
                                           tree
TIELO                             2        Each holds 13 inputs of its group low
================================  =======  ============================================

The gates are x1 cells except the XOR2 and the buffer, which are x2. The
flops (``DFFHQNx1_ASAP7_75t_R``) have no reset and no scan input.
``u_dff_0`` is clocked by ``clk_core`` in every group, and ``u_dff_1`` by
``clk_fabric`` (port ``hclk``) in groups 0 to 4 and by ``clk_core`` in the
others, so 195 spare flops are on ``clk_core`` and 5 on ``clk_fabric``. At SS
the spare flops see ``clk_core`` 330.0 to 358.0 ps after its pin, inside the
329.3 to 363.8 ps of all flops on that clock, and ``hclk`` 91.1 to 93.1 ps
after its pin (R26).

The groups lie on a grid of 10 columns and 10 rows over the core, at a pitch
of 14.70 um east and 20.66 um north, so that every point of the standard-cell
area lies within 15 um (Manhattan distance) of a whole group. The spare check
(``checks/ci_spares.tcl``) found the farthest point at x = 74.32 um,
y = 104.36 um, 14.30 um from a group (R26). The 20 groups whose grid points
fall on a macro or its 1 um halo sit on the nearest free run, up to 15.47 um
from their points. Groups 0 to 4 take the five points of the southernmost
row nearest the middle of the south edge. They lie in the row at
y = 11.34 um, between x = 34.7 and 99.8 um, near the register bus pins.

The map in the following figure is drawn by ``make picture`` from the final
DEF of R26. The SRAM macros are grey, the spare groups blue, the five groups
with a flop on ``hclk`` orange and the revision cells red, and each cross
marks a point of the grid.

.. figure:: images/spares.svg
   :width: 360px

   Spare groups and revision cells of release 2.0 (R26)

9.2 Revision Field
------------------

The version field of ID (bits 15:8) is driven by eight pairs of tie cells in
``u_registers.u_revision``. Bit K has the TIEHI cell ``u_bitK_hi`` and the
TIELO cell ``u_bitK_lo``. Its net ``version[K]`` is connected to one of them,
and the output of the other is open. Release 2.0 reads version 0x03 (ID
0xD9DA_0304), and release 2.1 version 0x04 (ID 0xD9DA_0404). The DPD
Adapter Interface, section 3.1, lists the version of each release and how a
bit is moved.

The pairs lie in the south band beside the ID read gates, at x = 44.8 to
48.2 um and y = 21.2 to 30.4 um. The two cells of each pair are 0.16 um
apart, and each pair lies within 0.81 um of the gate that reads its bit
(R26). The pairs are listed in the following table with the position that
the revision check (``checks/ci_revision.tcl``) reports and the cell that
drives each bit in release 2.0. Release 2.1 moves bits 0 and 1 to their
``_lo`` cells and bit 2 to its ``_hi`` cell.

===  ======  ======  ======================
Bit  x (um)  y (um)  Cell driving the net
===  ======  ======  ======================
0    48.01   21.46   ``u_bit0_hi``
1    48.01   21.20   ``u_bit1_hi``
2    48.22   30.11   ``u_bit2_lo``
3    46.49   21.46   ``u_bit3_lo``
4    44.77   24.70   ``u_bit4_lo``
5    46.17   21.46   ``u_bit5_lo``
6    47.20   21.46   ``u_bit6_lo``
7    48.11   30.38   ``u_bit7_lo``
===  ======  ======  ======================

9.3 Metal-Only Fix
------------------

A fix is made on the final layout of release 2.0, in wiring and vias on M1
to M7 alone. It may change the following connections:

* an input of a spare gate or flop, taken off its tie net and connected to
  the logic,
* an output of a spare gate or flop, connected to the logic,
* an input of a logic gate, moved to another net,
* a version net, moved from one cell of its pair to the other.

It adds, removes, moves and resizes no cell. It leaves the clock pin of every
spare flop as it is, so a spare flop keeps its clock, and a fix that needs a
flop on ``clk_fabric`` must take one of the five in groups 0 to 4. Every fix
sets a new version, so that software can tell it from release 2.0.

Release 2.1 was made by the following procedure, which a later fix follows.

1. The RTL, testbench, model and vector change is one patch under ``eco/``,
   which make applies to a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/``
   and ``design.json``. The repository's own files stay those of release
   2.0, so make still builds its layout. A reused spare flop is written in
   the patch as the spare instance itself, with its D taken from the new
   logic and its inverted output written out.
2. The patched copy is synthesized, and the sign-off command's rtl and equiv
   checks prove its netlist equal to the patched RTL before the layout is
   touched.
3. The routed netlist of release 2.0 is read for the pins that the change
   moves, since synthesis merges decodes into other gates, and for the spare
   groups within reach. The spare cells taken, and the net of each of their
   pins, are one list (``eco/dpd_adapter_eco2.spares``).
4. The eco stage (``flow/eco2.tcl``) reads release 2.0's final database, as
   the head's flow rebuilds it, finds the moved pins by structure, connects
   the listed spare pins, moves the version nets, removes the wires of the
   touched nets alone and routes them again, and stops if any cell was
   added, moved or resized. The finish and views stages then write every
   hand-off view.
5. The sign-off configuration of the fix (``signoff/dpd_adapter_eco2.toml``)
   holds the limits of the block unchanged. Its ``[frozen]`` table starts
   from release 2.0's final DEF and keeps ``base_layers``, ``ports``,
   ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``,
   and its goals allow no cell added, removed, resized or moved and bound
   the rerouted nets by the count of a trial run.
6. The spare check holds the listed pins to the list and every other spare
   to its release 2.0 connections, and the revision check compares the
   layout's version with the patched testbench's ID. ``make signoff`` signs
   off releases 2.0 and 2.1 in one run.

A chip takes the fix by swapping the views, and the base layers of release
2.0 stand.

9.4 Spares Taken by Release 2.1
-------------------------------

Release 2.1 takes four cells of group 12, which lies 3 um from the drift
step's control logic at x = 34.7 to 40.9 um, y = 31.9 um. They are listed
in the following table. The other 11 cells of group 12 and the 99 other
groups stay as release 2.0 left them, so every point of the standard-cell
area still lies within 14.38 um of a whole group (R29).

==================================  ==========================================
Cell                                Use in release 2.1
==================================  ==========================================
``spare[12].u_group.u_nand2_0``     Half taken or TEMP_REF written
``spare[12].u_group.u_oai22``       Next reference-valid state, cleared by the
                                    core reset
``spare[12].u_group.u_dff_0``       Reference-valid state, on ``clk_core``
``spare[12].u_group.u_ao21``        A drift step starts only with a valid
                                    reference
==================================  ==========================================

The fix also moves two inputs of the T_ref load logic from the decode of a
drift step's last write to the register of its first cycle, which needs no
spare cell, and moves version bits 0 and 1 to their TIELO cells and bit 2 to
its TIEHI cell. The map in the following figure is drawn by
``make eco2-picture`` from the final DEF of release 2.1, with group 12 in
green.

.. figure:: images/spares_2_1.svg
   :width: 360px

   Spare groups of release 2.1, group 12 taken (R29)

10 Known Limits
===============

The block has the following known limits:

* Four of the 50 mutants of the sign-off command's mutant check survive the
  bench, within its bars, because no input within the specification shows
  them at the ports. The README gives each one and its cause.
* The fit tracks a floating-point RLS only at s = 12 on the model's tracking
  check. At s = 4 the window of 16 samples is too short for 32 terms, and the
  floating-point RLS itself diverges. At s = 8 the inverse correlation passes
  the limit of the stored Q, so the limited updates leave a coefficient error
  of 2.0e-2 to 2.4e-2 against a bar of 1e-2. No drive level or order shift
  keeps Q below its limit for long (section 8.3, run R19).
* The limit on Q does not cover a saturated basis or product vector. With
  order shifts too large for the drive (b = 3, 5, 7 at a full-scale peak), g
  saturates, and Q can still turn indefinite and saturate. ALPHA_NEGATIVE
  reports it, and a restart recovers.
* The kit's SRAM views are typical-only. Every timing, power and IR-drop
  figure that involves the macros is an estimate, and the constraints derate
  the macros by 10% in place of 5%.
* At four lanes a ``tdd_rx_strobe`` less than about 150 cycles after a
  half's set delays the drift step that it requests, so the cycle of such a
  step is bounded, not fixed (DPD Adapter Block Specification, section 4.2).
  At eight lanes a drift step starts no earlier than 22 cycles after
  ``coef_commit`` of its half's set.
* The spare cells are RVT, at drive x1 except the XOR2 and the buffer, so
  they are slower than the LVT and SLVT cells that make up 59% of the block
  (R26). A fix on a ``clk_core`` path with little slack may not meet timing
  through them, and the worst setup slack is +19.9 ps (R26).
* A whole group lies within 15 um of every point of the standard-cell area,
  and each group holds 13 gates and 2 flops. A fix that needs more cells
  than the groups near its logic must take them from farther away.
* Only five spare flops are on ``clk_fabric``, all in the south row (groups
  0 to 4, x = 34.7 to 99.8 um). A fix of the register bus slave that needs
  more flops on that clock cannot be made in metal.
* The spare flops have no reset and are in no scan chain. A reused flop that
  needs a reset must take it through a spare gate on its D input, and scan
  does not test it.
* The reference-valid flop of release 2.1 and its gates are in no scan
  chain, so scan does not test them.
* The eco stage finds the pins that it moves by the structure of release
  2.0's routed netlist. It stops if that structure is not found, so a
  change of synthesis or of the layout of release 2.0 needs the pins read
  again.

11 Revisions
============

The releases of the block are listed in the following table. Software tells
them apart by the version field of ID.

=======  ===========  ===========================================  ==============================================
Release  ID           Change for software                          Change for the chip
=======  ===========  ===========================================  ==============================================
1.0      0xD9DA_0104  First release (commit 7240846, run R23)      First release
1.1      0xD9DA_0204  A drift step in the cycle after a capture's  Pins, pin order, outline, placement and clock
                      last beat sets ARMED again with AUTO_ARM     tree unchanged; 15 cells added and 52 nets
                      clear, so the capture is repeated at the     rerouted. New GDS, netlist, SPEF and timing
                      next ``tdd_tx_strobe`` as section 8.5        views. Worst setup +16.2 ps for +19.6 ps, hold
                      states. ID version 0x02 (commit 9945362,     +7.5 ps. The LEF rebuilds byte for byte
                      run R25).                                    (run R24)
2.0      0xD9DA_0304  Same function as release 1.1. ID version     New base layers with 100 spare groups and
                      0x03 (the release commit 5dcfe97,            eight revision pairs. Ports, pins, pin order
                      release runs R27).                           and outline equal to those of 1.1 (frozen
                                                                   check). New GDS, netlist, SPEF, timing views
                                                                   and placement script, in which 40 of the
                                                                   5,798 registers sit on other sites than in
                                                                   1.1. The LEF equals that of 1.1 byte for
                                                                   byte. Worst setup +19.9 ps, hold +8.2 ps
                                                                   (run R26)
2.1      0xD9DA_0404  After a core reset, a drift step waits for   Metal only on the base layers of 2.0: every
                      a valid T_ref (a half taken or a TEMP_REF    cell, fill cell and clock tree cell, the pins
                      write) and is dropped without one, with      and the LEF unchanged (frozen check). Four
                      DRIFT_PENDING cleared and no set. A drift    spare cells of group 12 taken, 15 nets
                      step loads T_ref when it forms dT, so a      rerouted. New GDS, netlist, SPEF, Liberty
                      TEMP_REF write during a step stands. The     and view constraints; the placement script
                      DPD Adapter Interface, section 4, gives the  equals that of 2.0. Worst setup +18.8 ps,
                      order of a TEMP_REF write against a step.    hold +8.2 ps (run R29)
                      ID version 0x04 (runs R29 and R30).
3.0      0xD9DA_0508  Release run R40. Same function as release    New base layers in two levels, with the lane
                      2.1, with eight lanes. ID version 0x05, and  tile placed eight times inside the top.
                      the lane field reads 8. The updates of one   Ports, pin order, pin sides and port budgets
                      half launch every 283 core cycles in place   of 2.1, new outline of 174.798 by 244.620 um
                      of 539 (run R47), so a half of 505 updates   (run R39). Every view new, with the tile's
                      takes about 97 us.                           views added. Static IR drop shared as 1.5%
                                                                   in the tile and 1.5% at the top
3.1      0xD9DA_0608  Same function and registers as release 3.0,  New base layers in two levels, with clock
                      and the same events at the ports in every    gates on every SRAM clock pin and on
                      cycle. ID version 0x06, so that software     registers that load under one enable. Ports,
                      can tell it from release 3.0. Release        pin order, pin positions and outline of both
                      commit 73cedb1, release runs R45.            levels equal to those of 3.0 (frozen
                                                                   checks). Every view new. Power 13.03 mW a
                                                                   tile and 126.8 mW in all (run R44), goals
                                                                   of 13.5 and 135 mW
=======  ===========  ===========================================  ==============================================

A chip that was closed on the views of release 1.1 takes release 2.0 by
swapping all of its views. Its floorplan, pins and power connections stand,
and its timing must be checked again on the new Liberty views and SPEF. Of
the ten port arcs of the table in section 1.3, the clock to output of
``hrdata[3]`` changed most, and its late fall edge at SS comes 179.9 ps
earlier than on release 1.1 (223.63 ps, against 403.50 ps on R24). The
register ``u_ahb_slave.hrdata_q[3]`` now stands 2.2 um from the south edge,
against 90.7 um in release 1.1, and ``hclk`` reaches the port registers at
91 ps at SS, against 147 ps. Of the other eight arcs, the hold of ``hwdata[3]``
at SS changed most, by 24.4 ps (-5.16 ps, against 19.25 ps). The other arcs
were not compared between the releases.

A chip that was closed on the views of release 2.0 takes release 2.1 by
swapping its GDS, netlist, SPEF, Liberty and constraint views. The LEF and
the placement script are the same files, and the port delays of the view
constraints moved by at most 0.04 ps, since only 15 short nets near the
drift logic and the ID read changed (R29). Software that relied on a drift
step before the first half after a core reset, or on a TEMP_REF write being
overwritten by a step, must be changed, and a TEMP_REF write before the
first DRIFT command after a core reset gives that step its reference.

Release 3.0 does not take the place of release 2.1 by a swap of views,
because its outline is larger. A chip that takes it keeps the pins' edges,
order and budgets and the programming of release 2.1, makes room for the new
outline, and checks its timing and its supply grid again on the new views.
Software reads eight lanes in ID and sees updates nearly twice as often.

Release 3.1 takes the place of release 3.0 by a swap of views. Its ports,
pin order, pin positions and outline are those of release 3.0 at both
levels, so the chip's floorplan, pins and supply connections stand. Its
timing must be checked again on the new Liberty views and SPEF, because the
clock trees of both levels are built again around the new clock gates.
Power falls. The block's goal is at most 135 mW at TT on the bench's
workload, against 182.9 mW for release 3.0 (run R39), and each tile's is at
most 13.5 mW, against 17.15 mW. The sign-off power check of run R44 reads
126.8 mW for the block with its tiles and 13.03 mW for each tile
(estimates, on the SRAMs' typical-only views), and the block's static drop
is 1.10% against its 1.5% share. Software sees no change but the version field of ID, which
reads 0x06, since every release sets a new version and the two releases
differ in power.
