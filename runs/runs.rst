.. ===========================================================================
.. runs.rst: table of the layout runs
.. ===========================================================================

====
Runs
====

Every run that decided something is listed in the following table, with the
commit it was made from. ``signoff.csv`` beside this file holds the figures
of release 3.1's run R44 at both levels, written by the sign-off command's
``--record`` (earlier releases wrote theirs in R26, R30 and R39).
Setup and hold are the flow's own figures on extracted wires at the stage
reached, unless the row says sign-off; WNS and TNS are for setup. Figures
that involve the SRAM macros rest on their typical-only views and are
estimates. Each run has a record beside this file.

=====  ========  ======================  ==========  ========  ==========  ========  ====  ======  ============
Run    Commit    Stage reached           WNS (ps)    TNS (ns)  Hold (ps)   Overflow  DRC   Cells   Area (um2)
=====  ========  ======================  ==========  ========  ==========  ========  ====  ======  ============
R01    3ddcada   synthesis, L = 8        -222.7 (1)  -88.4     n/a         n/a       n/a   128549  23570 (2)
R02    7299f74   finish, L = 4           -33.6       -5.9      +7.2        43        0     81101   19676
R03    7299f74   sign-off timing of R02  -26.5       -3.1      -162 (3)    n/a       n/a   n/a     n/a
R04    7299f74   clock tree (4)          -41.8       -11.9     +1.3        n/a       n/a   79074   19364
R05    7299f74   detailed route (5)      +10.9 (6)   0.0 (6)   +8.9 (6)    132       1267  79074   19342
R06    7299f74   finish (7)              +7.1        0.0       +9.4        29        0     79074   19402
R07    f2c63f0   finish                  +14.6       0.0       +9.4        42        0     79074   19461
R08    f2c63f0   sign-off of R07         +16.6       0.0       +9.3        n/a       0     94214   19337 (8)
R09    7152885   CI from a clean clone   n/a         n/a       n/a         n/a       0     79061   n/a
R10    9d2c2d9   sign-off, whole run     +16.6       0.0       +9.3        n/a       0     94214   19337 (8)
R11    4a9b987   sign-off, bench again   n/a         n/a       n/a         n/a       n/a   n/a     n/a
R12    84f9e91   sign-off, bench again   n/a         n/a       n/a         n/a       n/a   n/a     n/a
R13    5f6d70d   model probes (9)        n/a         n/a       n/a         n/a       n/a   n/a     n/a
R14    0be29ce   sign-off, layout (10)   +15.3       0.0       +8.9        36        0     91015   18997 (8)
R15    b5c9012   sign-off, whole run     +15.3       0.0       +8.9        n/a       0     91015   18997 (8)
R16    6484ddf   sign-off, bench side    n/a         n/a       n/a         n/a       n/a   n/a     n/a
R17    11ad244   make signoff, clean     +15.3       0.0       +8.9        n/a       0     91015   18997 (8)
R18    0c9e1ae   CI from a clean clone   n/a         n/a       n/a         n/a       0     76396   n/a
R19    9dbbb3c   model check (11)        n/a         n/a       n/a         n/a       n/a   n/a     n/a
R20    4859ce9   mutant check (12)       n/a         n/a       n/a         n/a       n/a   n/a     n/a
R21    c0b1e13   sign-off, whole run     +19.6       0.0       +7.5        n/a       0     90508   18978 (8)
R22    602e42d   bench cases (13)        n/a         n/a       n/a         n/a       n/a   n/a     n/a
R23    7240846   release, clean clone    +19.6       0.0       +7.5        n/a       0     90508   18978 (8)
R24    5139b05   ECO, sign-off (14)      +16.2       0.0       +7.5        n/a       0     90523   18980 (8)
R25    9945362   release 1.1, clean      +16.2       0.0       +7.5        n/a       0     90523   18980 (8)
R26    0cacf12   2.0, sign-off (15)      +19.9       0.0       +8.2        n/a       0     92161   19163 (8)
R27    5dcfe97   release 2.0 (16)        +19.9       0.0       +8.2        n/a       0     92161   19163 (8)
R28    d495027   bench of 2.1 (17)       n/a         n/a       n/a         n/a       n/a   n/a     n/a
R29    b97e9d8   2.1, sign-off (18)      +18.8       0.0       +8.2        n/a       0     92161   19163 (8)
R30    448ebe9   2.1, sign-off (19)      +18.8       0.0       +8.2        n/a       0     92161   19163 (8)
R31    c4b1d01   release 2.1 (20)        +18.8       0.0       +8.2        n/a       0     92161   19163 (8)
R32    c2e997c   bench, L = 8 (21)       n/a         n/a       n/a         n/a       n/a   n/a     n/a
R33    d24886b   release 2.1 rebuilt     n/a         n/a       n/a         n/a       n/a   n/a     n/a
R34    1e51f58   3.0 first layouts (22)  +1.8        0.0       +9.0        n/a       0     n/a     n/a
R35    c2e997c   3.0 tile, sign-off      +20.4       0.0       +9.4        n/a       0     12960   2166 (23)
R35    8067460   3.0 top, sign-off (24)  +15.0       0.0       +8.8        n/a       0     46754   6883 (25)
R35    08f90e7   3.0 flat timing (26)    +10.3       0.0       +9.2        n/a       n/a   n/a     n/a
R35    fe74e98   3.0 make signoff (27)   +15.0       0.0       +8.8        n/a       0     46754   6883 (25)
R36    58b609f   3.0 RTL freeze          n/a         n/a       n/a         n/a       n/a   n/a     n/a
R37    52f824e   3.0 top power, ir (28)  n/a         n/a       n/a         n/a       n/a   n/a     n/a
R38    f92bd75   3.0 top at 64%, T2      +10.2       0.0       +10.2       87        0     n/a     n/a
R38    c2b0ff9   3.0 top at 64%, T6      +15.1       0.0       +9.8        n/a       0     n/a     n/a
R39    cb3a105   3.0 tile, sign-off      +19.8       0.0       +10.2       n/a       0     12880   2157 (29)
R39    cb3a105   3.0 top, sign-off       +19.3       0.0       +8.4        n/a       0     48165   7048 (25)
R39    cb3a105   3.0 flat timing         +15.1       0.0       +7.9        n/a       n/a   n/a     n/a
R40    2d6d8b5   3.0 make signoff (30)   +19.3       0.0       +8.4        n/a       0     48165   7048 (25)
R40    2d6d8b5   3.0 release bars (31)   +19.3       0.0       +8.4        n/a       0     48165   7048 (25)
R41    c41cffb   3.1 gating trial (32)   +11.0       0.0       +9.9        n/a       0     n/a     n/a
R41    c2d8199   3.1 tile, make signoff  +7.8        0.0       +9.4        n/a       0     12420   2127 (29)
R41    c2d8199   3.1 top, make signoff   +3.5        0.0       +7.8        n/a       0     48725   7055 (25)
R41    c2d8199   3.1 flat timing (33)    -2.4        -0.011    +6.4        n/a       n/a   n/a     n/a
R42    4ce2d91   3.1 tile, sign-off      +7.8        0.0       +9.4        n/a       0     12420   2127 (29)
R42    4ce2d91   3.1 top, sign-off (34)  +19.5       0.0       +6.7        n/a       0     47538   7032 (25)
R42    4ce2d91   3.1 flat timing         +13.2       0.0       +6.7        n/a       n/a   n/a     n/a
R43    66155b3   3.1 make signoff (35)   +19.5       0.0       +6.7        n/a       0     47538   7032 (25)
R44    8bbea0e   3.1 tile sign-off (36)  +7.8        0.0       +9.4        n/a       0     12420   2127 (29)
R44    8bbea0e   3.1 top sign-off (36)   +16.3       0.0       +7.9        n/a       0     46886   6964 (25)
R44    8bbea0e   3.1 flat timing         +13.2       0.0       +8.1        n/a       n/a   n/a     n/a
R45    73cedb1   3.1 make signoff (37)   +16.3       0.0       +7.9        n/a       0     46886   6964 (25)
R45    73cedb1   3.1 release bars (38)   +16.3       0.0       +7.9        n/a       0     46886   6964 (25)
R46    cb652fb   3.0 tile, target (39)   +19.8       0.0       +10.2       n/a       0     12880   2157 (29)
R46    cb652fb   3.0 top, target (39)    +19.3       0.0       +8.4        n/a       0     48165   7048 (25)
R46    cb652fb   2.0, target (40)        +19.9       0.0       +8.2        n/a       0     92161   14039 (41)
R46    cb652fb   2.1 eco2, target (40)   +18.8       0.0       +8.2        n/a       0     92161   14039 (41)
R47    7e26b32   3.1 checks, probe (42)  n/a         n/a       n/a         n/a       n/a   n/a     n/a
=====  ========  ======================  ==========  ========  ==========  ========  ====  ======  ============

The four-lane RTL was frozen at commit 7299f74 with the outline of R06 (765
rows of 2,722 sites). The RTL of release 3.0 was frozen with the outline of
R35 (record R36). R14 is the first layout of the RTL as changed after the freeze
for the second review, on the same outline.

Notes on the table:

1. Synthesis estimate with ideal clocks, before any repair.
2. Including 5,124 um2 of macros.
3. Scan shift at the SS corner; functional hold passed.
4. R02 with synthesis at high effort.
5. R04 with SLVT open to repair.
6. At global route after repair; detailed routing did not close.
7. R05 with the outline pinned at 765 rows by 2,722 sites.
8. Placed cells and standard-cell area without fill, tap and decap cells (14,213 um2) plus macros.
   For R14 the cell area is 13,873 um2.
9. The second review's cases on the reference model before and after its fix.
10. The layout, logic and timing checks only; bench-side checks waited for the new vectors.
11. The operating range of the stored covariance on the reference model.
12. The sign-off mutant check after the RTL's functions became automatic.
13. The drift-step strobe case and the answers to the mutant survivors.
14. Release 1.1, an ECO of 15 gates on the layout of R21 as R23 rebuilt it,
    signed off with its own configuration.
15. Release 2.0, new base layers with 100 spare groups and the revision
    cells, with pins and outline compared with release 1.1's final layout.
16. Release runs from clean clones. A first attempt at commit 904bc3b failed
    the frozen check, because make signoff did not build release 1.1's DEF.
17. The 2.1 bench runs on the RTL of release 2.0 and on the patched RTL, and
    the sign-off bench, coverage and mutant checks of the patched copy.
18. Release 2.1, a metal-only fix on the layout of R26: 4 spare cells taken,
    16 pins moved, 15 nets rerouted, no cell changed. Sign-off figures of
    the trial run, whose bench still expected version 0x03.
19. The whole sign-off of release 2.1 with the patched testbench and
    ``--record``, and every project check on its layout.
20. Release runs from clean clones: make signoff of releases 2.0 and 2.1,
    the release bars of 2.1 and CI.
21. Release 3.0's testbench, model and vectors with the 2.1 fold, every
    bench run on the eight-lane RTL, each lane's part in the workload run and
    the model check.
22. The first layouts of release 3.0 at each level. The figures are the
    top's flow at its final stage on the outline that R35 uses, with 81
    spare groups; the record gives the earlier outlines and their faults.
23. The tile's cell area (1,885 um2) and its bank (281 um2).
24. The top's first whole run: setup and hold passed at every corner, and
    the router left no violation; the design, drc, lvs, power and ir checks
    failed (record R35, section 2).
25. The top's own cell area as the sign-off command counts it, without the
    tiles and SRAMs.
26. ``checks/flat/flat_timing.tcl`` on both levels' final netlists and
    parasitics, the tile's read for each of its eight copies; hold at FF.
27. ``make signoff`` from a clean clone: the tile's whole run (SIGNOFF
    PASS), the top's (SIGNOFF OPEN, power and IR drop open), the project
    checks at both levels and the flat timing; the top's figures.
28. The sign-off command's power and ir checks on the final layout of R35,
    once the top's limits no longer gave the covariance bank a power.
29. The tile's cell area (1,876 um2) and its bank (281 um2).
30. ``make signoff`` from a clean clone of the release commit: both levels
    SIGNOFF PASS with their records compared, every project check and flat
    timing passing; the top's figures, equal to R39's.
31. ``signoff run ... --release`` at both levels in the working checkout,
    lock check included: SIGNOFF PASS at both.

32. Register clock gating alone, on release 3.0's RTL: the tile's routed
    stage in the flow.
33. Flat timing of R41 failed setup at SS on the coefficient read
    (``sum_valid_q`` to ``w_rd_data_q``).
34. With the top's repair price of 20 area for 1 period; sign-off with
    ``--record``, the frozen checks run apart once release 3.0's layouts
    were built.
35. ``make signoff`` from a clean clone: both levels SIGNOFF OPEN on the
    basic run's locked ID word alone, records compared, every project check
    and flat timing passing; the top's figures, equal to R42's.
36. The basic vector at release 3.1's ID and the top's port register leaves
    resized at the clock tree stage; the steps of ``make signoff`` in the
    working checkout with ``--record``: both levels SIGNOFF PASS, every
    project check and flat timing passing.
37. ``make signoff`` from a clean clone of release 3.1's release commit:
    both levels SIGNOFF PASS with their records compared, every project
    check and flat timing passing, final DEFs equal byte for byte to R44's;
    the top's figures.
38. ``signoff run ... --release`` at both levels in the clone of R45, each
    with its own ``--out``.
39. ``make release-3-0-signoff`` in the clone of R45 with the git folder
    given to release 3.0's make: both levels SIGNOFF PASS with their
    records compared against release 3.0's, every project check and flat
    timing passing; the figures equal R39's.
40. ``make release-2-0-signoff`` and ``release-2-1-signoff`` side by side in
    the working checkout: release 2.0 SIGNOFF PASS; release 2.1's eco2
    configuration failed its routing check when the router ran out of
    memory, and passed it in a run of its own and then in a whole run of
    the configuration alone.
41. The sign-off command's cell area, without the SRAM macros.
42. Both levels rebuilt with final DEFs equal to R44's, the project checks
    at both levels and the sign-off sdc check at the top read for the
    documents' figures, and bench runs with a probe for the update
    interval, the drift step's start and other clock ratios.
