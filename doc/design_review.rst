.. ===========================================================================
.. design_review.rst: review findings on the plan and their coverage
.. ===========================================================================

=============
Design Review
=============

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below came with a
worked failing case, and the plan was changed as the fix says. The findings
are listed in the following table with the test or run that covers each.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     High      With an unscaled Q1.17 basis the order-7    Per-order shift b_k in CONFIG         ``model/check_model.py`` (fit at -3
                coefficient of a normal fit is 22.5 at a    scales each basis order; the          and -6 dBFS, no coefficient
                -6 dBFS peak, far past the Q3.15 limit of   predistorter applies the same         saturation); bench runs with
                4, and the covariance spread gives g a 28%  shifts.                               nonzero b_k (``basic``, ``workload``)
                error.
2     High      P scales with 2^-s, so one binary point     The banks store Q = 2^s P and the     ``model/check_model.py`` against a
                fails over s = 4 to 12; at s = 12 P[0][0]   denominator is 2^s - 1 + alpha.       floating-point fit at s = 4, 8, 12;
                rounds to 0.                                                                      bench ``alternate_s``
3     Medium    A drift step applied while a half is        A drift request waits for the end     Bench ``drift`` (receive-gap strobe
                still being processed decays under the      of the half in hand, T_ref is the     in mid-capture), against the model
                updates that follow, and the next update    code at that capture's start, and
                uses an error from before the step.         the error is formed after the step.
4     Medium    At L = 4 lane l served banks l and l + 4,   At L = 4 lane l serves the adjacent   L = 4 was chosen from the first
                83 um apart, so the pass-two loop crosses   banks 2l and 2l + 1.                  synthesis; the model's L = 4 row
                the die twice.                                                                    order, every bench run, and the
                                                                                                  slice check of the full layout
5     High      Saturation to -2^31 is not odd-symmetric,   Every narrowing saturates to          Bench ``saturation`` (s = 4,
                so a saturated pair Q[r][c], Q[c][r]        plus or minus (2^(n-1) - 1); the      overdrive) against the model, whose
                differs by one LSB and grows by 1 + 2^-s    model checks Hermitian symmetry       symmetry check runs after every
                each update.                                after every update.                   update; a negative test in
                                                                                                  ``model/check_model.py``
6     High      A write to s between updates reached the    Each update's s travels with its      Bench ``alternate_s`` (s = 4 and 12
                last entries of the previous update, so     entries, and the first update with    on consecutive updates) against the
                twelve entry pairs differ by 6.2%.          a new s rescales Q by                 model
                                                            2^(s_new - s_old).
7     High      A restart taken at the end of update n      A pending restart blocks the next     Bench ``restart_mid`` against the
                meets update n + 1, whose pass one          launch and runs after the last        model, one expected branch for each
                already read the old Q.                     pass-two write in flight; the         possible number of updates before
                                                            longest wait is stated.               the restart
8     Medium    With a two-stage synchronizer on hresetn,   The slave's address-phase and         Bench ``fabric_reset`` and
                a transfer in the first two cycles after    response registers take hresetn       ``core_reset``: an access in the
                release is lost with an OKAY response.      directly; only the reset state        first cycle after each reset
                                                            seen by the core is synchronized.
9     High      The plan allowed 0.085 um2 a cell, but      The estimate is 11,000 um2 with       First synthesis (runs/ table) and
                its flops and multipliers alone take        scan flops and 10% for buffers,       the utilization check on the placed
                6,672 um2 at L = 8.                         the outline 134 x 188 um, resized     design
                                                            from the measured area at freeze.
10    Medium    The bank columns were drawn 8 um wide for   Region edges are derived by query     The floorplan check in CI (macro
                an 8.36 um macro, so column B ends outside  from each macro's LEF size plus a     legality, halo, orientation)
                the die.                                    1 um halo.
11    Medium    At L = 4 the outline is under 170 um tall   At L = 4 and under 180 um, the        The floorplan check in CI, which
                and two columns of two capture banks do     capture banks form two columns of     holds the outline and the capture
                not fit.                                    two facing a 14 um pin channel.       column to this rule
12    Medium    The 9 um strip west of the capture column   Rows under 14 um beside a macro get   The tap rule of the early sign-off
                has rows beside a macro that the stock tap  taps by script.                       run in CI and the placement check
                insertion leaves without taps.                                                    of the full run
====  ========  ==========================================  ====================================  ======================================

2 Suspected Cases
=================

The reviewers also named the following cases without a worked failure. Each
was taken into the specification as a rule, and each has a test.

* The first seven updates of a half could use taps left from an earlier half.
  The tap line is primed from each half (bench ``basic``, ``workload``).
* A coefficient read spans several updates. The low-word read latches the
  high word, and a commit counter shows a changed set (bench ``registers``).
* A bus write to the slope table could meet a drift read. Bus accesses wait
  for the port (bench ``drift``).
* A drift step could apply a temperature change twice. Every step advances
  T_ref (bench ``drift``, TEMP_REF read back).
* The clock insertion delay could eat into the 270 ps coefficient output
  budget. The budgets count from the mean clock arrival, so only the port
  registers' spread about that mean binds, and the sign-off clock check
  reports it.

3 Second Review
===============

A second review worked five more cases through the specification by hand.
Each fix went into the specification and the model, and each case was then
run on the model before and after its fix (run record R13). The cases are
listed in the following table.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     High      A capture of silence at s = 4 only          An update that reads a diagonal       ``check_model.py`` (silence: limit
                multiplies Q by 1 + 2^-4 each update, so a  entry of 2^30 or above leaves out     reached, Q positive definite, no
                diagonal entry at 2^-10 of full scale       the factor 1 + 2^-s for every         negative alpha); bench ``silence``;
                saturates after about 115 updates, Q        entry; sticky STATUS bit 19 LIMIT     ``registers`` (a half with limited
                turns indefinite and alpha goes negative    records it.                           updates checked in full, LIMIT
                when the signal returns.                                                          sticky and write-1-to-clear)
2     High      The rescale of Q by 2^(s_new - s_old) on    The rescale is removed, and Q is      ``check_model.py`` (s_change: written
                a change of s from 4 to 12 clips a          kept when s changes.                  block and a fit); bench
                positive definite block with diagonal                                             ``alternate_s``
                2^24 and 2^26 and off-diagonal parts of
                2^24.2 at 2^31, which leaves it
                indefinite.
3     Medium    At s = 12 and one term of 0.25 the          wa is 30 bits (Q3.27), takes          ``check_model.py`` (fraction_bits:
                correction of a coefficient error of 0.06   rnd(c, 4) and gives w as              within 2 LSBs after 30,300 updates);
                is 1.46e-5, under half an LSB of Q3.15.     rs(wa, 12, 18); a drift step adds     every set of the bench, bit for bit
                Without extra fraction bits the fit stays   exactly.
                1,968 LSBs off, and with the eight of the
                first format it stalls 5 LSBs off.
4     Medium    Half B, captured at code 1000 while half    A drift step discards every half      ``check_model.py`` (stale_half);
                A is processed, is taken after the drift    that is full or being filled,         bench ``drift_stale`` and ``drift``
                step at 1040, loads T_ref = 1000 and so     stops a running capture, points the
                makes the next drift apply +40 again.       writer at the engine's next half and
                                                            arms the capture again.
5     High      The fit minimizes d - w^H phi, so a         The bus, COEF_I and COEF_Q and the    ``check_model.py`` (convention: the
                predistorter that sums w_j phi[j] is        slope table carry c = conj(w), and    plain sum of the bus coefficients
                inverted on a transmit path rotated by      a drift step moves w by               reproduces d on a path rotated by
                90 degrees, which needs w = +j.             conj(slope) dT.                       90 degrees); every set of the bench
====  ========  ==========================================  ====================================  ======================================

Case 2 withdraws the rescale that finding 6 of section 1 added. The limit of
case 1 keeps a positive definite Q below full scale, but it does not cover a
saturated product vector. With order shifts too large for the drive, g
saturates, the downdate is no longer exact, and Q can still turn indefinite
and saturate as in finding 5. The bench run ``saturation`` reaches that case
from the largest P0 at s = 4, with b = 3, 5, 7 and a full-scale peak. A
limited update finds the first negative alpha at update 67, and in 80
updates 17,258 covariance writes and 312 coefficient writes saturate, with
every set compared with the model. The run also checks the negative-alpha
counter, flag and interrupt, and the recovery after a restart. The rule
that a strobe in the first cycle of a drift step is ignored has no bench
check.

4 Changes at Closure
====================

Two RTL changes followed the second review, listed in the following table.
Neither changes the outline, the ports or the schedule.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     Medium    A reader that keeps one copy of a           Every function is declared            Equivalence of the new netlist with
                function's static variables for the whole   automatic, so each call has its own   the RTL of edd7822 (``make
                module joins the complex-product and        variables.                            equiv-frozen``); the sign-off mutant
                scale-product processes of each lane                                              check runs and passes (run R20)
                through ``booth_row``. The sign-off
                mutant check read 153 nets with two
                drivers and built no mutant.
2     Low       The sequencer's recovery from a late v      The stall state and                   Assertion ``v_in_time`` in every RTL
                (stall state and ``seq_p2_cancel``) is      ``seq_p2_cancel`` are removed. v      run of the bench; it fails when v
                reached by no input, because the gain       comes 23 cycles after the last        comes a cycle late
                unit's pipeline has a fixed length.         pass-one slot and is needed at 25.
====  ========  ==========================================  ====================================  ======================================

5 Review of Release 1.0
=======================

A reading review of release 1.0 (RTL, specification and interface, without
simulation) found the fault in the following table. Release 1.1 fixes it by
an ECO on the released layout (``eco/dpd_adapter_eco1.patch``, record R24).

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     Medium    DRIFT_AUTO set, AUTO_ARM clear, the other   ``discard_any`` in                    Bench ``drift_stale``: RX strobes at
                half empty and the engine idle: ARM, a      ``dpd_capture`` also counts the last  -3 to +3 cycles from the port cycle
                capture, and ``tdd_rx_strobe`` one cycle    write in flight, so the discard sets  of the last beat, with AUTO_ARM clear
                before the port cycle of the 512th beat.    ARMED again. The ID version field     and then set, each followed by the
                The discard falls in the cycle after the    becomes 0x02, so that software can    drift set, STATUS and a repeated
                last beat, when CAPTURING is already 0 and  tell the revisions apart.             capture without ARM. On the RTL of
                HALFn_FULL not yet set, so ARMED stays 0                                          release 1.0 it fails at -1 with
                and no capture follows until software                                             AUTO_ARM clear, and only there
                writes ARM.                                                                       (record R24)
====  ========  ==========================================  ====================================  ======================================

The other users of ``capturing_q``, ``half_full_q`` and ``write_use_q`` were
read for the same cycle between the last beat and HALFn_FULL, and none is a
fault by the specification:

* STATUS shows neither CAPTURING nor HALFn_FULL in that cycle. The
  specification sets HALFn_FULL when the half's last word is written, so a
  read in between is correct, and the interface now says so.
* A restart does not touch the halves or the capture.
* The overrun count judges the next half, which the capture pointed away
  from at its start, so the half being finished is never the one tested.
* The sequencer takes a half from its registered copy of HALFn_FULL, one
  cycle after the bit sets, and never while a drift step is pending or runs.

6 Review of Release 1.1 and Plan of Release 2.0
===============================================

Release 1.1 was read as a hand-off, from its run records R24 and R25, its ECO
stage, its sign-off configuration and the README. It holds one fault for a
production block, finding 1 below. The plan of release 2.0 (specification,
section 9) was then read by one reviewer for faults in ordinary operation, at
limits and mode changes, and against the budgets, from the flow scripts, the
synthesis manual and the sign-off command's help. The reviewer ran no flow.
Every budget held, with about 1.7 um2 a group, utilization from 62.9% to
about 63.5%, chains still within 2%, about 1.2% more clock sinks and about
0.3 mW more power (an estimate). Six faults were found in the plan, and the
plan was changed as each fix says. The findings are listed in the following
table with the test or run that covers each. The spare check is
``checks/ci_spares.tcl`` and the revision check ``checks/ci_revision.tcl``.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     Medium    Releases 1.0 and 1.1 carry no spare cells,  Release 2.0 carries 100 spare groups  Spare and revision checks on the
                and the ID version is a constant folded     on a grid and takes the version from  layout of release 2.0 (run R26). The
                into the register read logic, so any fix    tie pairs that a metal change can     first metal-only fix, release 2.1,
                after tape-out needs new base layers, as    move (specification, section 9).      took four spare cells and moved three
                the 15 gates that release 1.1 added did.                                          version nets (runs R29 and R30).
2     High      Synthesis removes a cell whose outputs      Synthesis keeps every spare and       Synthesis log, whose netlist holds the
                nothing reads unless the instance is kept,  revision instance and the eight       100 groups and the 16 revision cells,
                and the synthesis script kept only the      version nets under dont_touch.        with each version net running from its
                clock gates, so no spare group or tie cell                                        tie cell into one gate. Revision
                would reach the netlist. Keeping the                                              check.
                revision module alone still folds the
                version into the read multiplexer.
3     High      The scan swap takes every sequential cell   The swap and the stitching skip the   Spare check (flops unchanged and
                but clock gates and latches for a           spare flops by instance name.         unloaded, no scan pins). Scan report
                register, replaces it with a scan flop and                                        of release 2.0 (24 chains of 675 to
                stitches it, so all 200 spare flops would                                         676 registers, no spare flop in any).
                lose their place and join the chains with
                loaded outputs.
4     High      After scan insertion the flow removes       That removal skips the revision and   Revision check (both cells of every
                every tie cell without a load, so the       spare cells by name.                  pair present) on the final layout (run
                unused cell of each revision pair is gone                                         R26).
                after placement, and a later version
                change would have to add a cell to the
                base layers.
5     Medium    The sign-off structure check reports only   No allow entry names them. The        Structure check of the sign-off run of
                latches, loops, constant output ports,      specification (section 9.5) gives     release 2.0 (run R26).
                unread input ports, undriven pins and       the reason for each constant or
                contended nets, and fails an allow entry    unloaded pin.
                that matches no finding, so allow entries
                for the spare or revision cells would fail
                it.
6     Medium    With every spare flop on clk_core, a fix    The second flop of each of the five   Spare check (clock of every spare
                to the register bus slave that needs a      groups nearest the bus pins is on     flop, fabric groups on the south row
                state bit on clk_fabric finds none, and     clk_fabric.                           nearest the middle).
                moving a flop's clock pin to the other
                tree changes the frozen clock tree.
7     Medium    CI and the full sign-off run still applied  The ECO stage, the patch and the      CI on the first landing of release
                the patch of release 1.1 to a copy of the   sign-off configuration of release     2.0.
                RTL. Its hunk expects version 0x01 and      1.1 are removed, and releases 1.0
                fails on the RTL of release 2.0, which      and 1.1 are rebuilt from their
                already holds the change, so CI fails at    release commits.
                the first landing.
====  ========  ==========================================  ====================================  ======================================

The reviewer also named the following cases without a worked failure. What
is known of each is given with it.

* The D pin of a spare flop, tied low, could show as an unconstrained
  endpoint if the timer disables the setup check at a constant pin. The
  sign-off check that nothing is unconstrained passed in run R26, so the
  tied D pins leave no such endpoint.
* Repair could buffer a tie cell that drives more inputs than the fanout
  limit. Each spare tie drives 13 inputs against the limit of 24, and each
  version net one gate. The spare ties, their nets and the version nets are
  dont_touch from placement on. A buffer on a spare tie net fails the spare
  check, which requires every spare input on a tie of its own group, and a
  buffer on a version net fails the revision check.
* The equivalence proof of a later metal-only fix may not pair a reused spare
  flop with the register of its new RTL name. In release 2.0 the RTL
  instantiates every spare flop, so each has the same name in the RTL and the
  netlist. Release 2.1 reuses one under its own name, and the sign-off
  command's rtl and equiv checks proved the patched netlist and the fixed
  layout (run R29). A scratch patch that wrote the state as a new register
  under another name also passed the rtl check, which paired the renamed
  and inverted register by its function.

7 Review of Release 2.0 and Plan of Release 2.1
===============================================

Release 2.0 was read by one reviewer for functional faults at the block's
edges and control: the bus slave, the register file, the crossing, the
coefficient bus and commit, the strobes and temperature, and the resets of
each domain. The lane, gain, basis and reciprocal datapaths, the testbench
and the model were not read in depth. No High fault was found, and two faults
of the temperature reference T_ref were shown (findings 1 and 2 below). The
plan of release 2.1, a fix of both in metal alone on the base layers of
release 2.0 (specification, sections 3.6 and 9.6), was then read by one more
reviewer against the RTL, the documents, the flow, the project checks and
the sign-off command's help. It found four faults in the plan (findings 3 to
6), and the plan was changed as each fix says. Neither reviewer ran a flow.
The findings are listed in the following table with the test or run that
covers each. The bench runs are those of the patched testbench of release
2.1 (record R28).

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     Medium    After a core reset T_ref is 0. With         A reference-valid state, set by a     Bench ``no_reference``: a restart, a
                DRIFT_AUTO set, a ``tdd_rx_strobe`` before  half taken or a TEMP_REF write and    captured half that the engine may not
                the first half is taken starts a drift      cleared by a core reset, held in a    take, a strobe and a DRIFT command
                step whose dT is T_now - 0, so every        reused spare flop. A step that would  give no set, commit or discard. It
                coefficient moves by its slope times T_now  start without it is dropped, and      fails on the 2.0 RTL (a set and a
                and the set is sent with a commit.          DRIFT_PENDING clears.                 commit sent, record R28).
2     Low       A TEMP_REF write that lands between a       The step loads T_ref with T_now in    Bench ``tref_order``: a write landing
                drift step's forming of dT and its last     the cycle in which it forms dT, by    in each cycle from S - 4 to S + 88 of
                coefficient write, about 68 cycles later,   moving two select pins of T_ref's     a step, with the read-back and the
                is read back and then overwritten with      load onto the register of that        next step's set checked. On the 2.0
                T_now, and the step used the old T_ref.     cycle.                                RTL the writes landing in S + 3 to
                                                                                                  S + 71 are lost.
3     Medium    Plan: clearing the reference on a restart   A restart neither clears the state    Bench ``restart_drift``: a restart in
                drops a correct drift step after a restart  nor changes T_ref.                    mid-half with a step pending, which
                in mid-half, because ``restart_go`` does                                          must run after the half. It passes on
                not wait for the half, and the half in                                            2.0 and 2.1, and fails on a scratch
                hand then fits w at T_ref with no new take                                        copy of the patched RTL whose restart
                to set the state again.                                                           clears the state.
4     Medium    Plan: the patched RTL would hold the new    The patch writes the register as the  The sign-off rtl and equiv checks on
                register and still every spare flop with D  spare instance, keeping its name,     the patched copy's netlist before the
                tied low, while the layout holds one spare  with its D from the new logic and     eco stage was written, and on the
                flop with the new next state under its old  its inverted output written out.      fixed layout (run R29). A scratch
                name, so the equivalence check, which                                             patch with the register under a new
                pairs registers by name, fails on both.                                           name also passed the rtl check, which
                The flop has only an inverted output.                                             paired it by its function.
5     Low       Plan: with no reference, a TEMP_REF write   The interface's order table states    Bench ``no_reference``: a write
                completing in the cycle in which the step   the cycle by which a write gives a    landing in S is too late and serves
                would start, or the next, comes too late    reference, and the cycle in which a   the next request, one landing in
                for that step, which is dropped while       bus write lands.                      S - 1 gives the step its reference.
                TEMP_REF reads back the new value.
6     Low       Plan: a goal of exactly the nets that the   The goal comes from a trial frozen    Frozen check and goals of the sign-off
                fix touches misses, because the router      check, and its reason names what the  runs of release 2.1: 15 nets
                also moves neighbouring nets (release 1.1:  router moved.                         rerouted, each one whose connections
                52 rerouted against 46 in the patch).                                             changed, and no neighbour (runs R29
                                                                                                  and R30).
====  ========  ==========================================  ====================================  ======================================

8 Review of the Plan of Release 3.0
===================================

Release 2.1 was read as a hand-off, from its run records R28 to R31, its eco
stage, its sign-off configuration, its section of this review and the
README. No fault was found in it. The plan of release 3.0, the eight-lane
block with a hardened lane tile (specification, sections 1.2, 5.4, 5.5 and
7), and the two locked limits files of its levels were then read for faults
in the budgets and the interfaces between the levels. The reading used the
specification, the RTL, the power grid script, the run records and the
sign-off command's help. Nothing was run, and the interface description, the
constraints, the testbench and the model were not read. The turnaround
(v at cycle 23 against its first use at 25), the update interval (283
against 308 cycles), the tile's pin count (185 on a 52 um edge as the plan
then stood, 184 since the row group is two bits wide), the chain balance and
the cell caps were worked through and held. Three faults were shown, and the
plan and the limits were changed as each fix says. The findings are listed in
the following table with the test or run that covers each.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     High      Plan: tiles 68 um wide do not fit a 175 um  The tile's width is derived from the  The floorplan check at both levels.
                die. The port column (3.9 um), the capture  die's width, with a first estimate    The first layouts set the tile at
                banks with their halos (18.7), the capture  of 62 by 52 um. Four tiles take       64.8 by 49.41 um and the die at
                logic (6), two tile columns with their      about 216 um of the core's height     180.414 by 252.450 um, for bands
                halos (140), the spine (14) and the core    (specification, section 7.1).         high enough for the coefficient
                margins (2.2) give 184.8 um, and a die                                            store (runs R34 and R35). The
                grown to 185 by 259 um is at 57.5%                                                overall utilization of 60.1%
                utilization against 64%.                                                          against 64% is closed by
                                                                                                  finding 2 of section 9.
2     High      Limits: a tile share of 1.0% of the static  The share is 1.5% in the tile and     The IR-drop check of the tile's
                IR drop is below what the grid of releases  1.5% at the top. The tile's grid is   sign-off run, which read 0.42% (run
                2.0 and 2.1 reads between M6 and the rails  made stiffer where its first placed   R35). The first routed tile read
                (1.26% and 1.44% with ideal M7 straps, run  layout reads over about 1.2%, before  1.07% at most (run R34), so the grid
                R26), and the tile is at least as dense as  its outline is fixed (specification,  was not made stiffer. The top's
                the lanes of release 2.1.                   section 7.5).                         figures are in finding 3 of
                                                                                                  section 9.
3     Medium    Plan: with no corners listed, the sign-off  The tile's Liberty is written at SS,  The top's timing checks in its first
                command times the top at SS, TT and FF. A   TT and FF, one corner per session,    sign-off run
                tile view at SS and FF alone leaves the TT  and all three are given to the top
                sessions of both modes without a model of   (specification, section 10).
                the tiles, so the top's slack and
                constrained checks fail.
====  ========  ==========================================  ====================================  ======================================

Three cases were also named without a worked failure. Each was taken into
the specification as a rule, and what the first layouts showed is given
with it.

* The top crosses a tile only on M7, which runs north to south, so the
  about 105 nets between the capture column and the spine must run through
  a channel between two tiles or through a band, about 270 um in place of
  80. The specification asks for a channel or a band and counts the route in
  the period of those paths (section 7.2). On the layout of run R35 these
  nets run through the channel between tiles 1 and 2 of column A or through
  the bands. The lengths of their routes were not measured then, and
  finding 5 of section 9 measures them.
* The tile's input registers could end up about 55 um inside the tile if
  the slice script placed them with the lane's bit-ordered columns. The
  specification places them at the tile's pins (section 5.4). On the tile's
  layout the script places the 182 boundary registers at the east edge's
  pins, and the slice check holds them to their sites (run R35).
* A register added on ``lane_g``, ``lane_alpha``, ``lane_row_valid`` or v
  would break the turnaround, since the scan of M and hshift over the eight
  lanes ends with no cycle to spare. The specification forbids it (section
  5.4). No register was added on these paths, and the bench measures the
  turnaround at 28 cycles (run R35).

The first layouts then changed the plan in the places listed in the
following table (runs R34 and R35). The specification gives each change as
built.

===============================  ===============================================  =============
Item                             Change                                           Specification
===============================  ===============================================  =============
Tile outline                     64.8 by 49.41 um at 75% in place of 62 by 52 um  Section 7.1
                                 at 70%, and the die 180.414 by 252.450 um
Lane enable budget               250 ps at the top for ``seq_lane_enable`` in     Section 5.5
                                 place of 400 ps, with the tile's tree in SLVT
                                 buffers
Scan chains                      Each chain reaches its tile segment through the  Section 8
                                 top's flops, in place of starting inside the
                                 tile
Spare groups                     85 at the top in place of 48                     Section 9.7
Power grid                       The bank's grid stops at M5 straps under the     Section 7.5
                                 tile's M6 straps, and the grid of the tiles at
                                 the top only joins their M6 pins to its M7
                                 straps
===============================  ===============================================  =============

9 Review of the First Full Pass of Release 3.0 and Plan of its Closure
======================================================================

The first full pass of release 3.0 was read as a hand-off, from its run
records R34 to R36, the pending list, the README's status table, the top's
sign-off configuration, the tile's constraints and both layout pictures.
Nothing was run. The tile had passed its sign-off, and the flat timing of
run R35 met setup by 10.3 ps and hold by 9.2 ps. Six faults were shown
(findings 1 to 6 below). The plan of the closure that followed from them
was then read by one more reviewer against runs R34 to R36, the flow's
outline, grid and floorplan scripts, the floorplan check, the layout picture
and the sign-off command's help, again without running anything. The width
budget (172.6 um of core), the bound of 42,808 um2, the tile's contents at
62 by 48.4 um (its bank, 184 pins at a pitch of 0.240 um and a spare grid
within reach of every point), the bank counted once through each tile's own
run's power, and the lock of the testbench and its vectors were worked
through and held. Four faults were shown in the plan (findings 7 to 10), and
the plan was changed as each fix says. The findings are listed in the
following table with the test or run that covers each. Runs R37 and R38 are
the closure's measurements and trials, and run R39 its sign-off of both
levels on the new outline.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
1     High      The top's locked limits gave the            The entry leaves the top's limits,    The top's power and ir checks, which
                covariance bank 1.5 mW under the top's      and the tile's limits keep it. Each   ran on the layout of R35 in run R37
                power, but the eight banks lie inside the   tile counts at the top with its own   (45.35 mW without the tiles, drop in
                tiles, so the sign-off command stopped the  run's power (17.15 mW at R39, bank    finding 3) and on the closure's
                top's power and ir checks, and the top's    included).                            layout in run R39 (182.9 mW, 1.45%).
                static drop was never measured (run R35).
2     High      The outline was frozen at 180.414 by        A goal of 42,808 um2 on the die area  Trials T1 and T2 of run R38, whose
                252.450 um, 60.1% overall utilization       joins the top's limits. Both levels   floorplan check reads 64.4% against
                against the 64% that fixes it. At the       are floorplanned again, with the      64% within 2% on a die of 174.798 by
                frozen area of 27,397 um2, 64% is a die of  tile at about 80% (flow target        244.620 um (42,759 um2), and the
                42,808 um2. The picture of R35 shows the    80.5%) and 61.992 um wide, column B   closure's layout on the same die,
                east halves of both bands, the east end of  without a channel and the read data   which reads 64.2% (run R39). The
                each channel and the north end of the       register and revision cells moved     die-area goal of the top's sign-off in
                spine nearly empty.                         east (specification, section 7.1).    run R39.
3     High      A probe of the top's grid read 11.3%        The ir check on the layout of R35     The top's ir check at 1.5% on the
                (default activity) against a share of       (run R37) put the worst drop at the   closure's routed layout, run R39
                1.5%, in the 8 um capture logic strip and   slope table, 5.94% on VDD and 6.76%   (1.45% (10.1 mV) on VDD,
                the 3.9 um port column, where keep-outs     on VSS, whose halo lay between two    1.39% (9.7 mV) on VSS).
                cut the core's M5 and M6 straps and the     M7 pairs so that no M7 strap crossed
                cells hang on one M5 strap. The probe       it, and then at the strip (1.55%).
                reads high, but the weak spot is real.      The slope table is centred on the M7
                                                            pair nearest the spine's middle
                                                            (100.632 um), and both strips get M5
                                                            pairs (finding 8).
4     Medium    The top's slack at its routed stage moved   Repairs were timed on global-route    CI's routed stage of the top
                between -4.5 and +8.2 ps over runs, and CI  estimates, and the extracted clock    (``checks/ci_route.tcl``) with no
                listed -0.8 ps there as pending. One        arrives 9 to 75 ps earlier (mean 55   pending row. On trial T2 of run R38,
                repair round took a met layout from +8.2    ps), which moves hold slack by up to  183 hold buffers took it from -0.9 ps
                to -14.0 ps.                                47 ps. After the detailed route the   of hold to +10.2 ps of setup and hold
                                                            route stage extracts the layout,      with no violation, and two runs on
                                                            repairs a miss on the extracted       unchanged inputs gave the same slack.
                                                            wires (hold margin 3 ps), routes      On run R39 the repair took the
                                                            again incrementally and extracts      extracted layout from +10.7 to +15.1
                                                            again. The eco stage uses the same    ps of setup, with +7.9 ps of hold and
                                                            repair.                               no violation.
5     Medium    The capture-to-spine nets, which can pass   A project check finds these           ``checks/capture_routes.tcl``: on
                column A only through its channel or a      connections in the netlist in both    trial T1 of run R38 the longest route
                band, were never measured against the       directions, 259 and not about 105,    is 213.8 um and the worst slack +31.9
                route budget of the specification, and the  and reads the length, the part of     ps at SS. On the closure's layout (run
                new floorplan moves them.                   column A passed and the setup slack   R39) the longest is 186.2 um and the
                                                            at SS of each route against 270 um    worst slack +101.1 ps at SS. Both
                                                            and 0 ps. The figures stand in the    slacks end at an SRAM and are
                                                            specification (section 7.2).          estimates.
6     Low       The specification designs the SRAM clock    The specification keeps the lead of   The clock report
                branch to lead by 60 ps, and the layout     60 ps at SS, which the closure's      (``checks/clock_report.tcl``), which
                leads by 32 ps.                             layout meets. The cts stage hangs     requires only a lead at every corner:
                                                            the branch on the tap within 80 um    66.4 ps at SS and 33.6 ps at FF on the
                                                            of its five far-apart clock pins      closure's layout (run R39), with at
                                                            that brings the macros nearest 60 ps  least 101.1 ps of setup into the
                                                            ahead at SS, within 8 ps. The lead    SRAMs, 12.6 ps of hold at them and
                                                            at FF scales with the tree's delay.   95.3 ps on their reads (estimates). On
                                                            Where no tap comes near, as on trial  trial T2 of run R38 no tap within 80
                                                            T2, the macros' paths still meet      um came nearer than 39.5 ps at SS
                                                            with the smaller lead (section 7.4).  (13.2 ps at FF), and its macros' paths
                                                                                                  met as well.
7     High      Plan: on the flow's grid an 80% tile is     The north band keeps 20.35 um in      Global route of trials T1 and T2 in
                48.3 to 48.6 um high, and four of them      both columns. Column A takes the      run R38: 87 tracks over on 85 gcell
                leave bands of 18.0 to 18.6 um, not 20.3.   height from its 6.02 um channel and   edges after the router's passes, the
                The fallback toward 75% leaves 12.1 um,     a south band of 16.73 um, since the   tightest at 108% in the north band at
                below the 13.3 um whose north band          read data register and revision       column A's west end, 151 on 146 edges
                overflowed by 14,914 beside the             cells move east. Column B has no      after repair, and a detailed route
                coefficient store in R34.                   channel and a south band of 22.73 um  without violations. Run R39 routes
                                                            (run R39). No fallback takes the      without violations as well. CI's
                                                            tile below 80%.                       routed stage of the top.
8     Medium    Plan: M7 runs north to south like the two   M5 pairs at the macro grid's 2.16 um  The ir check on the layout of R35 read
                west strips, so no M7 strap crosses them.   pitch about each strip's core pair,   the strip at 1.55% before the change
                Each already holds one M7 pair and one M5   one more in the port column (3.54     (run R37). The top's ir check on the
                pair, so straps joined to every M7 strap    um) and three more in the capture     closure's routed layout, run R39.
                that crosses leave the grid that the probe  logic strip (24.06, 26.22 and 30.54
                read unchanged. Scaled, the strips still    um), with vias to the rails in every
                read about 1.8% to 2.5% against 1.5%.       row and to the M6 straps, which join
                                                            the strip's M7 pair (run R38).
9     Low       Goal: 3,197 sites by 898 rows give 42,759   The specification states the top as   The die-area goal of the top's
                um2, 49 um2 under the bound, and one site   3,197 sites by 898 rows and the tile  sign-off run, run R39, on the die of
                more (tiles of 62.046 um) gives 42,833 um2  at most 61.992 um wide (section       42,759 um2 of runs R38 and R39.
                and misses it.                              7.1).
10    Low       The floorplan check held the tile at 75%    The check's target moves with the     CI's floorplan check of the tile
                within 2% and required the tile flow's      tile flow's target, which is about    (``checks/ci_floorplan.tcl``), which
                target to equal it, so an 80% tile would    80% for the north band's height. The  read 78.0% against 80% at 172 rows
                fail CI at its first landing.               flow's target is 80.5%, because       (run R38) and reads 78.6% against
                                                            repair adds less than the estimate    80.5% at 171 rows (run R39).
                                                            allows for it.
====  ========  ==========================================  ====================================  ======================================

Two more faults showed during the closure's trials (run R38). The top's
sign-off crossings check failed on trial T2, because the core reset
synchronizer's first stage stood nearest tile 4's scan input and its chain
then fed the tile's segment. A tile's segment now never follows a
synchronizer's first stage, and the crossings check of run R39 covers it.
Flat timing of T2 and T5 missed by 2.4 ps and 15.0 ps of setup and 6.1 ps
of hold on port paths that met at the top, because the flow read the
constraints before any wires and their reference register for the port
budgets then lay 12.6 ps and 30 ps from the one that flat timing and
sign-off pick. The flow now reads both modes' constraints again once the
wires are known, and the top keeps 15 ps of setup in hand for the remaining
13 ps between a pick for both corners and a pick for each. Flat timing
(``checks/flat/flat_timing.tcl``) in runs R38 and R39 covers it. On run
R39 it reads +15.1 ps of setup at SS and +7.9 ps of hold at FF.

10 Review of Release 3.0 and Plan of Release 3.1
================================================

Release 3.0 was read as a hand-off, from the records of its closure, runs
R37 to R40, the README's status table and weaknesses, the pending list, the
top's sign-off configuration and constraints, and both layout pictures.
``make signoff`` was run once from a clean clone of commit b93df54, which adds
only documents and a refactor of four project checks to the release commit
2d6d8b5. Both levels gave SIGNOFF PASS, all 13 project checks passed at each
level, flat timing read +15.1 ps of setup at SS and +7.9 ps of hold at FF,
and every figure equalled the README's. One fault was found in the release
(finding 40). The plan of release 3.1 (specification, section 12) was then
read by one more reviewer against the RTL, the flow, the constraints, this
specification and the per-instance power and activity of that clean run,
without running anything. The power arithmetic (3.97 mW a clock pin, the
duties of each memory, savings of 3.77 mW a tile and 19.4 mW at the top, the
enable flop counts and the estimates of 12.9 mW a tile and 127 mW for the
top) was worked through and held. Four faults were shown in the plan
(findings 41 to 44), and the plan was changed as each fix says. The findings
are listed in the following table with the test or run that covers each.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
40    Low       The top's equivalence check of release      The README lists it among the         The top's equivalence check of
                3.0 is not a full proof. 84 of its 26,040   weaknesses with its compare points,   release 3.1, with its note
                compare points (``u_coefficients.p1_q``)    and the proof is tried again on
                rest on 20,000 random cycles. The           release 3.1 with more time or hints.
                sign-off command accepts this, but the
                README does not list it among the
                weaknesses.
41    High      Plan: the gate at an SRAM clock pin was     Each SRAM clock pin has a gate of     The clock slew check and the clock
                the clock gate wrapper's ICGx1, which       its own, the kit's ICGx8DC, whose     report at both levels, the clock
                drives the 25 fF pin with about 233 ps of   enable is a register reset closed     gating checks of the sign-off slack
                slew at TT against the 60 ps limit and      and equal to the memory's enable in   check, and setup and hold of the
                about 190 ps of delay at SS. The bank's     every cycle. The enables of the       SRAM paths at SS and FF
                clock then lags the lane's flops by at      capture banks and the slope table
                least 34 ps instead of leading by 60, and   are registered a cycle earlier from
                the capture banks' ``ce_in``, with 134 ps   the next-state logic. The cts stage
                of slack at the pin, misses the gate's      hangs each gate on the SRAM branch
                setup by about 56 ps. The cts stage finds   and counts the lead at the SRAM pin.
                macro clock pins only on ``clk_core``, so   The lead stays 60 ps at SS where the
                behind a gate it finds none and builds no   tree can tap the gate early enough,
                lead at all.                                and otherwise follows from the read
                                                            paths' slack (specification,
                                                            sections 7.4 and 12.2).
42    Medium    Plan: the tile's outline is derived from    The tile's outline is pinned at 171   The tile's frozen check and its
                its area at 80.5%, and its 171 rows hold    rows of 1,108 sites, a frozen check   floorplan check
                only within 11.8 um2 of cell area.          of the tile holds its outline and     (``checks/ci_floorplan.tcl``)
                Register gating removes about 34 um2 of     pins against release 3.0's tile
                hold multiplexers, so the tile would lose   layout, and the tile's floorplan
                about two rows and its pins would move,     check takes its target from the
                which no check sees, since only the top     pinned outline (specification,
                has a frozen check.                         section 12.2).
43    Medium    Plan: keeping ID 0xD9DA_0508 breaks the     Version 0x06 (ID 0xD9DA_0608), with   The testbench's register runs and
                rule that every release sets a new          the testbench's expected ID as its    the revision check
                version (specification, section 9.6).       one change, and the testbench locked  (``checks/ci_revision.tcl``) of
                Release 2.0 moved from 0x02 to 0x03 with    again after it.                       release 3.1
                the function of 1.1. Software could not
                tell 3.0 from 3.1, and a later metal fix
                of either would read 0x06.
44    Low       Plan: a lockstep of releases 3.0 and 3.1    The lockstep compares, in functional  The lockstep run (``make lockstep``)
                cannot compare every output in every        mode, every output that the           on every bench run, seen failing on
                cycle. ``u_coefficients.set_data_q`` has    interface defines in each cycle,      a covariance bank read gate enabled
                no reset and ``coef_data_q`` loads from it  from the end of reset and in four     a cycle late (``make lockstep-bad``)
                every cycle, so two copies from different   states, with the version field of ID
                random starts differ on ``coef_data``       masked.
                until the first set is sent, and chains
                stitched anew differ in shift.
====  ========  ==========================================  ====================================  ======================================

Three more cases were named without a worked failure. They are listed in the
following table with the check that settles each.

============  =================================================  ==============================================
Case          Suspected failure                                  Check
============  =================================================  ==============================================
Port window   The tree builder balances gated branches           Flat timing (``checks/flat/flat_timing.tcl``),
              coarsely. With about 29% of the top's flops        which reports the port registers' spread about
              behind new gates, an imbalance of 60 ps moves the  the mean arrival against its window of 5% of
              mean arrival by about 17 ps, which could push the  the period
              ``cap_data`` port registers (-15.6 ps from the
              mean in release 3.0) out of their window.
SRAM lead     At the top a memory gate needs a tap about 50 ps   The clock report (``checks/clock_report.tcl``),
              earlier than the SRAM branch's tap in release      which gives the lead at the SRAM pins, and the
              3.0, and hold into the SRAMs at FF is only +12.6   hold into the SRAMs at FF
              ps.
Mutants       The mutant check's proof leaves out macro          The mutant check's list of survivors, on which
              instances, so a mutant that holds a memory's gate  a mutant holding a memory's gate closed must
              closed could be settled by the proof rather than   be caught or be listed
              caught by the testbench.
============  =================================================  ==============================================

The findings and cases were run on release 3.1 (runs R41 and R42), with the
following results.

=======  =====================================================================
Item     Result
=======  =====================================================================
40       Not closed. The top's rtl check leaves 87 of 26,060 compare points
         (``u_coefficients.p1_q``) on random cycles, and the tile's 70 of 5,641
         (``u_lane.acc_imag_q``). Synthesis's most provable setting left 67 in
         the tile, and four times the command's time-outs left 70. The project's equivalence check proves both routed netlists
         in full. The README lists it among the weaknesses.
41       Clock slew at most 26.2 ps at TT. Leads at SS of 70.9 ps in the tile
         and 76.9 to 102.4 ps at the top, gates included. The gating checks
         pass in sign-off's slack, and hold into the SRAMs is at least 23.4 ps
         at FF.
42       The tile's frozen check passes against release 3.0's tile, and its
         floorplan check reads 171 rows of 1,108 sites and 77.5% against the
         floorplan's 78.9%.
43       The revision check reads 0x06 and ID 0xD9DA_0608. The register runs
         pass. The basic run fails its first script word, because its locked
         vector holds release 3.0's ID, and stands in the pending list.
44       The lockstep compares all twelve runs with 0 mismatches, and finds the
         late gate in all twelve.
Port     The top's port registers lie from -30.9 to +8.0 ps about the mean in
window   flat timing at SS, inside the 33.9 ps window.
SRAM     As finding 41. At the clock tree stage of R41 the top's leads were
lead     37.6 to 46.3 ps, and the read paths have 113.7 ps of setup slack or
         more at SS.
Mutants  The sign-off mutant check gives no figure, since the basic run fails.
         In a probe without that run no draw held a memory's gate closed, and
         each kind of memory gate held closed by hand failed the bench.
=======  =====================================================================

11 Review of Release 3.1 at its First Pass
==========================================

Release 3.1's first full pass, runs R41 to R43, was read as a hand-off: its
run records, the pending list, the README and the flat timing's port
register lines. Three faults were found. The findings are listed in the
following table with the fix and the test or run that covers each.

====  ========  ==========================================  ====================================  ======================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ======================================
45    High      The locked vector                           The vector file left the lock for     The basic run, gate simulation,
                ``tests/cases/basic_script.hex`` reads the  its ID word alone. The model's ID     coverage and mutants at both levels
                ID at script word 0 against release 3.0's   took version 0x06 and the vectors     in the release's ``make signoff``
                0xD9DA_0508. On release 3.1 the basic run   were regenerated by                   (run R45), and the whole sign-off
                fails that word at both levels, gate        ``model/gen_cases.py`` (commit        runs of R44
                simulation fails it on both netlists, and   9cdbc3a). Against release 3.0's
                coverage and mutants, which need every run  commit 2d6d8b5 the bench and the
                to pass, give no figure: ten pending rows   vectors differ in two lines, the
                and no sign-off.                            bench's ID_VALUE and word 0 of
                                                            ``basic_script.hex``. The file is
                                                            locked again after the release.
46    Medium    The README was 45,000 characters with       The README keeps what the design      Read at the release
                three releases' status tables and           is, one picture, one table of
                histories, so the current release's state   release 3.1's targets against its
                came only after two others.                 runs, the commands, the tools, the
                                                            open items and the folders, in
                                                            about 12,000 characters. Earlier
                                                            releases moved into
                                                            ``doc/releases.rst``.
47    Low       The top's port registers lay from -30.9 to  The clock tree stage resizes the      Flat timing's port register window
                +8.0 ps about the mean clock arrival at SS  leaf buffer of each leaf net that     at SS and FF in both modes (runs R44
                in flat timing (R42), 3 ps inside the       holds top port registers, among six   and R45), the clock tree stage's
                33.9 ps window, against -17.0 to +12.6 ps   buffer sizes, to the one that brings  ``port_clock.rpt``, and the frozen
                in release 3.0. Any later change of the     the leaf's mean arrival nearest the   checks of both levels
                gated branches could cross the window.      top flops' mean, when it lies more
                                                            than 6 ps off (commit 4fdac3d).
====  ========  ==========================================  ====================================  ======================================

The cause of finding 47 was read in the clock tree stage's report of the
top: the leaf nets that hold port registers lay from -20.7 to +14.0 ps
about the top flops' mean, because the register gates put about a third of
the flops behind a gate's delay, which draws the mean late, and the tree
builder balances the gated branches coarsely. The findings were run on
release 3.1 (run R44), with the following results.

=======  =====================================================================
Finding  Result
=======  =====================================================================
45       ``git diff 2d6d8b5 -- tb tests/cases`` shows the two lines alone. Both
         levels gave SIGNOFF PASS with bench 12 of 12, gate simulation 24 of
         24, coverage (tile 100% of lines and branches, top 99.6% and 99.5%)
         and mutants (tile 28 of 30 and 18 of 20, top 27 of 30 and 17 of
         20), and the ten rows left ``signoff/pending``. The clean-clone
         ``make signoff`` of the release commit 73cedb1 (R45) gave the
         same at both levels.
46       The README is under 12,000 characters, and ``doc/releases.rst``
         holds releases 1.0 to 3.0 with their status tables, histories and
         rebuild targets.
47       The port leaves lie from -4.3 to +5.6 ps about the top flops' mean
         at the clock tree stage (17 of 22 resized). Flat timing puts the
         port registers from -18.6 to -1.7 ps at SS and from -18.9 to -3.8 ps
         at FF in both modes, at least 15.0 ps inside the window. The frozen
         checks pass at both levels. The top's sign-off setup fell from
         +19.5 to +16.3 ps, its clock slew at TT rose from 26.2 to 42.4 ps
         (limit 60 ps), and the SRAM leads fell by at most 3.5 ps; hold at FF
         gained 1.2 ps, and power fell by 0.09 mW.
=======  =====================================================================
