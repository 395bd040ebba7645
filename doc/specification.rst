.. ===========================================================================
.. specification.rst: DPD adapter specification and implementation plan
.. ===========================================================================

===============================
DPD Adapter Block Specification
===============================

1 Design
========

The DPD adapter fits the coefficients of the transmit predistorter of one
transmit chain. It captures time-aligned reference and observation samples from
the DFE neighbor, fits a 32-term memory polynomial to them by exponentially
weighted recursive least squares (RLS), and writes the coefficients back to the
neighbor over a 144-bit bus. In receive gaps the coefficients are moved by
stored per-term slopes scaled by the change of the temperature code. The chip
carries eight copies, one per transmit chain.

Release 3.0 is the block at its planned eight multiply lanes. One level at
eight lanes is too large for the sign-off machine. The first synthesis at
L = 8 gave about 128,500 cells (run R01), and the machine fits about 110,000
synthesized cells in one level on ASAP7. Release 3.0 is therefore hardened
in two levels. The lane with its covariance bank is the lane tile
(``dpd_lane_tile``), which is hardened once and placed eight times, and the
top level (``dpd_adapter``) holds the rest of the block around the eight
tiles. The 13 SRAM macros are the eight covariance banks, one in each tile,
and the four capture banks and the slope table at the top. The block is
closed at 1474.56 MHz (678.168 ps) at the SS corner (0.63 V, 100 C), with
hold also checked at FF. It keeps the function, the ports, the pin order and
the pin sides of release 2.1 and reads ID 0xD9DA_0508.

Release 3.1 is release 3.0 at less power, on new base layers. It keeps the
clock, the modes, the function, the register map, the ports, the pin order,
the pin positions and the outlines of both levels. Every SRAM clock pin is
driven by a clock gate of its own, and synthesis gates the clocks of
registers that load under one enable (section 12). Release 3.1 reads ID
0xD9DA_0608.

The first layouts of release 3.0 (runs R34 and R35) and its closure at 64%
overall utilization (runs R37 to R40) changed several figures of its plan.
This specification gives release 3.0 as built at the closure and the
changes of release 3.1 as planned. A figure of release 3.0 or 3.1 that was
measured names its run, and a figure without a run is planned.

Releases 1.0 to 2.1 have four lanes and are hardened flat as one level with
the same 13 macros. Release 2.1 stays the signed-off four-lane product, and
the parts of this specification marked for releases 2.0 and 2.1 describe
it. The ports, the registers and what is seen at them are specified in the
interface description (``interface.rst``).

1.1 Algorithm
-------------

The fit uses the indirect-learning form. The basis is built from the
observation samples x, which the neighbor delivers already scaled to the
reference level, and the desired response is the reference sample d. Update n
computes the following.

1. The basis vector phi(n) of 32 terms 2^(b_k) x(n-m) abs(x(n-m))^(k-1), for the
   orders k = 1, 3, 5, 7 and the taps m = 0 to 7. The shifts b_3, b_5 and b_7
   are register fields from 0 to 7, and b_1 = 0.
2. Pass one: the product vector g = Q phi and the quadratic form
   alpha = Re(phi^H g).
3. The a priori error e = d - w^H phi.
4. The gain inverse v = 1 / (2^s - 1 + alpha).
5. Pass two: Q <= (1 + 2^-s) (Q - v g g^H), and the coefficient update
   w <= w + v g conj(e). The factor 1 + 2^-s is left out of an update that
   finds a diagonal entry of Q at half of full scale or above.

The stored covariance Q is 2^s P, where P is the inverse correlation matrix of
the usual form with the forgetting factor lambda = 1 - 2^-s. The steady-state
size of Q then does not depend on s, so one binary point serves s = 4 to 12,
and 2^s lambda = 2^s - 1 appears in the denominator. For the same reason Q is
kept as it is when s changes. The per-order shift b_k keeps the higher-order
terms and their coefficients inside their formats at normal backoff.

Without signal (a capture in an idle symbol or a receive gap) phi = 0, so each
update only multiplies Q by 1 + 2^-s. At s = 4 a diagonal entry at 2^-10 of
full scale would saturate after about 115 updates, and clipped off-diagonal
entries would leave Q indefinite. The limit on the forgetting step stops that
growth below full scale.

The fit minimizes d - w^H phi, so the predistorter must apply conj(w). The
block therefore sends c = conj(w), and the predistorter forms the plain sum of
c_j times phi[j] with the same order shifts. The coefficient bus, the
coefficient registers and the slope table all use c.

1.2 Levels
----------

Release 3.0 has the two levels listed in the following table. Each level has
its own sign-off configuration, which includes the locked limits file of the
same name. The cap of each level is twice the estimate made before its
first synthesis, which was 13,000 cells for the tile and 32,000 for the top
without the tiles. The measured counts are those of each level's first
synthesis (run R34) and of the tile's signed-off layout (run R35).

=====  ====================  ===============================  ======  ===============  ==========  ======
Level  Top module            Configuration                    Copies  Synthesized      Placed      Cap
                                                                      cells (R34)      cells
=====  ====================  ===============================  ======  ===============  ==========  ======
Tile   ``dpd_lane_tile``,    ``signoff/dpd_lane_tile.toml``   8       11,291           12,960      26,000
       no parameters                                                                   (R35)
Top    ``dpd_adapter``,      ``signoff/dpd_adapter_l8.toml``  1       29,114, tiles    Not yet     64,000
       LANES = 8                                                      excluded         recorded
=====  ====================  ===============================  ======  ===============  ==========  ======

The top instantiates the tile eight times in the generate block ``lane`` as
``u_tile``, with no parameter override, so one layout serves every copy and
lane l's tile is ``lane[l].u_tile``. The tile holds one ``dpd_lane`` with its
covariance bank, one reset register, 16 spare groups and three scan chain
segments. Its ports are given in section 5.4. The lane number, which was the
parameter LANE of ``dpd_lane``, is the tile's input ``lane_index``, tied to
a constant by the top for each copy. LANES stays the sizing parameter of the
top, the gain unit and the sequencer. Release 3.0 accepts only LANES = 8,
and the RTL's four-lane branches are removed.

The clocks and modes keep their names at both levels. The tile has
``clk_core`` alone, the top has ``clk_core`` and ``clk_fabric``, and both
levels have the modes ``func`` and ``shift``.

1.3 Releases
------------

Releases 2.0 to 3.1 are listed in the following table. The interface
description (section 3.1) lists the ID of every release.

=======  =====  ========================================  ===========  ======================
Release  Lanes  Implementation                            ID           State
=======  =====  ========================================  ===========  ======================
2.0      4      Flat, base layers with spare cells        0xD9DA_0304  Signed off
2.1      4      Flat, metal-only fix of release 2.0       0xD9DA_0404  Signed off, the
                                                                       four-lane product
3.0      8      Lane tile and top, new base layers        0xD9DA_0508  Signed off at 64%
                                                                       (runs R37 to R40),
                                                                       commit 2d6d8b5
3.1      8      Lane tile and top, new base layers,       0xD9DA_0608  RTL freeze at 66155b3,
                power recovery (section 12)                            signed off (runs R44
                                                                       and R45), commit
                                                                       73cedb1
=======  =====  ========================================  ===========  ======================

Release 3.0 behaves as release 2.1. The fix of release 2.1 is a patch that
make applies to a copy of the RTL, testbench, model and vectors of release
2.0. Release 3.0 folds it into them as ordinary logic, so release 3.0
builds without a patch, and its reference-valid state (section 3.6) is an
ordinary register with its reset. Release 3.1 behaves as release 3.0 in
every cycle at every port, and only the version field of ID differs.
Release 3.1 is built from the head, and releases 1.0 to 3.0 from their
release commits.

2 Clocks, Resets and Modes
==========================

The block has two clocks, asynchronous to each other, listed in the following
table.

==============  ==========  ===========  ============  ============  =========
Clock           Port        Period       Setup unc.    Hold unc.     Domain
==============  ==========  ===========  ============  ============  =========
``clk_core``    clk_core    678.168 ps   20 ps         8 ps          engine
``clk_fabric``  hclk        2.5 ns       75 ps         8 ps          bus slave
==============  ==========  ===========  ============  ============  =========

The clocks may have any ratio, each at or below its rated frequency. A count
of one clock's cycles given for the other holds at the rated clocks.

``rst_core_n`` is asserted asynchronously and passes a two-stage reset
synchronizer (``dpd_reset_sync``) in both directions. Every register behind it
takes the synchronized reset synchronously, because the kit's scan flops have
no asynchronous clear, so the clocks must run during reset. ``hresetn`` is
released synchronously to ``hclk`` by the bus and is used directly as a
synchronous reset by the register-bus slave. Pipeline data registers carry no
reset, and their valid bits do.

Each reset must be held for at least 36 core cycles and 10 fabric cycles,
which is 25 ns at the rated clocks. That covers the two synchronizer stages
of the other domain's view of the reset state, the four-phase handshake and
the longest pipeline that must drain.

In release 3.0 the synchronized core reset enters each lane tile at its
``rst_n`` pin and passes one register of the tile before it reaches the
lane, so a tile enters and leaves reset one core cycle after the top. That
cycle lies inside the minimum length of 36 core cycles. No slot reaches a
lane in the cycle after the top leaves reset, because the first slots after
a core reset belong to a restart, and the restart command must first cross
from the register bus.

A reset of one domain alone has the effects listed in the following table.

==============  =============================================================
Reset           Effect
==============  =============================================================
Core alone      Stops any update, capture, drift step and coefficient
                transfer, clears every core register to its reset value
                (T_ref to 0 and, from release 2.1, the reference-valid state
                of section 3.6) and leaves the covariance undefined until a
                restart command.
                While the core is in reset the register bus completes every
                transfer with an ERROR response, ``coef_valid`` and
                ``coef_commit`` stay low, and capture beats are ignored.
Fabric alone    Clears the bus slave and its half of the crossing. The core
                carries on. The core side accepts no new request until it has
                seen the request level low, so a request that the fabric side
                ended with an ERROR is never carried out later.
==============  =============================================================

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` the tester drives both clock ports at 10 ns from one source, so
the two clocks keep their names, run at 10 ns and are timed as synchronous,
with ``scan_en`` = 1 and ``scan_mode`` = 1. Each reset synchronizer passes its
port straight through while ``scan_mode`` is 1.

3 Number Formats and Arithmetic
===============================

3.1 Narrowing
-------------

Every narrowing rounds to nearest with ties away from zero and saturates to
the symmetric range. For an integer x, a right shift sh and a width n:

* ``rnd(x, sh)`` is x for sh = 0, and otherwise
  ``(x + 2^(sh-1) - [x < 0]) >> sh`` with an arithmetic (floor) shift.
* ``sat(x, n)`` clamps x to the range -(2^(n-1) - 1) to 2^(n-1) - 1.
  The value -2^(n-1) is never produced.
* ``rs(x, sh, n)`` is ``sat(rnd(x, sh), n)``.

Both steps are odd-symmetric, so ``rs(-x) = -rs(x)``. Pass two computes
v (g[r] conj(g[c])) for every entry, so Q stays exactly Hermitian and its
diagonal stays real. An asymmetric step would leave a difference between
Q[r][c] and conj(Q[c][r]) that no later update removes and that grows by
1 + 2^-s each update.

3.2 Formats
-----------

The formats are listed in the following table. Qm.f means m integer bits
including the sign and f fraction bits. Complex values carry I in the low half
of a word and Q in the high half.

=================  ======  ========  =======================================
Quantity           Bits    Format    Notes
=================  ======  ========  =======================================
x, d (samples)     16      Q1.15     I and Q, from the capture beats
phi (basis term)   18      Q1.17     scaled by 2^(b_k)
w (coefficient)    18      Q3.15     rs(wa, 12, 18); c = conj(w) is sent
wa (accumulator)   30      Q3.27     held per coefficient
Q (covariance)     32      Q12.20    initial value p0 I, p0 = P0 / 256
q (multiplier)     18      Q12.6     rs(Q, 14, 18)
g (product)        18      Q10.8     narrowed from the 42-bit sum
alpha              26      Q18.8     negative values are taken as 0
D (denominator)    26      Q18.8     unsigned
y (v mantissa)     18      UQ1.17    unsigned, 0.5 to 1.0
e (error)          18      Q3.15
k (gain)           18      Q2.16     k_j = v g_j
slope              23      Q-4.27    per temperature code, in units of c
=================  ======  ========  =======================================

3.3 Basis
---------

For each observation sample x = (x_i, x_q), with xe = 4x in Q1.17:

===========  ================================================================
Step         Definition
===========  ================================================================
a1           ``rs(x_i^2 + x_q^2, 13, 18)``, the squared magnitude in Q1.17
a2           ``rs(a1 * a1, 17, 18)``
a3           ``rs(a2 * a1, 17, 18)``
u1           ``sat(xe, 18)``
u3           ``rs(xe * a1, 17 - b_3, 18)`` for I and Q
u5           ``rs(xe * a2, 17 - b_5, 18)``
u7           ``rs(xe * a3, 17 - b_7, 18)``
===========  ================================================================

Term index j = 8q + m holds order 2q + 1 at tap m, so
phi[8q + m](n) = u_(2q+1) of the observation sample taken m samples before
sample n.

3.4 Update
----------

All sums are exact. Their order does not change the result, and the widths
given are large enough that no sum wraps. The update runs the following steps
in this order.

=====  =======================================================================
Step   Definition
=====  =======================================================================
1      ``q[r][c] = rs(Q[r][c], 14, 18)`` for I and Q. The update is limited
       when the I part of any diagonal entry Q[j][j] is 2^30 or above.
2      ``G[r] = sum over c of q[r][c] * phi[c]`` (complex, 42 bits);
       ``g[r] = rs(G[r], 15, 18)`` for I and Q.
3      ``A = sum over r of (phi_i[r] g_i[r] + phi_q[r] g_q[r])`` (42 bits);
       ``alpha = rs(A, 17, 26)``. If alpha < 0, alpha is taken as 0, the
       negative-alpha counter counts and a sticky status flag is set.
4      ``S = sum over j of conj(w[j]) * phi[j]`` (42 bits);
       ``e = rs(d * 2^17 - S, 17, 18)`` for I and Q, with w from before this
       update.
5      ``D = (2^s - 1) * 2^8 + alpha``; p is the position of its leading one
       (11 to 25).
6      Mantissa ``m = min(D * 2^(17 - p), 2^18 - 1)`` for p <= 17, else
       ``min(rnd(D, p - 17), 2^18 - 1)``.
7      Seed ``y = SEED[(m >> 11) & 63]`` with
       ``SEED[i] = (floor(2^25 / (129 + 2i)) + 1) >> 1``.
8      Two Newton steps, each ``t = rnd(m * y, 17)``, ``e2 = 2^18 - t``,
       ``y = min(rnd(y * e2, 17), 2^18 - 1)``.
9      ``vshift = p - 8``, so that v = y 2^-17 2^-vshift.
10     ``M = max over r of max(|g_i[r]|, |g_q[r]|)``; eg is the bit length of
       M (0 for M = 0); ``hshift = max(0, 2 eg - 16)``;
       ``T = max(0, 13 + vshift - hshift)``.
11     For every entry: ``h = g[r] * conj(g[c])`` (37 bits), so
       ``h_i = g_i[r] g_i[c] + g_q[r] g_q[c]`` and
       ``h_q = g_q[r] g_i[c] - g_i[r] g_q[c]``; ``hn = rs(h, hshift, 18)``;
       ``u = rnd(y * hn, T)``; ``f = (Q - u) + rnd(Q - u, s)``, or
       ``f = Q - u`` in a limited update; ``Q[r][c] = sat(f, 32)``.
12     ``k_j = rs(g_j * y, 9 + vshift, 18)`` for I and Q;
       ``c_j = k_j * conj(e)`` (37 bits);
       ``wa_j = sat(wa_j + rnd(c_j, 4), 30)`` and ``w_j = rs(wa_j, 12, 18)``.
=====  =======================================================================

A limited update leaves the forgetting step out for every entry, so Q is
scaled alike and stays Hermitian and positive definite. Without signal the
diagonal stops below 2^30 (1 + 2^-4), which is under full scale. The limit
sets the sticky LIMIT flag. The limit does not cover a saturated basis or
product vector. With order shifts too large for the drive (b = 3, 5, 7 at a
full-scale peak), g saturates, the downdate is no longer exact, and Q can
still lose its definiteness and saturate; the negative-alpha flag marks it,
and a restart recovers. Where
13 + vshift - hshift is negative, which needs a saturated g and s = 4, T is
taken as 0 and the downdate is smaller than exact. Both halves of a pair are
treated alike, so Q stays Hermitian.

The coefficients are accumulated with twelve fraction bits more than they are
used with. At s = 12 a term of magnitude 0.25 has g = 4 and v = 2^-12 in steady
state, so a coefficient error of one LSB of Q3.15 gives an increment of
2^-12 * 4 * 0.25 * 2^-15 = 2^-27, which is one LSB of wa. With fewer bits
such increments round to zero, and the fit stalls many LSBs from its target.

The reciprocal's relative error after two Newton steps is below 2^-16 over the
whole seed range. A positive definite Q never gives a negative alpha, so the
negative-alpha flag marks a covariance that has lost its definiteness.

3.5 Restart and Drift
---------------------

A restart writes ``Q[r][c] = P0 * 2^12`` on the diagonal (imaginary part 0)
and 0 elsewhere, and sets w to the identity set (wa_0 = 2^27, every other
coefficient 0).

A drift step reads the temperature code T_now once, forms
``dT = T_now - T_ref`` (13 bits), moves every coefficient by the conjugate of its slope,
``wa_j = sat(wa_j + conj(slope_j) * dT, 30)``, exactly, and sets T_ref to
T_now. A drift step needs neither ENABLE nor INITIALIZED. The slope table
holds I in bits 22:0 and Q in bits 45:23 of entry j.

Every half that is full, or being filled, when a drift step starts holds
samples of the old temperature. The step discards it: both halves are marked
free, a running capture stops and its remaining beats are ignored, the next
capture fills the half that the engine takes next, and ARMED is set again so
that the discarded capture is repeated at the next ``tdd_tx_strobe``. A
strobe in the cycle in which the step starts is ignored.

3.6 Temperature Reference
-------------------------

T_ref is the temperature code at which the coefficients hold. It is loaded
with the capture temperature of each half that the engine takes, with T_now
by each drift step, and with the value of each TEMP_REF write. A core reset
clears it to 0. A restart leaves it as it is, because a restart can come
while a half is in hand, and that half then goes on to fit w at T_ref.

Release 2.0 lets every drift step run, and loads T_ref with T_now at the
step's last coefficient write, 69 cycles after the step forms dT. This has
two faults. After a core reset T_ref is 0, so a step before the first half
is taken moves every coefficient by its slope times T_now and sends that set
with a commit. Software cannot read the temperature code, so it cannot
preload a true T_ref. A TEMP_REF write that lands between the forming of dT
and the last write reads back and is then overwritten with T_now, while the
step has used the old value.

Release 2.1 keeps a reference-valid state beside T_ref. It is set when a
half is taken and when TEMP_REF is written, and it is cleared by a core reset
only. A drift request that reaches the cycle in which its step would start
(section 4.2) without a valid reference is dropped: DRIFT_PENDING clears, no
step runs, no half is discarded, no set is sent and no commit is made. The
state is read when the step would start, not when it is requested, so that a
pending request never holds off the taking of a half. A drift step of release
2.1 loads T_ref with T_now in the cycle in which it forms dT, which is two
cycles after its start.

Release 3.0 behaves as release 2.1. Its reference-valid state is an ordinary
register of the sequencer, cleared by the synchronized core reset, in place
of the spare flop that release 2.1 reuses (section 9.6), and its drift step
loads T_ref in the cycle in which it forms dT.

The effect of each event on T_ref and on the reference-valid state is listed
in the following table.

============================  =======================  ======================
Event                         T_ref                    Reference valid (2.1
                                                       and 3.0)
============================  =======================  ======================
Core reset                    0                        Cleared
Restart                       Kept                     Kept
Half taken                    Capture temperature      Set
TEMP_REF write                Written value            Set
Drift step                    T_now                    Kept
Drift request without a       Kept                     Kept, the request is
valid reference (2.1, 3.0)                             dropped
============================  =======================  ======================

The interface description (section 4) gives the outcome of a TEMP_REF write
that meets a drift step and the cycle by which a write gives a step its
reference. Software that needs drift steps before the first half after a
core reset writes TEMP_REF first. Releases 2.1 and 3.0 need no other change
to the bring-up sequence.

4 Operation
===========

4.1 Capture
-----------

One capture beat carries one sample pair, and ``cap_valid`` is high in one
cycle of three. A capture fills one half, which is 512 consecutive beats, into
the reference and observation banks of that half. Two samples share one bank
word: sample 2w in bits 31:0 of word w and sample 2w + 1 in bits 63:32, each
with I in its low 16 bits.

A capture is armed by the ARM command, and with AUTO_ARM set it re-arms
itself after each capture. An armed capture starts at the first
``tdd_tx_strobe`` at which the next half is free, and its first sample is the
first beat after the strobe cycle. The temperature code in the strobe cycle is
stored with the half as its capture temperature. A strobe that finds the next
half still full counts one missed capture in the overrun counter, sets the
sticky overrun flag, and leaves the capture armed. Beats outside a capture are
ignored, and so is a ``tdd_tx_strobe`` while a capture runs. Halves are filled
and processed in turn, starting with half 0 after a core reset. ARMED clears
when a capture starts, unless AUTO_ARM is set.

4.2 Updates
-----------

The engine takes a full half when ENABLE is set, a restart has been done since
the core reset (INITIALIZED), and no restart or drift step is pending. It
samples CONFIG (s, b_3, b_5, b_7 and UPDATES) at that moment, loads T_ref with
the half's capture temperature, primes the tap line with samples 0 to 6, and
then runs U updates, where U is UPDATES (0 and values above 505 are taken as
505, and s outside 4 to 12 is clamped). Update i uses the observation samples
i + 7 down to i and the reference sample i + 7. When the last update's
coefficient update is done, the half is released and a coefficient set is
sent.

A pending restart blocks the launch of the next update and starts after the
last pass-two write of the update in flight. It takes 1024 / L slots, sends a
coefficient set, and the half in hand then goes on with its next sample. A
drift request, from the DRIFT command or from ``tdd_rx_strobe`` with
DRIFT_AUTO set, waits until the half in hand is finished, so that no later
update on samples taken at the old temperature undoes it. It then runs before
the next half is taken and sends a coefficient set. When both are pending the
restart runs first. The longest wait is one update interval for a restart and
the rest of the half in hand (at most 505 updates) for a drift step.

A drift step starts as soon as it is requested while the engine is idle: no
half is in hand, no restart or drift step is pending or running, no
coefficient set is waiting or being sent, and pass two of the last update has
ended. From release 2.1 on, a request that finds no valid reference in that
cycle is dropped instead (section 3.6). At L = 4 that pass ends within 150
cycles after the commit of its half's set. At L = 8 pass two is 128 cycles
shorter, and the engine is idle from the 22nd cycle after the cycle in which
``coef_commit`` of the half's set is high (run R47), so a drift step starts no
earlier than that cycle. Both strobes pass one port register, so a drift step
that ``tdd_rx_strobe`` requests in cycle n, counted in the cycles in which the
ports sample their inputs, starts in cycle n + 2 when the engine is idle. A
``tdd_tx_strobe`` near that cycle, while a capture is armed and the next half
is free, has the outcome listed in the following table. The timing unit must
hold ``temp_code`` steady from cycle n to cycle n + 3, because the step takes
the code near its start. The DRIFT command crosses from the fabric clock, so
the cycle of its step is not fixed.

=================  ==========================================================
``tdd_tx_strobe``  Outcome
=================  ==========================================================
Cycle n + 1        The capture starts. The step stops it in the next cycle,
                   discards it and sets ARMED again (section 3.5).
Cycle n + 2        The strobe falls in the first cycle of the step and is
                   ignored. The capture starts at the next strobe.
Cycle n + 3        The capture starts after the step and is kept. It fills
                   the half that the engine takes next.
=================  ==========================================================

UPDATE_COUNT counts an update when its coefficient update is written. If a
restart is requested during the last update of a half, the half's set is
sent first and the restart's set after it. INITIALIZED is set when the
restart's writes are done, before its set is sent.

When s changes between halves, Q is kept as it is, and the first update of
the new half uses the new s in its denominator and its forgetting step. A
rescale by 2^(s_new - s_old) would be wrong, because the steady size of Q does
not depend on s, and from 4 to 12 it would saturate Q. The factor 1 + 2^-s with the denominator 2^s - 1 + alpha
makes the effective forgetting factor 1 / (1 + 2^-s), which is within 0.4% of
1 - 2^-s at s = 4.

The a priori error of an update is formed during its pass one from the
coefficients in force at that time, so an update after a restart or a drift
step always uses the new w.

4.3 Coefficient Bus
-------------------

A coefficient set is eight beats on eight consecutive cycles with
``coef_valid`` high and ``coef_beat`` counting 0 to 7. Beat b carries the
predistorter coefficients c_j = conj(w_j) for j = 4b to 4b + 3, coefficient
4b + q in bits 36q + 35 to 36q, each with the 18-bit I in its low half. Beat b
therefore holds order 2 (b div 2) + 1 at the taps 4 (b mod 2) to
4 (b mod 2) + 3. ``coef_commit`` is a one-cycle pulse in the
cycle after beat 7, and the commit counter counts it.

5 Units and Pipeline
====================

5.1 Units
---------

The RTL has one module per file. The units are listed in the following table.

=======================  =========================================================
Module                   Function
=======================  =========================================================
``dpd_adapter``          Top level, port registers, reset synchronizers, and in
                         release 3.0 the eight lane tiles
``dpd_lane_tile``        Release 3.0: one lane with its bank, the reset register,
                         16 spare groups and three scan segments (8 copies)
``dpd_capture``          Capture writer, ping-pong control, bank reads and bus access
``dpd_basis``            Powers of the new observation sample, eight-tap line
``dpd_lane``             Bank port, complex multiply-accumulate, quadratic-form term,
                         pass-two read-modify-write (L copies)
``dpd_gain``             A priori error, alpha sum, reciprocal, product vector
                         store, broadcast register, gain vector k
``dpd_reciprocal``       Seed table and two Newton steps
``dpd_coefficients``     w registers, coefficient update, drift step, coefficient bus
``dpd_sequencer``        Update schedule, bank addressing, restart and drift control
``dpd_registers``        Register file and core half of the crossing
``dpd_ahb_slave``        AHB-Lite slave and fabric half of the crossing
``dpd_revision``         Version field of the ID from eight tie pairs
``dpd_spare_group``      Spare cells for metal-only fixes (100 copies in releases
                         2.0 and 2.1, 213 in release 3.0)
Wrappers                 ``dpd_covariance_bank``, ``dpd_capture_bank``,
                         ``dpd_slope_table``, ``dpd_clock_gate``, ``dpd_sync``,
                         ``dpd_reset_sync``
=======================  =========================================================

5.2 Covariance Mapping and Passes
---------------------------------

The number of lanes L is the sizing parameter ``LANES``. Release 3.0 is
built with L = 8, and releases 1.0 to 2.1 with L = 4. The first synthesis at
L = 8 gave 128,500 cells and 18,400 um2 of standard cells (run R01), against
the 85,000 placed cells of the budget and the 110,000 synthesized cells that
the sign-off machine fits in one level. Each lane came to 12,300 cells. The
four-lane releases took about a third off the block and doubled the pass
time, which the update interval still allows, and release 3.0 keeps eight
lanes by hardening the lane as a tile of its own (section 5.4).

Entry Q[r][c] lives in bank r mod 8 at address 32 (r div 8) + c, with I in
bits 31:0 and Q in bits 63:32. At L = 8 lane l serves bank l and takes row
8j + l in row group j, at address 32j + c. At L = 4 lane l serves the
adjacent banks 2l and 2l + 1, which sit in one column, and takes row
8 (j div 2) + 2l + (j mod 2) in row group j, at address 32 (j div 2) + c.
A pass walks the 32 / L row groups, each
over the columns c = 0 to 31, so every lane reads one entry a cycle, and one
36-bit broadcast operand feeds all lanes in the same cycle: phi[c] in pass one
and conj(g[c]) in pass two. A lane takes phi[r] for its own rows off the
broadcast and keeps g[r] from its accumulator. Each lane has six 18 by 18
multipliers. In pass one four form q phi and two form the quadratic-form term
once a row. In pass two four form g[r] conj(g[c]) and two scale it by y.

A sequencer slot in cycle t is read from its bank in cycle t + 1 in pass one.
In pass two the read is issued in cycle t + 9, so that the entry meets its
downdate at the subtractor without a 64-bit delay line, and the entry is
written in cycle t + 14, five cycles after its read, because the subtraction,
the forgetting step and the saturation take two stages between
the bank's two port registers. No address is read and written in the same
cycle.

The turnaround from the last pass-one read (cycle 0) to the first pass-two
read is planned in the following table, against the limit of 28 cycles. It
is the same at both lane counts.

=========  =====================================================================
Cycles     Step
=========  =====================================================================
1 to 2     Bank data registered, top 18 bits rounded
3 to 8     Complex product in two stages, accumulate, g narrowed,
           quadratic-form term in two stages
9          Lane terms registered at the gain unit
10 to 12   Alpha sum of the lanes and the earlier groups, D formed (at
           L = 8 with one adder level more than at L = 4)
13 to 14   Normalize, seed lookup
15 to 22   Two Newton steps, each two multiplies of two stages
23 to 24   vshift, hshift and T formed, y registered in every lane
19         First pass-two slot (h products start, y needed from cycle 25)
28         First pass-two read
=========  =====================================================================

The first pass-two slot is issued 20 cycles after the last pass-one slot. The
gain unit's pipeline has a fixed length, so ``v_valid`` comes 23 cycles after
the last pass-one slot, two cycles before a lane first uses v in stage 6 of
pass-two slot 5. The sequencer never waits for v. The assertion
``v_in_time`` in the sequencer checks that arrival in every simulation of the
RTL. The eight-lane sum of the lane terms lies inside cycles 10 to 12, and
the tile boundary of release 3.0 adds no register on the turnaround path
(section 5.4). The turnaround therefore stays at 28 cycles at L = 8, which
the bench measured in the tile's sign-off run (run R35), and the sequencer's
fixed offsets stay as they are.

A pass is 1024 / L slots, and the next update's first pass-one slot follows
the last pass-two slot after 9 cycles. Counted from the first pass-one slot of
one update to that of the next, the update interval is
(1024 / L - 1) + 20 + (1024 / L - 1) + 9 cycles, and updates of one half
launch exactly that far apart. The engine takes the next half only after the
last update of the half in hand, so the change of half adds a gap. Run R47
measured 283 cycles between every two launches of one half at L = 8, and a gap
of 170 cycles more at the change of half. The bench's workload run reports the
average interval over its window, which at L = 8 holds about 25 updates across
one change of half. Both figures are listed in the following table, with the
time by which a pass-two write comes before the next pass-one read of the same
entry.

=====  ========  ========================  ==========  ===========  ================
L      Slots a   Interval in one half      Workload    Limit        Entry rewritten
       pass      (cycles)                  average     2048/L + 52  before its read
=====  ========  ========================  ==========  ===========  ================
8      128       127 + 20 + 127 + 9 = 283  289 (R35)   308          about 117 cycles
4      256       255 + 20 + 255 + 9 = 539  540 (R30)   564          about 245 cycles
=====  ========  ========================  ==========  ===========  ================

The workload average at L = 8 comes from the tile's sign-off run, and the one
at L = 4 from the sign-off run of release 2.1. The coefficient update runs in
the gain unit and the coefficient store during pass two, and the next a priori
error during the next pass one.

5.3 Unit Interfaces
-------------------

Every signal below is in the core domain and is driven from a register unless
marked combinational. A pulse is high for one cycle. Widths follow the names.

The sequencer drives the schedule to the lanes and the gain unit, listed in
the following table. One slot is one bank read in every lane.

=========================  ======  ===============================================
Signal                     Width   Meaning
=========================  ======  ===============================================
``seq_p1_valid``           1       A pass-one slot (read the lane's entry of row
                                   group j, column c, in cycle t + 1)
``seq_p2_valid``           1       A pass-two slot (read in t + 9, write in t + 14)
``seq_init_valid``         1       A restart slot (write the P0 I entry)
``seq_group``              3       Row group j of the slot (0 to 32 / L - 1),
                                   two bits at a tile's pins
``seq_col``                5       Column c of the slot
``seq_last``               1       Last slot of the pass
``seq_s``                  4       s of the update that owns the slot
``seq_p0``                 16      P0, with restart slots
``seq_launch``             1       Pulse with the first pass-one slot of an update
``seq_ref``                32      Reference sample d of the update, with seq_launch
``seq_lane_enable``        1       Clock enable of the lanes (any slot within 8 cycles)
=========================  ======  ===============================================

The lanes and the gain unit exchange the signals in the following table. In
release 3.0 these signals and the sequencer's signals to the lanes pass the
tile's pins (section 5.4).

=========================  ======  ===============================================
Signal                     Width   Meaning
=========================  ======  ===============================================
``bcast_q``                36      Broadcast operand, from one register in the
                                   gain unit; holds the operand of the slot of
                                   cycle t during cycle t + 2
``lane_row_valid``         1       From lane 0: a row of every lane is complete,
                                   once per row group, 10 cycles after the
                                   group's last pass-one slot
``lane_g[l]``              36      g of the row of lane l, with lane_row_valid
``lane_alpha[l]``          37      Quadratic-form term of that row
``v_valid``                1       Pulse: the fields below are those of the
                                   update in flight until the next pulse;
                                   23 cycles after the last pass-one slot
``v_mant``                 18      y
``v_tshift``               5       T
``v_hshift``               5       hshift
``v_limit``                1       The update is limited
``lane_limit[l]``          1       From lane l: a diagonal entry read in this
                                   pass one is 2^30 or above; cleared by the
                                   pass's first slot
=========================  ======  ===============================================

The sequencer, basis and capture unit exchange the signals in the following
table.

=========================  ======  ===============================================
Signal                     Width   Meaning
=========================  ======  ===============================================
``cap_rd_en``              1       Read sample pair ``cap_rd_index`` of half
                                   ``cap_rd_half``
``cap_rd_half``            1
``cap_rd_index``           9
``cap_rd_ref``             32      Reference sample, two cycles after cap_rd_en
``cap_rd_obs``             32      Observation sample, two cycles after cap_rd_en
``cap_half_full``          2       Half h holds a capture not yet released
``cap_half_temp[h]``       12      Capture temperature of half h
``cap_release``            1       Pulse: release half ``cap_release_half``
``cap_discard``            1       Pulse with ``drift_start``: drop both halves
                                   and a running capture, fill
                                   ``cap_discard_half`` next
``cap_discard_half``       1       The half that the engine takes next
``basis_load``             1       Pulse: compute the terms of ``basis_sample``
``basis_sample``           32      Observation sample
``basis_ready``            1       Terms of the last loaded sample are ready
``basis_shift``            1       Pulse: shift the new terms into tap 0
``basis_b3/b5/b7``         3       Order shifts of the half in hand
``phi_index``              5       From the gain unit
``phi_data``               36      phi[phi_index], combinational
=========================  ======  ===============================================

The gain unit, the coefficient store and the sequencer exchange the signals in
the following table.

=========================  ======  ===============================================
Signal                     Width   Meaning
=========================  ======  ===============================================
``w_rd_index``             5       Coefficient read by the gain unit
``w_rd_data``              36      w[w_rd_index], one cycle later
``upd_valid``              1       Coefficient update of ``upd_index``
``upd_index``              5
``upd_k``                  36      k_j
``upd_e``                  36      e of the update
``upd_done``               1       Pulse: the update's 32 coefficients are written
``coef_restart``           1       Pulse: w to the identity set
``drift_start``            1       Pulse: run a drift step
``drift_done``             1       Pulse: drift step finished
``ref_valid``              1       Release 2.1 only: T_ref is valid, from
                                   the reused spare flop (section 9.6). In
                                   release 3.0 the state is a register of
                                   the sequencer.
``tref_load``              1       Pulse: T_ref from ``tref_value``
``tref_value``             12
``send_set``               1       Pulse: send the current w as a set
``send_busy``              1       A set is being sent
``alpha_negative``         1       Pulse from the gain unit
``limit_event``            1       Pulse from the gain unit: an update is limited
=========================  ======  ===============================================

The sequencer reports to the register file ``update_done`` (a pulse per
finished update), ``turnaround`` (8 bits, of the last update), ``busy``,
``initialized``, ``restart_pending`` and ``drift_pending``, and takes the
configuration fields and the command pulses from it.

5.4 Lane Tile
-------------

The lane tile ``dpd_lane_tile`` of release 3.0 holds one lane (``u_lane``)
with its covariance bank (``u_lane.u_bank``), the register that takes the
core reset, 16 spare groups (section 9.7) and three scan chain segments
(section 8). Its 184 pins are listed in the following table. Every port is
on ``clk_core`` except the clock itself, the static ``lane_index`` and the
scan ports, which serve the shift mode. The signals keep the meanings of
section 5.3, for lane l alone.

=====================  ===  ====  ==========================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ==========================================
``clk_core``           in   1     Core clock. The tile builds its own tree
                                  from this pin.
``rst_n``              in   1     Synchronized core reset from the top,
                                  active low, taken at one register
``scan_en``            in   1     Scan shift enable, also the test enable
                                  of the lane's clock gate
``lane_index``         in   3     Lane number l, a constant that the top
                                  ties for each copy
``seq_lane_enable``    in   1     Clock enable of the lane
``seq_p1_valid``       in   1     Pass-one slot
``seq_p2_valid``       in   1     Pass-two slot
``seq_init_valid``     in   1     Restart slot
``seq_group``          in   2     Row group j (0 to 3). The sequencer's top
                                  bit is 0 at eight lanes and is not passed.
``seq_col``            in   5     Column c
``seq_s``              in   4     s of the update that owns the slot
``seq_p0``             in   16    P0, with restart slots
``bcast_q``            in   36    Broadcast operand
``v_valid``            in   1     The v fields below belong to the update
                                  in flight
``v_mant``             in   18    y
``v_tshift``           in   5     T
``v_hshift``           in   5     hshift
``v_limit``            in   1     The update is limited
``lane_limit``         out  1     A diagonal entry read in this pass one is
                                  2^30 or above
``lane_row_valid``     out  1     A row of the lane is complete. The gain
                                  unit uses that of tile 0.
``lane_g``             out  36    g of the lane's row
``lane_alpha``         out  37    Quadratic-form term of that row
``scan_in``            in   3     Inputs of the three segments, unread in
                                  the RTL and read by the stitched chains
``scan_out``           out  3     Outputs of the three segments, tied low in
                                  the RTL and driven by the stitched chains
=====================  ===  ====  ==========================================

``lane_index`` gives the lane its row number 8j + l, which marks the
diagonal entries for the restart's P0 and for ``lane_limit``. The top ties it
to l in copy l, so one layout serves every copy and no path of the whole
block starts at it.

The tile's boundary keeps two rules, so that every path between the levels
is one register-to-register hop whose wire lies on the top's side:

* Every input except ``clk_core``, ``scan_en``, the scan inputs and
  ``lane_index`` reaches a register of the tile before any other use. These
  are the lane's own input registers (the slot stages, the bank port
  registers, the v registers, ``pipe_bcast_q`` and ``init_p0_q``) and the
  enable of its clock gate, placed at the tile's pins. Only a few gates may
  stand in front of them: the bank port's slot select, the Booth coding of v
  and the reset term.
* Every output comes straight from a register.

No register is added on ``lane_g``, ``lane_alpha``, ``lane_row_valid`` or v,
because the scan of M and hshift over the eight lanes' terms (section 3.4,
step 10) already ends with no cycle to spare in the gain unit's fixed
pipeline (section 5.2), and the turnaround of 28 cycles rests on it. The
registers at the pins are placed there by script, apart from the lane's
bit-ordered columns, so that no input register lies deep inside the tile
(section 7.3). On the tile's layout these are 182 registers at the east
edge's pins (run R35).

5.5 Timing Between the Levels
-----------------------------

Every path between the levels runs in one cycle, from a register of the top
to an input register of a tile or from an output register of a tile to a
register of the top. The top's clock tree balances the flops of both levels
(section 7.4). The wire of these paths lies on the top's side, so the tile's
own configuration gives its ports the budgets in the following table, which
leave the top most of the period. They are the tile's own budgets, not locked
limits.

=================  ===================================  ===================================
Item               Tile input                           Tile output
=================  ===================================  ===================================
Clock period       678.168 ps                           678.168 ps
Setup uncertainty  20 ps                                20 ps
Top's share        400 ps, the tile's input delay.      400 ps, the tile's output delay.
                   Clock to output of the top's         Wire with its repeaters, the gain
                   register and up to about 100 um of   unit's enable and OR terms, and the
                   repeated wire. 250 ps for            setup of the top's register
                   ``seq_lane_enable``
Tile's share       258 ps for the input gates and the   258 ps for the clock to output of
                   setup of the tile's register.        the tile's register and its output
                   408 ps for ``seq_lane_enable``       buffer
Minimum delay      0 ps                                 0 ps
=================  ===================================  ===================================

The tile's share is the period less the top's share and the setup
uncertainty, 678.168 - 400 - 20 = 258.2 ps. The hold uncertainty is 8 ps.
The budgets count from the mean clock arrival at the tile's registers, so the
tile's insertion delay is not in them. In shift mode every tile port has
3.0 ns at most and 0 ns at least, as the top's ports have. Every tile port
has the driver ``BUFx2_ASAP7_75t_R`` and a load of 4 fF.

The lane enable ``seq_lane_enable`` drives the enable of the lane's clock
gate, which stands at the root of the tile's clock tree, about 180 to 210 ps
ahead of the registers' mean arrival, and needs 59 ps of setup at SS. With
the 400 ps budget and a tree of RVT buffers the enable missed by 35 to 41 ps
on the first tile (run R34). The tile's tree is therefore built of SLVT
buffers, which bring the gate nearer to the registers' mean arrival, and the
top's share of the enable's path is 250 ps.

The broadcast operand and v leave the spine from one register each and reach
the input registers of the eight tiles in one cycle, over at most about
100 um, with repeaters on the top's side. The project's flat timing script
(section 10) times every path between the levels on the final netlists and
parasitics of both levels, the tile's once per copy. On the final layouts
of run R39 it found every endpoint constrained in both modes, a worst setup
slack of +15.1 ps at SS and a worst hold slack of +7.9 ps at FF.

6 Memories
==========

The 13 macros are listed in the following table. Each sits behind its
wrapper, and the project writes its own behavioral model of each. In release
3.0 each tile holds one covariance bank (``lane[l].u_tile.u_lane.u_bank``),
eight in all, and the top holds the four capture banks and the slope table.
In releases 1.0 to 2.1 all 13 sit in the one level.

==================  ========================  =======================  =====================================
Instances           Macro                     Level in release 3.0     Use
==================  ========================  =======================  =====================================
8 covariance banks  ``fakeregfile_128x64``    Tile, one in each copy   128 entries of 32-bit I and Q, read
                    (1R1W)                                             and written every cycle in pass two
4 capture banks     ``fakeram_256x64``        Top                      Reference half 0, reference half 1,
                    (single port)                                      observation half 0, observation half 1
1 slope table       ``fakeram_32x46``         Top                      One 23-bit I and Q slope per term
                    (single port)
==================  ========================  =======================  =====================================

The capture writer fills one half while the engine reads the other, so a bank
never sees both in one cycle. A register-bus access of a capture bank or of
the slope table waits while the engine, the writer or the drift step holds the
port. A covariance entry is never read and written at the same address in one
cycle. The macro models are typical-only views, so every timing figure that
involves them is an estimate.

7 Floorplan
===========

Release 3.0 is floorplanned at two levels. As in release 2.1, the data flow
runs from the west edge through the capture column to a central spine, out
to two columns of lanes, and back through the north band to the west edge.
Every region edge is derived by query from the LEF sizes of the macros and of
the tile, each with a halo of 1 um.

7.1 Outline
-----------

The die is a rectangle of 1.4 to 1 with the west edge long. Its target is 64%
overall utilization, which counts the cell area of both levels (the top's
cells and eight times the tile's) and the 5,124 um2 of the 13 macros against
the die area. The outline was fixed at the RTL freeze of release 3.0 from
the area then measured, 27,397 um2 with the macros (run R36), so the die may
be at most 27,397 / 0.64 = 42,808 um2. The top's limits hold this bound as a
goal on the die area.

On the flow's grid of 0.054 um sites and 0.27 um rows, with core margins of
1.08 um, the largest outline of 1.4 to 1 within the bound is 3,197 sites by
898 rows, a die of 42,759 um2. One site more would need tiles of 62.046 um
and give 42,833 um2, which misses the bound, so the tile is at most
61.992 um wide. The outline is listed in the following table against the
plan.

=====================  ============================  ====================================
Item                   Planned                       As built (R39)
=====================  ============================  ====================================
Die                    About 175 by 246 um           174.798 by 244.620 um, 42,759 um2
Core                   About 173 by 244 um           898 rows of 3,197 sites, 172.638 by
                                                     242.460 um, inset 1.08 um from every
                                                     edge
Overall utilization    64%                           64.2%
Tile                   62 by 52 um                   61.992 by 48.330 um, 171 rows of
                                                     1,108 sites
Tile utilization       About 70%                     80.5% target of the flow, 78.6%
                                                     measured
Bands and channel      About 28 um together          North band 20.35 um, south band
                                                     16.73 um in column A and 22.73 um in
                                                     column B, channel 6.02 um in column
                                                     A only
=====================  ============================  ====================================

The overall utilization counts 7,199 um2 of cells at the top, 8 x 1,891 um2
in the tiles and 5,124 um2 of macros against the die, and the floorplan
check holds it to 64% within 2% (run R39). The tile's 78.6% counts its cells
(1,891 um2) and its bank (281 um2) against its core of 2,762 um2.

The tile's flow sizes its rows for 80.5%, half a point above 80%, because
the estimate's allowance of 10% for repair is more than repair adds. At
172 rows (48.600 um, run R38) the routed tile held 78.0%, and on one
rebuild 77.99%, a hundredth of a point outside the floorplan check's 80%
within 2%. At 171 rows it holds 78.6%, and the row given up in each tile
went to the top's south bands, which gained 1.1 um. The floorplan check's target for the tile follows the flow's.

From release 3.1 the tile's flow pins its outline at release 3.0's 171 rows
of 1,108 sites rather than sizing it from the cell area, so that the
tile's pins stay where the top routes to them. The floorplan check then
holds the tile's core to exactly those rows and sites, and its routed
utilization within 2 points of the figure that the floorplan stage gives
for the outline (cells at their scan area with the 10% repair allowance,
and the bank). For release 3.0's netlist that figure is 80.2%, against
78.6% measured, and for release 3.1's it is 78.9%, against 77.5% measured
(runs R42 and R44). Over both levels release 3.1 holds 63.4% (run R44).

The die's width is the sum of the regions listed in the following table,
from west to east, rounded up to whole sites, and its height is 1.4 times
its width, rounded to whole rows. The capture banks are 16.72 um wide and
the tiles 61.992 um, each with a halo of 1 um on both sides.

================================  ============  ==============
Region                            Planned (um)  As built (um)
================================  ============  ==============
West port column                  3.9           3.9
Capture banks with their halos    18.7          18.72
Capture logic                     6.0           8.0
Tile column A with its halos      65.1          63.992
Spine                             14.0          13.984
Tile column B with its halos      65.1          63.992
Core margins, rounding to sites   2.2           2.210
Die                               175.0         174.798
================================  ============  ==============

The capture logic's strip is 8 um wide because it must hold the run of cells
of one spare group (6.4 um). Column B stands 0.026 um short of the core's
east edge, where its site snapping puts it, so the spine takes what the
rounding to sites leaves and runs from 95.716 to 109.700 um from the west
edge (final DEF of run R39). The capture column's east edge lies at
22.714 um.

The plan's tile of 62 um at 70% came out 55.1 um high and left bands of
3.7 um (run R34). At 64.8 um and 70% the bands were 13.3 um, and the
coefficient store overflowed the north band's horizontal tracks (run R34).
At 64.8 um and 75% (run R35) the die was 180.414 by 252.450 um and 60.1%
utilized.

The core's height is shared out from south to north as listed in the
following table. Both tile columns stand from the same north edge. Column A
leaves a channel between tiles 1 and 2 for the nets between the capture unit
and the spine (section 7.2). No net crosses column B, so it has no channel,
and its south band is the higher one.

=====================================================  =============  =============
Region, from south to north                            Column A (um)  Column B (um)
=====================================================  =============  =============
South band, with the tiles' halo                       16.73          22.73
Tiles 0 and 1 (4 and 5), about 2 um apart              98.68          98.68
Channel and its halos (gap of about 2 um in column B)  8.02           2.02
Tiles 2 and 3 (6 and 7), about 2 um apart              98.68          98.68
North band, with the tiles' halo                       20.35          20.35
Core                                                   242.46         242.46
=====================================================  =============  =============

The heights are those of the final layout of run R39. The north band over
column A holds the coefficient store and keeps the 20.3 um that routed in run
R35, since 13.3 um overflowed in run R34. Four tiles, their gaps and the
channel leave column A bands of about 18.5 um each, so column A takes the rest
of the north band's height from a lower south band. That band can be lower
because the register file's read data register and the revision cells lie over
the read data pins, east of the die's middle (section 7.2). The tile is not
taken below 80% to gain height, because a tile at 75% leaves a north band of
about 12 um.

7.2 Top Regions
---------------

The regions of the top are listed in the following table, from west to east
and then the channel and the bands.

================  ================================================================
Region            Contents
================  ================================================================
West port column  cap and coef port registers in pin order, over the whole edge
Capture column    Four capture banks in one column, mirrored (MY) so that their
                  pins face east, with the capture logic in a strip of 8 um east
                  of them
Tile column A     Tiles 0 to 3, R0, bank at the tile's west edge, signal pins on
                  its east edge
Spine             Basis generator, gain unit, sequencer
Tile column B     Tiles 4 to 7, MY, bank at the die's east side, signal pins
                  facing the spine, with no channel
Channel           6.02 um between tiles 1 and 2 of column A
North band        Coefficient store, drift predictor, slope table
South band        Register bus slave, registers, south port registers. The read
                  data register (four runs of eight bits) and the revision cells
                  lie over the read data pins, east of the die's middle, under
                  the spine and column B.
================  ================================================================

The slope table lies at the north edge over the spine, centred on an M7 pair
(section 7.5). The top places the west port registers in pin order before
global placement, and the slice check holds them within 1 um of their
sites. The broadcast operand and v reach the eight tiles from the spine as
section 5.5 states.

Each trial of the floorplan was judged at global route first, by its
overflow, its congestion map and its layout picture. On trials T1 and T2
(run R38) the router's passes left 87 tracks over on 85 gcell edges. The
tightest edge is at 108% at (31.9, 225.7) um, in the north band at column
A's west end, and 0.2% of the die lies above 100%. After repair 151 tracks
were over on 146 edges, and the detailed route ended with no violation.
The figures of the flow's timer on the closure's layout (run R39) are
listed in the following table.

=========================================  =========  =========
Stage, run R39                             Setup      Hold
=========================================  =========  =========
Global route, before repair                -17.5 ps
Global route, after repair                 +3.9 ps
Detailed route, extracted                  +10.7 ps   +7.9 ps
Routed stage, after repair on extracted    +15.1 ps   +7.9 ps
wires
Final layout                               +15.1 ps   +7.9 ps
=========================================  =========  =========

The detailed route of run R39 ended with no violation. The repair on the
extracted wires works to a setup margin of 15 ps (section 10).

The top routes signals on M1 to M7 and crosses a tile only on M7, which runs
north to south, so no net of the top crosses a tile column from west to east.
The capture unit and the spine's sequencer are joined by 259 connections. Of
these, 90 run from the capture unit to the spine (the samples, the half
status and the capture temperatures of section 5.3), and 169 carry the
sequencer's requests to the capture registers and bank ports. They can pass
column A only through its channel or a band. Each is driven from a
register, and its route with its repeaters is counted in the period of its
path together with any logic in front of the receiving register, within a
budget of 270 um of route. The project's check ``checks/capture_routes.tcl``
finds these connections in the netlist and reads the length of each route,
the part of column A that it passes and its setup slack at SS. It fails a
route over 270 um and a negative slack. Its figures are listed in the
following table.

==============================  ===================  ============================  ======
Item                            Trial T1 (R38)       Closure (R39)                 Limit
==============================  ===================  ============================  ======
Connections                     259                  259
Longest route, driver to pin    213.8 um             186.2 um                      270 um
Median route                    41.0 um              29.2 um
Worst setup slack at SS         +31.9 ps (estimate)  +101.1 ps (estimate)          0 ps
==============================  ===================  ============================  ======

Counted over whole nets, the longest route of run R39 is 203.9 um (268.9 um
on trial T1). Its worst slack lies on the path from
``u_sequencer.cap_rd_en_q`` to an address pin of the capture bank
``u_bank_ref0``, and that of trial T1 on the same register's path to the
bank's write enable. Both end at an SRAM and are therefore estimates. Ten
routes of run R39 pass column A through its channel and six through its
south band, and the other 243 do not cross column A. On trial T1 the placer
put 203 of the sequencer's 277 registers west of column A beside the
capture unit, 46 in the bands and 28 in the spine. The long way round
therefore lies on the sequencer's own paths into the gain unit, the basis
generator and the tiles, which this check does not measure and the setup
checks of the sign-off run and of the flat timing cover. The plan's count
of about 105 nets took in only part of these connections.

7.3 Tile Floorplan
------------------

The tile is hardened in the orientation R0 on the outline of section 7.1.
Its covariance bank stands at its west edge, mirrored so that the bank's
pins face east into the tile, and its signal pins are on its east edge,
which faces the spine in column A. Tiles 4 to 7 are placed mirrored about the
y axis (MY), so that their banks lie at the die's east side and their pins
face the spine as well. The 184 pins are in bit order along the edge at a
pitch of 0.240 um, next to the input and output registers that section 5.4
places at the pins. The lane's bank-port, pipeline and accumulator registers
are placed by script as bit-ordered columns facing the bank's data pins
before global placement, and the logic is placed around them. The slice
check holds every such register within 1 um of its site, at both levels.

The tile routes its signals on M1 to M6. Its grid has M1 and M2 rails and M5
and M6 straps, and its supply pins are its M6 straps. M7 is left to the top.
It carries 16 spare groups on a grid of 4 by 4 and three scan segments of
602 flops (sections 8 and 9.7). On its final layout of run R39 the tile
routes with no violation, and the flow's timer reads +14.2 ps of setup and
+10.5 ps of hold on the extracted wires (+13.2 ps and +10.5 ps at its routed
stage).

7.4 Clock Tree
--------------

The tile builds its own ``clk_core`` tree from its clock pin, of SLVT
buffers (section 5.5). The top's tree, of RVT buffers, drives the eight tile
clock pins and the top's own sinks, and treats each tile clock pin as a sink
with the tile's measured insertion delay, so that the flops of the tiles and
of the top are balanced. The project's own scripts measure the skew and the
insertion delay between the levels on the flat view (section 10). In the
flat timing of run R39 the mean clock arrival at the tiles' flops less that
at the top's flops is +2.2 ps at SS and +7.8 ps at FF. The means are
373.4 ps at the top and 375.6 ps in the tiles at SS, and 209.1 ps and
217.0 ps at FF. The top's port registers of ``clk_core`` lie between
-17.0 and +12.6 ps about the mean arrival at SS (-16.1 to +6.8 ps at FF),
against 5% of the period (33.9 ps).

In release 3.1 the register gates put about a third of the flops behind a
gate's delay, and the tree builder balances the gated branches coarsely, so
the leaves that hold port registers came out from -20.7 to +14.0 ps about
the top flops' mean at the cts stage. The cts stage therefore resizes the
buffer of each such leaf, among the RVT BUFx3, BUFx4, BUFx6f, BUFx8 and
BUFx12f and the LVT BUFx4, to the size that brings its port registers' mean arrival nearest the top flops'
mean, where it lies more than 6 ps off. In the flat timing of run R44 the
means are 418.6 ps at the top and 428.2 ps in the tiles at SS (+9.6 ps), and
221.2 ps and 236.3 ps at FF (+15.0 ps), and the port registers lie between
-18.6 and -1.7 ps about the mean arrival at SS (-18.9 to -3.8 ps at FF).

The clock pins of the top's five macros, the four capture banks and the
slope table, are fed by a branch of their own, a balanced tree from one root
buffer. The branch is designed to lead the flops' mean arrival by 60 ps at
SS, which covers the macros' input hold of 50 ps and the hold uncertainty of
8 ps without delay cells and gives the bank read the same time. The cts
stage places the branch's root buffer at the centre of the five clock pins
and hangs it on the tap of the top's tree, within 80 um of that centre,
that brings the macros nearest 60 ps ahead at SS, and it stops at a tap
within 8 ps of that lead. The lead at FF is about half of that at SS,
because it scales with the delay of the tree. The lead is listed in the
following table for the final layout of the closure (run R39) and for trial
T2 of run R38.

======  ========  =========================  =========================
Corner  Designed  Closure (R39), mean and    Trial T2 (R38), mean and
                  range over the five pins   range over the five pins
======  ========  =========================  =========================
SS      60 ps     66.4 ps, 62.8 to 68.9 ps   39.5 ps, 36.1 to 41.6 ps
FF                33.6 ps, 31.3 to 35.3 ps   13.2 ps, 11.3 to 15.0 ps
======  ========  =========================  =========================

The lead of 60 ps at SS is met on the final layout. On the same layout the
flow's timer reads at least 101.1 ps of setup into the SRAMs, at least
12.6 ps of hold at their inputs and at least 95.3 ps of setup on the reads
out of them. These figures rest on the macros' typical-only views and are
estimates. The five pins lie far apart, four in the west column and the
slope table at the north edge over the spine, so the branch's own insertion
delay is long and an earlier tap lies farther away. On trial T2 no tap
within 80 um came nearer than a lead of 39.5 ps, and the macros' paths
still met, with at least 56.6 ps of setup into the SRAMs, 33.7 ps of hold at
their inputs, where hold buffers took what the lead no longer covered, and
40.2 ps on the reads (estimates). The clock report
(``checks/clock_report.tcl``) therefore requires only that the branch lead
the flops' mean arrival at every corner. Inside the tile the bank's branch
leads by 61.2 ps at SS and 32.1 ps at FF against the same designed 60 ps
(run R39).

In release 3.1 every SRAM clock pin sits behind a clock gate of its own
(section 12.2). These are the bank's ``rclk`` and ``wclk`` in each tile, and
at the top the ``clk`` pins of the four capture banks and the slope table.
The cts stage finds each SRAM pin behind its gate, hangs the gate on the
SRAM branch and counts the branch's lead at the SRAM pin, with the gate's
delay in it. The lead stays 60 ps at SS wherever the tree can tap the gate
early enough. Where it cannot, the lead follows from the slack of the read
paths at SS. On the final layouts of run R42 the tree tapped early enough at
both levels: the tile's bank pins lead by 70.9 ps at SS and 42.3 ps at FF,
and the top's five pins by 76.9 to 102.4 ps at SS and 33.8 to 43.7 ps at FF.
On run R44, whose clock tree stage also resizes the port registers' leaf
buffers (design review, finding 47), the top's pins lead by 74.3 to 98.9 ps at SS and
31.6 to 40.9 ps at FF, and the tile's as on R42.
At the top's clock tree stage of run R41 the leads were only 37.6 to 46.3 ps,
and the read paths carry that: on R42 the top's SRAM reads have 113.7 to
203.8 ps of setup slack at SS, the paths into the SRAMs 50.2 to 130.9 ps,
and hold into them is at least 23.4 ps at FF. The gate's clock pin then comes up to about 110 ps
before the registers' clock, which is why its enable comes straight from a
register. The gates that synthesis infers for registers are ordinary sinks
of the tree, and the tree builder balances the gated branches against the
ungated flops. The clock report measures the lead at the SRAM pins, and the
clock slew check reads every gate's pins.

7.5 Power Grid and IR Drop
--------------------------

The tile's grid is given in section 7.3. The bank's supply pins are M4
stripes, and the bank's M5 straps take them up to the core's M6 straps,
which run on over the bank. On the first tile the bank had M6 straps of its
own, which found no M7 to join inside the tile, so its supply pins were cut
off (run R34).

Over its own area the top has M1 and M2 rails and M5 and M6 straps at a
pitch of 5.4 um, and the supply pins of its macros are M4 stripes reached by
M5 straps at 2.16 um. The top's M7 straps come in pairs at a pitch of
10.8 um, run over the whole die, on over the tiles, and are the block's
supply pins. The grid of the tiles only joins their M6 supply pins to those
straps, because a grid of the tiles' own cut the M7 straps over them on the
first top (run R34). A via array that lies inside another one is removed,
because two nested arrays broke the V6 spacing 56 times where the slope
table's halo cut the top's M6 straps (run R34). For the same reason both
ends of the slope table's halo lie between two M7 pairs. M8 and M9 stay the
chip's.

The top's drop was first measured on the layout of run R35, once the
covariance bank had left the top's limits, by the sign-off command's power
and ir checks (run R37, at TT on the workload's activity). The power check
read 45.35 mW, in which each tile counts only with the power that its
Liberty view states and each SRAM of the top with the power of the limits
(an estimate). The worst drop was 5.94% (41.6 mV)
on VDD and 6.76% (47.3 mV) on VSS, both at the slope table
(``u_coefficients.u_slope.u_macro``) at the north edge over the spine,
against the top's share of 1.5%. The table's halo lay between two M7 pairs,
so no M7 strap crossed it, and its grid was fed only along its M6 straps from
the pairs beside it. Next came the capture logic's strip beside the banks,
with 10.8 mV (1.55%) on VDD at x = 24.4 um, the spine with 5.9 mV on VSS and
the port column with 4.2 mV.

The closure's grid (run R38) makes two changes. The slope table is centred
on the M7 pair nearest the spine's middle, at x = 100.632 um, with both ends
of its halo still between pairs. The port column and the capture logic's
strip run north to south between the keep-outs of the capture banks and the
tiles, so no M7 strap crosses them and the keep-outs cut their M6 straps.
Both strips therefore get M5 pairs at the macro grid's pitch of 2.16 um
about their core M5 pair, with vias to the rails in every row (M2 to M5) and
to the M6 straps, which join the strip's M7 pair. The M5 pairs of the two
strips are listed in the following table, with x from the die's west edge.

==============  ==========  ==========  =====================
Strip           Width (um)  Core pair   Added pairs
                            x (um)      x (um)
==============  ==========  ==========  =====================
Port column     3.9         1.38        3.54
Capture logic   8.0         28.38       24.06, 26.22, 30.54
==============  ==========  ==========  =====================

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add. A cell in a tile sees the top's drop from the
block's M7 pins to that tile's M6 pins, and on top of it the tile's own drop
from those pins to the cell. Each level's sign-off measures its own share
with its supply pins held at the ideal supply, against the limits in the
following table.

=====  ===========================  ===============================  =========
Level  From                         To                               Limit
=====  ===========================  ===============================  =========
Tile   Its M6 supply pins           Its cells and its bank           1.5%
Top    The block's M7 supply pins   Its cells, its macros and the    1.5%
                                    tiles' M6 supply pins
Block  The block's M7 supply pins   Every cell and macro             3%
=====  ===========================  ===============================  =========

The figures of each level's sign-off are listed in the following table. They
rest on the typical-only views of the macros and are estimates.

=====  =====  ==================================  ===================================
Level  Limit  Before the closure                  Closure (R39)
=====  =====  ==================================  ===================================
Tile   1.5%   0.42% (R35)                         0.65% (4.5 mV)
Top    1.5%   5.94% on VDD, 6.76% on VSS (R37,    1.45% (10.1 mV) on VDD,
              layout of R35)                      1.39% (9.7 mV) on VSS
=====  =====  ==================================  ===================================

The grid of releases 2.0 and 2.1 reads 1.26% on VDD and 1.44% on VSS with
ideal M7 straps (run R26, estimates), and most of that drop lies between M6
and the rails, which is the part that the tile's grid carries. The plan was
therefore to make the tile's grid stiffer where its first layout read over
about 1.2%. The first routed tile read 1.07% at most with the SLVT clock
tree (run R34), so the grid was left as it was. The tile's limits carry the
1.5 mW of its bank, and the top's those of the capture banks and the slope
table. Each tile counts at the top with its own run's power, 17.15 mW with
its bank at run R39, and the top reads 182.9 mW in all (estimates). The
worst drop of the top lies at the tiles of column A, where each tile's
current enters its M6 pins from the M7 straps, and the slope table now
reads 8.1 mV and the west strips 1.5 mV at most (run R39).

7.6 Floorplan of Releases 1.0 to 2.1
------------------------------------

Releases 1.0 to 2.1 are one flat level. Their die is a rectangle of 1.4 to 1
with the west edge long, sized for 64% utilization of cells and macros. The
outline was sized once from the measured area of the four-lane netlist,
13,019 um2 of cells counted at scan-flop size with 10% for tree, hold and
repair buffers, and 5,124 um2 of macros, and then frozen at 149.148 by
208.710 um (765 rows of 2,722 sites inside a margin of 1.08 um). Every region
edge is derived by query from the macros' LEF sizes plus a halo of 1 um. The
regions of the frozen outline are listed in the following table, with x from
the west edge and y from the south edge, rounded to 0.1 um.

================  ==============  ==============  ==========================================
Region            x (um)          y (um)          Contents
================  ==============  ==============  ==========================================
West port column  1.1 to 5        1.1 to 207.6    cap and coef port registers in pin order
Capture channel   5 to 11         1.1 to 207.6    capture packing and bank port logic
Capture column    12.0 to 28.8    18.4 to 189.5   four capture banks, R0, pins west
Bank column A     30.8 to 39.1    34.2 to 174.6   covariance banks 0 to 3, MY, pins east
Lanes 0 and 1     40.1 to 82.4    34.2 to 174.6   each lane facing its two banks
Spine             82.4 to 96.4    34.2 to 174.6   basis, gain unit, sequencer
Lanes 2 and 3     96.4 to 138.7   34.2 to 174.6   each lane facing its two banks
Bank column B     139.7 to 148.1  34.2 to 174.6   covariance banks 4 to 7, R0, pins west
North band        30.8 to 148.1   174.6 to 207.6  coefficient store, slope table
South band        30.8 to 148.1   1.1 to 34.2     register bus slave, registers, south ports,
                                                  revision cells
================  ==============  ==============  ==========================================

Each lane's bank-port, pipeline and accumulator registers are placed by script
as bit-ordered columns facing its banks' data pins, a lane spanning its two
banks, and the west port registers in pin order, before global placement. A check holds each of them
within 1 um of its site after detailed placement and repair. The broadcast
operand and v leave the spine from one register each and reach every lane in
one cycle over at most 50 um.

The power grid uses M1 and M2 rails, M5 and M6 straps over the core and the
macros, whose supply pins are M4 stripes, and M7 straps as the block's supply
pins. Signals route on M1 to M7, and M8 and M9 are left to the chip's grid.
The clk_core tree is built for the flops, and the macro clock pins are tapped
from it early by a designed offset, which serves the 218 ps macro read and the
50 ps hold at the macro inputs.

8 Test
======

Every flop of the design is swapped for its scan twin after the floorplan,
and 24 chains are stitched by location after a first global placement, with
lengths within 2% of each other. The spare flops of section 9 are in no
chain. A chain that changes clock domain does so once, through a lockup
latch. Each clock gate is an ICG cell with its test enable on ``scan_en``. The
scan ports exist in the RTL with the outputs tied low, so the RTL and the
netlist have the same ports.

Release 3.0 keeps the 24 chains and stitches them in two levels. Each tile
carries three segments of 602 flops each (1,806 in the tile) from its
``scan_in[i]`` to its ``scan_out[i]``, stitched by the tile's own flow.
Chain k of the block (k = 0 to 23) starts at ``scan_in[k]`` and ends at
``scan_out[k]`` on the south edge. In its middle it takes segment k mod 3 of
tile k div 3 (``lane[k div 3].u_tile``), between the two flops of the top
that lie nearest the tile's scan pins. The top balances its part of each
chain, and the whole chains hold 944 and 945 flops (run R35), within 2% of
each other. A chain that changes clock domain does so once, through a
lockup latch at the top. The spare flops of both levels are in no chain, and
the scan shift simulation runs through every whole chain of the flat
netlist.

The plan started each chain inside its tile, fed straight from the scan pin.
In functional mode the scan ports keep their budget of 370 ps, and over the
200 um of wire from the south edge those paths missed it by 215 ps (run
R34). Each chain therefore reaches its tile segment through the top's flops
nearest the tile's scan pins.

The RTL ties the tiles' scan inputs low, and the flow stitches them. When
the top's netlist is compared with the RTL, the sign-off configuration holds
the tiles' scan inputs low, and the project's own equivalence check does the
same.

In release 3.1 every clock gate has ``scan_en`` on its test enable, so every
gate is open in shift mode. The RTL connects it for the memory gates. The
gates that synthesis infers for registers come out of synthesis with the test
enable tied low, and the scan stage connects each of them to ``scan_en``. The
chains are stitched again on the new placement, so their order may differ
from that of release 3.0. The scan shift simulation
(``checks/scan_shift.py``) runs through every whole chain with the gates in
place. On the tile's netlist with the test enable of one inferred gate held
low it fails on one chain ("no shift of the input reaches scan_out[1]", run
R41).

9 Spare Cells and Revision Field
================================

Release 2.0 is a new set of base layers with the function, outline, ports,
pins and pin order of release 1.1, which it replaces in the chip. It adds 100
groups of spare cells and takes the version field of the ID from eight pairs
of tie cells, so that a later fix can be made in the metal layers alone.
Release 3.0 is a new set of base layers in two levels and carries the same
kinds of cells at both levels (section 9.7).

9.1 Spare Groups
----------------

A spare group (``dpd_spare_group``) contains the RVT kit cells listed in the
following table.

============================  ========================  =====  ==========
Instances                     Kit cell                  Count  Width (um)
============================  ========================  =====  ==========
``u_nand2_0``, ``u_nand2_1``  ``NAND2x1_ASAP7_75t_R``   2      0.324
``u_nor2_0``, ``u_nor2_1``    ``NOR2x1_ASAP7_75t_R``    2      0.324
``u_inv_0``, ``u_inv_1``      ``INVx1_ASAP7_75t_R``     2      0.162
``u_aoi22``                   ``AOI22x1_ASAP7_75t_R``   1      0.540
``u_oai22``                   ``OAI22x1_ASAP7_75t_R``   1      0.540
``u_xor2``                    ``XOR2x2_ASAP7_75t_R``    1      0.594
``u_ao21``                    ``AO21x1_ASAP7_75t_R``    1      0.324
``u_buf``                     ``BUFx2_ASAP7_75t_R``     1      0.270
``u_dff_0``, ``u_dff_1``      ``DFFHQNx1_ASAP7_75t_R``  2      1.080
``u_tielo_0``, ``u_tielo_1``  ``TIELOx1_ASAP7_75t_R``   2      0.162
============================  ========================  =====  ==========

The 15 cells are placed as one run in one row, 6.372 um wide and 0.27 um
tall, which is 1.72 um2. Every gate and flop input is tied to one of the
group's two TIELO cells, 13 inputs on each, well under the flow's fanout
limit of 24. Every output is left open. ``u_dff_0`` is clocked by
``clk_core``. ``u_dff_1`` is clocked by ``clk_fabric`` (port ``hclk``) in
groups 0 to 4 and by ``clk_core`` in the others, so that a fix to the
register bus slave finds flops of its own clock nearby.

The top level holds the groups as ``spare[G].u_group`` for G = 0 to 99, which
is 1,500 cells and 172 um2, about 1.2% of the cell area. They raise the
utilization from 62.9% to about 63.5% (estimate, until the layout figure of
run R26). Synthesis keeps every spare instance under dont_touch, because a
cell whose outputs nothing reads is otherwise removed.

9.2 Grid
--------

Every point of the standard-cell area must lie within 15 um of a spare group,
measured as Manhattan distance to the group's outline. The core (146.988 by
206.550 um) is divided into C columns and R rows, and one group is centred in
each cell of that division. On such a lattice of pitch px by py, with a group
w = 6.372 um wide and h = 0.27 um tall, the farthest point of open area lies
(px - w) / 2 + (py - h) / 2 from a group. No lattice of fewer than 96 points
gives less than 15 um. A point that falls on a macro or its 1 um halo has its
group moved to the nearest free run, which widens the figure, so the lattice
needs some margin under the limit. The candidates are listed in the
following table, as C by R.

=======  ======  =============  ===========  ==========================================
Grid     Groups  Pitch (um)     Figure (um)  Outcome
=======  ======  =============  ===========  ==========================================
8 x 12   96      18.37 x 17.21  14.47        0.53 um margin, and the fabric groups lie
                                             up to 46 um from the middle of the south
                                             edge
7 x 14   98      21.00 x 14.75  14.55        0.45 um margin
9 x 11   99      16.33 x 18.78  14.23        The groups moved off the macros leave
                                             points near the slope table about 15.6 um
                                             from a group (estimate)
11 x 9   99      13.36 x 22.95  14.84        0.16 um margin
10 x 10  100     14.70 x 20.66  14.36        Chosen, 0.64 um margin
=======  ======  =============  ===========  ==========================================

The 10 by 10 grid keeps the largest margin of the candidates that stay within
the limit, for four groups (7 um2) more than the smallest. Twenty of its
points fall on a macro or its halo (eight on the capture banks and six on each
covariance bank column), and their groups move by up to 15.6 um. On the
layout the spare check (``checks/ci_spares.tcl``) finds the farthest point of
the standard-cell area 14.30 um from a group.

Groups 0 to 4, which carry the ``clk_fabric`` flops, take the five points of
the southernmost row nearest the middle of the south edge, where the register
bus pins are. The fifth point is one of two at 36.75 um from the middle.

9.3 Placement
-------------

The groups are placed before global placement and locked. A group whose point
is free is placed there before the slice registers, which then step round it.
The 20 groups whose points lie on a macro or its halo take the nearest free
run once the slice and port registers have their sites. The spare check
matches groups to points one to one, with each group within 7 um of its
point, or within 16 um where the point lies on a macro or its halo.

The spare gates, the ties and the tie nets are marked dont_touch in the
layout, so no later step buffers, resizes or moves them. The spare flops are
not marked, because the clock tree builder refuses a dont_touch sink. They
keep their cell because no timing path passes through them. The scan swap and
the chain stitching skip the spare flops by instance name, and the removal of
unloaded tie cells after scan insertion skips the spare and revision cells by
instance name.

9.4 Revision Field
------------------

The version field of the ID (bits 15:8) comes from eight pairs of tie cells
in ``dpd_revision`` (instance ``u_registers.u_revision``). Bit K has the
TIEHI cell ``u_bitK_hi`` (``TIEHIx1_ASAP7_75t_R``) and the TIELO cell
``u_bitK_lo`` (``TIELOx1_ASAP7_75t_R``), and its net
``u_registers.u_revision.version[K]`` is driven by one of them. Release 2.0
drives bits 0 and 1 from their TIEHI cells and bits 2 to 7 from their TIELO
cells, which gives version 0x03. Releases 1.0 and 1.1 read 0x01 and 0x02 from
constants in the register read logic. Release 3.0 drives bits 0 and 2 from
their TIEHI cells and the other six from their TIELO cells, which gives
version 0x05, with the revision cells at the top. Release 3.1 drives bits 1
and 2 from their TIEHI cells and the other six from their TIELO cells, which
gives version 0x06. Against release 3.0, bit 0 moves to its TIELO cell, bit
1 to its TIEHI cell, and bit 2 stays on its TIEHI cell. Release 3.1 has the
function and the registers of release 3.0 and differs from it only in power,
but it is a new release and sets a new version (section 9.6), so that
software can tell the two apart. Keeping 0x05 would also leave a later
metal-only fix of release 3.0 and one of release 3.1 both reading 0x06. The
interface description (section 3.1) lists the ID of each release.

Synthesis keeps the 16 cells and the eight version nets under dont_touch.
Without it the cells are removed and the version folds into the read logic.
Each version net then runs from its tie cell into one gate of the ID read
logic.

The core's read data register (``u_registers.rdata_q``) is placed as four
runs of eight bits under the bus pins in the south band, and the eight pairs
start as one run beside it, which draws the ID read gates into the south band
during global placement. Each pair is then locked beside the gate that reads
its bit, inside the south band and 3 um clear of the covariance banks. The
pairs and the version nets are marked dont_touch before global placement.
The revision check (``checks/ci_revision.tcl``) requires the two cells of a
pair within 2 um of each other and each pair within 10 um of a load of its
bit, and compares the version that the layout's connections give with the ID
that the testbench expects.

9.5 Constant and Unloaded Pins
------------------------------

The spare and revision cells hold the constant and unloaded pins listed in the
following table. The sign-off structure check reports none of them, so the
sign-off configuration names none of them, and their reasons are given here.

====================  ===============  ==========================================
Pins                  State            Reason
====================  ===============  ==========================================
Spare gate inputs     Tied low         A defined level, so that the gate draws no
                                       crowbar current and no pin is undriven
Spare flop D          Tied low         As for the gate inputs
Spare gate outputs    Open             A spare loads nothing until a fix takes it
Spare flop QN         Open             As for the gate outputs
Spare flop CLK        On a clock tree  A fix needs no new clock wire, and the
                                       tree keeps its balance
Unused revision cell  Open             A later version change needs no new cell
Version bit nets      Constant from a  The constant stays a net that a metal
                      tie cell         change can move to the other cell
====================  ===============  ==========================================

9.6 Metal-Only Changes
----------------------

A later fix in metal alone changes only wiring and vias on M1 to M7. It may
connect spare cells, taking their inputs off the tie nets and loading their
outputs, and it may move a version net from one cell of its pair to the
other. It adds, removes, moves and resizes no cell, and it keeps the ports,
pins, pin order, outline, placement and clock tree of release 2.0, which its
sign-off holds as frozen. A spare flop therefore keeps the clock that it is
on. Every release sets a new version, a metal-only one as well as one on new
base layers, so that software can tell the revisions apart.

Release 2.1 is the first such fix. It takes four cells of spare group 12,
listed with their connections in ``eco/dpd_adapter_eco2.spares``. The first
flop (``spare[12].u_group.u_dff_0``, on ``clk_core``) holds the
reference-valid state of section 3.6. The kit's flop has no reset pin and
only an inverted output, so it holds the state inverted, and its D input is
``~(rst_n & (ref_valid | tref_load | tref_write))``, formed by the group's
OAI22 and NAND2 from the synchronized core reset and the inverted outputs of
the two pulse registers. The group's AO21 lets ``drift_go`` start a step only
with a valid reference, while ``drift_go`` still clears DRIFT_PENDING. The
drift input of T_ref's load select moves from the last-write decode to the
register that marks the forming of dT, and the version moves from 0x03 to
0x04 by three moves of version nets.

The spare and revision checks also run on the layout of a fix. Its build
passes the fix's list of taken spare pins in ``CHECK_SPARES`` (for release
2.1, ``eco/dpd_adapter_eco2.spares``), and the spare check then holds every
listed pin to its row and every other spare pin to the rules of release 2.0.
A register row needs the QN pin of that register, a reset row the output of
``u_core_reset.u_bypass`` through buffers and an even count of inverters, a
clock row the tree of that clock port, a tie row a TIELO cell of the same
group, and a spare row the net of the named pin, which no unlisted pin may
share. A signal input must be driven by one cell that is neither a spare nor
a tie cell, and a signal output must load at least one cell and no spare. A
build without a list takes no spare, and a build on ``LAYOUT_BASE`` without
one fails. A taken group still counts for the 15 um reach, because the grid
and placement belong to the base layers, and the check also prints the reach
from the untaken groups, without a limit, as the figure left for the next
fix. The revision check reads the ID from the testbench that the build's
design description names, which for release 2.1 is the patched copy that
expects version 0x04.

9.7 Spare and Revision Cells of Release 3.0
-------------------------------------------

Release 3.0 carries spare groups of section 9.1 at both levels, listed in
the following table. Each level places its groups by the rules of sections
9.2 and 9.3, so that every point of that level's standard-cell area lies
within 15 um of a whole group.

=====  ==============================  ==========  =================================
Level  Instances                       Groups      Flops
=====  ==============================  ==========  =================================
Tile   ``spare[G].u_group``,           16 a copy,  Both on ``clk_core`` in every
       G = 0 to 15                     128 in all  group
Top    ``spare[G].u_group``,           85          ``u_dff_1`` on ``clk_fabric`` in
       G = 0 to 84                                 groups 0 to 4, which lie in the
                                                   south band nearest the register
                                                   bus pins, every other flop on
                                                   ``clk_core``
=====  ==============================  ==========  =================================

The block then holds 8 x 16 + 85 = 213 groups, against the 176 of the plan,
which had 48 at the top. The tile's groups lie on a grid of 4 by 4 over its
cell area, and every point of that area lies within 15 um of a group (run
R39). Each group whose grid point lies off the bank stands within 0.20 um of
that point. The top's groups cover the top's own regions, outside the tiles
and their halos: the port column, the rows above and below the capture column,
the capture logic, the spine, column A's channel, both bands and the part of
column B's south band that lies above column A's. Each region is divided into
cells whose half-width and half-height add up to a reach at most, with one
group at the centre of each cell. The reach is the largest, in steps of 0.1 um
from 14.5 um down, at which the regions take exactly the 85 groups of the
netlist. That is 14.1 um on the final layout of run R39, and it was 14.4 um on
trial T1 of run R38, where 14.5 um gave 79 points. The port column is 3.9 um
wide, narrower than a group's run of 6.372 um, so each group there is split
into two runs in neighbouring rows. One layout serves all eight tiles, so a
metal-only fix inside the tile changes every copy. The eight revision pairs
stay in the top's south band beside the ID read gates, which lie with the read
data register over the read data pins (section 7.2). The spare check runs on
each level, and the revision check on the top, which holds the revision cells.

Release 3.1 carries the same groups and revision pairs at both levels, placed
by the same rules on its new base layers, and its pairs give version 0x06
(section 9.4). The revision check compares the layout's version with the ID
that the testbench of release 3.1 expects, 0xD9DA_0608, which is the
testbench's one change from release 3.0. The locked vectors of the basic run
still read the ID at their first script word against release 3.0's
0xD9DA_0508, so that run fails that one check on release 3.1 and stands in
the pending list (run R41).

10 Verification
===============

The reference model (``model/dpd_model.py``) is bit-exact to sections 3 and 4.
It checks Q[r][c] = conj(Q[c][r]) after every update, and
``model/check_model.py`` compares its fit with a floating-point RLS of the
same data. It also works each case of the second design review through the
model: silence at s = 4, a change of s from 4 to 12, a one-term fit at
s = 12, a half captured before a drift step, and a transmit path rotated by
90 degrees, whose coefficients on the bus must reproduce the reference as a
plain sum. ``model/gen_cases.py`` writes the test vectors under
``tests/cases/``. The testbench ``dpd_adapter_tb`` is written from this
specification and the interface description. It checks every coefficient set
and register read against those vectors, and its own runs cover the resets
alone and together at their minimum length, accesses in the first cycle after
each reset, and the bus protocol. The bench runs are listed in the following
table.

================  ==============================================================
Run               Content
================  ==============================================================
``basic``         Restart, one half of eight updates
``alternate_s``   Four halves of one update, s alternating between 4 and 12,
                  captured with AUTO_ARM set and STATUS polled while each
                  capture runs, which must show ARMED with CAPTURING
``saturation``    Overdrive at s = 4 and b = 3, 5, 7 until a limited update
                  finds a negative alpha and Q and the coefficients saturate,
                  with the counter, the flags and irq checked, then a restart
                  and a half at s = 12 checked in full
``drift``         Slope table, drift command and receive-gap strobe, each
                  waiting for the half in hand, a half discarded and captured
                  again
``restart_mid``   Restart in mid-half, one expected branch per updates done
``workload``      Back-to-back updates; prints the update interval, L and the
                  turnaround
``silence``       s = 4, zero samples until the limit holds, LIMIT in STATUS,
                  then signal again without a negative alpha
``drift_stale``   Drift step with a full half, then inside a capture, and the
                  refill processed at the new temperature, then a
                  ``tdd_tx_strobe`` one cycle before, in and after the first
                  cycle of a drift step that ``tdd_rx_strobe`` requests. From
                  release 1.1 on, also ``tdd_rx_strobe`` at -3 to +3 cycles
                  from the port cycle of a capture's last beat, with AUTO_ARM
                  clear and then set, each capture repeated without ARM
``registers``     Register fields, windows, latches, sticky flags with LIMIT,
                  and short halves checked in full, one of them limited
``core_reset``    Core reset alone in mid-traffic and the first access after it
``fabric_reset``  Fabric reset alone in mid-transfer
``reset_sweep``   Resets at minimum length in each cycle of a transfer
================  ==============================================================

The testbench, model and vectors of release 2.1 are part of its patch. Its
model keeps the reference-valid state of section 3.6 and drops a drift
request without it, and its testbench expects ID 0xD9DA_0404 and reads the
vectors of the patched copy. A run may name several tests, which run in turn
with both resets between them, because the sign-off command takes at most
twelve runs. The 2.1 bench therefore runs ``core_reset`` and
``fabric_reset`` as one run and adds one run of the three tests listed in the
following table. A TEMP_REF write is placed against a ``tdd_rx_strobe`` by
the rule of the interface description (section 4), in the cycle S + k of the
drift step that starts in cycle S.

=================  =============================================================
Test               Content
=================  =============================================================
``no_reference``   After RESTART, with a full half that the engine may not
                   take, a ``tdd_rx_strobe`` with DRIFT_AUTO set and a DRIFT
                   command, each with no set, commit or discard; a TEMP_REF
                   write in cycle S, which is too late for its step and serves
                   the next request; a core reset that clears the reference;
                   a write in cycle S - 1, which gives the step its reference
``tref_order``     TEMP_REF writes in every cycle from S - 4 to three cycles
                   past the step's commit, each after a restart, with the
                   step's set, the read-back and the next step's set checked
``restart_drift``  RESTART in mid-half with a drift step pending, which runs
                   after the half with the half's T_ref, then RESTART and
                   DRIFT in one write after a TEMP_REF write
=================  =============================================================

In release 3.0 the testbench, model and vectors of release 2.1 are folded
into ``tb/``, ``model/`` and ``tests/``. The bench keeps every run of release
2.1 and expects ID 0xD9DA_0508. Its workload run reads eight lanes from the
ID and measures the update interval and the turnaround, against 308 and 28
cycles (section 5.2 gives the figures of run R35). The tile is tested where
it stands, by the top's bench, which reaches lane l's tile as
``dut.lane[l].u_tile``.

The project's own checks under ``checks/`` cover the targets that sign-off
does not measure: the scan shift through every chain on the final netlist, a
four-state run in which no control output is unknown after reset, the
floorplan and scan targets, the slice sites, the SLVT share, the clock tree
report, the spare groups and revision cells of section 9, and the routed
layout in CI. In release 3.0 they run on each level, and the scan shift on
the whole chains of the flat netlist.

Release 3.0 is signed off level by level. The tile is run whole first. The
top is then run with the tile as a macro, given by the tile's LEF, GDS and
Liberty views at SS, TT and FF, since the sign-off command times the top at
all three corners. Each Liberty view is written from the tile's final layout
in a session with only its own corner loaded, from constraints without the
clock port's driving cell. The sign-off command times the top with the
tile's Liberty views and not flat. The project's flat timing script
therefore reads each level's final netlist and parasitics, the tile's once
per instance, and times the whole block at SS and FF in both modes with 5%
OCV and the uncertainties of section 2. It fails on negative slack, an
unconstrained endpoint or a missing file, and on a port register of the top
whose clock arrival lies more than 5% of the functional period (33.9 ps)
from the mean arrival over every flop of both levels. It reports the skew
and the insertion delay at the port registers and between the levels. Its figures
of run R39 are given in sections 5.5 and 7.4.

The tile's sign-off run of release 3.0 (run R35) gave SIGNOFF PASS with 27
checks and the figures in the following table. The power rests on the
bank's typical-only view and is an estimate.

=====================================  ======================
Item                                   Tile, run R35
=====================================  ======================
Worst setup slack, SS                  +20.4 ps
Worst hold slack                       +9.4 ps
Placed cells                           12,960
Power at TT, workload                  17.2 mW (estimate)
=====================================  ======================

The top's sign-off run (run R35, from a clean clone) passed 28 checks,
setup by 15.0 ps and hold by 8.8 ps, DRC and LVS with the tiles' GDS, the
frozen ports and pin order of release 2.1, and the check that the tile's own
run passed on the same GDS and RTL. Its power and IR-drop checks did not
run: the top's locked limits give a power to the covariance bank, which lies
inside the tile, so the command finds no such macro at the top, and the
run's verdict was SIGNOFF OPEN. The entry has since left the top's limits,
and the two checks ran on the same layout in run R37 (section 7.5).

The top's routed stage read between -4.5 and +8.2 ps over runs, -0.8 ps in
run R35, because its repairs were timed on global-route estimates. On the
extracted layout the clock arrived 9 to 75 ps earlier than estimated (mean
55 ps over 8,436 register clock pins), which moved skew by up to 66 ps and
hold slack by up to 47 ps. After the detailed route the route stage
therefore extracts the layout and, where setup or hold misses, repairs on
the extracted wires with a hold margin of 3 ps, routes again incrementally
and extracts again. The eco stage uses the same repair. On trial T2 of run
R38 this added 183 hold buffers and took the routed stage from -0.9 ps of
hold to +10.2 ps of setup and hold with no violation, and two runs on
unchanged inputs gave the same slack. Section 7.2 gives the stages of the
closure's layout (run R39).

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. The flow therefore reads
both modes' constraints again once the wires are known, after the global
route's estimate, after every extraction and at the final report. With
both corners loaded it still picks one register for both corners, which lay
13 ps at SS from the register that flat timing picks one corner at a time,
so the top's routed stage keeps 15 ps of setup in hand (record R38).

The closure's sign-off of both levels on the outline of section 7.1 is run
R39, and the release run from a clean checkout is R40, in which both levels
gave SIGNOFF PASS, as did the release bars at both levels (commit 2d6d8b5).

11 Budgets
==========

The main budgets of release 3.0 are listed in the following table, with those
of releases 2.0 and 2.1 where they differ. The figures of release 3.0 that
the first layouts changed are given as built, and the sections named give
the plan and the measurements.

=====================  ===========================================  ==========================
Item                   Release 3.0                                  Releases 2.0 and 2.1
=====================  ===========================================  ==========================
Cells                  Capped at 26,000 synthesized in the tile     85,000 placed, about
                       and 64,000 at the top (section 1.2)          11,500 um2 (estimate)
Utilization            64% overall, cells of both levels and        64% of the core, cells
                       macros, 64.2% (run R39, section 7.1)         and macros
Outline                174.798 by 244.620 um, at most 42,808 um2,   149.148 by 208.710 um
                       tile 61.992 by 48.330 um (section 7.1)
SLVT share             at most 25% of cells
Clock period           678.168 ps, 20 ps setup uncertainty, 5% OCV
Tile port budgets      400 ps for the top and 258 ps for the tile,
                       250 ps and 408 ps for ``seq_lane_enable``
                       (section 5.5)
Macro power            1.5 mW per covariance bank, 1.8 mW per
                       capture bank, 0.5 mW for the slope table
Static IR drop         1.5% in the tile and 1.5% at the top,        under 3% per rail
                       under 3% per rail in all
Update interval        2048 / 8 + 52 = 308 cycles at most           2048 / 4 + 52 = 564 cycles
                       (section 5.2)                                at most
Turnaround             28 cycles at most
=====================  ===========================================  ==========================

12 Power
========

Release 3.1 is release 3.0 at less power. Power is read by the sign-off
command's power check at the TT corner, on the activity of the testbench's
workload run at the signed-off period of 678.168 ps, and the limits of both
levels fix that run as the check's activity. At the top each tile counts
with the power of its own run.

12.1 Power of Release 3.0
-------------------------

The power of release 3.0 is listed by part in the following table, from the
per-instance report of the power check in the release run (run R40). The
SRAM views are typical-only, so every figure is an estimate.

=====================================  ==============================  ==============================
Part                                   Tile, each (mW)                 Top, tiles excluded (mW)
=====================================  ==============================  ==============================
SRAM clock pins                        7.93, the two pins of the bank  19.84, five pins
SRAM power of the limits and leakage   1.63                            8.34
Flip-flops and latches                 3.50, 1,838 flops, 466 of them  8.09, 8,399 flops and latches,
                                       loading under an enable         2,463 loading under an enable
Clock tree buffers                     1.29                            4.74
Other logic                            2.79                            4.71
Total                                  17.15                           45.7
=====================================  ==============================  ==============================

The kit's SRAM views charge 1.345 pJ on each edge of each clock pin, whether
the memory is enabled or not, and in release 3.0 every SRAM clock pin is on
the ungated core clock. Each pin therefore draws 3.97 mW at 1474.56 MHz, and
the clock pins take 46% of a tile's power and 43% of the top's own. In the
workload run the covariance bank reads in 69% of cycles and writes in 36%,
the capture banks are enabled in 2.7% of cycles and the slope table in none.
Leakage is 2.07 mW of the block's 182.9 mW, and all but 0.39 mW of it lies
in the SRAMs, so a swap of threshold voltages would gain nothing. The SLVT
share is only held within its 25%.

12.2 Changes and Their Estimates
--------------------------------

Release 3.1 gates the clocks of the memories and of the registers that load
under one enable. The clock trees of both levels are built again for the new
gates and sinks, to the targets of release 3.0 and with the buffers sized
for the slew limit. The tile's Liberty views carry its new insertion delay,
and the top balances by it as before (section 7.4).

Every SRAM clock pin is driven by a clock gate of its own, listed in the
following table. Each gate is the wrapper ``dpd_memory_clock_gate`` around
the kit's ICGx8DC, sized for the 25 fF clock pin, because an ICGx1 would drive the pin with about 230 ps of slew at TT
against the limit of 60 ps. Each gate's enable is a register that is reset to
the closed state and equals the memory's own enable pin in every cycle, and
``scan_en`` drives its test enable.

=====  ====================  =========  ==========================================  ==========
Level  Memory                Clock pin  Enable of the gate                          Duty in
                                                                                    workload
=====  ====================  =========  ==========================================  ==========
Tile   Covariance bank       ``rclk``   ``u_lane.bank_rd_en_q``, which drives       69%
                                        ``ren_in``
Tile   Covariance bank       ``wclk``   ``u_lane.bank_wr_en_q``, which drives       36%
                                        ``wen_in``
Top    Each capture bank     ``clk``    ``u_capture.bank_gate_q[b]``, loaded one    2.7%
                                        cycle early from the next state of
                                        ``ce_in``
Top    Slope table           ``clk``    ``u_coefficients.slope_gate_q``, loaded     0%
                                        one cycle early from the next state of
                                        ``ce_in``
=====  ====================  =========  ==========================================  ==========

A cycle without an access is one in which the memory does nothing and its
read data holds, so the gate changes no output in any cycle. The covariance
bank's enables already come from registers. The enables of the capture banks
and the slope table are formed by logic in their own cycle, and the capture
banks' ``ce_in`` had only 134 ps of slack at the pin in release 3.0, less
than the gate's earlier clock leaves (section 7.4). Their gate enables are
therefore registered one cycle earlier, from the next-state logic. A gated
pin draws its clock power only in the cycles in which its memory is enabled.
The bank's read clock then saves 31% and its write clock 64% of 3.97 mW,
3.8 mW a tile. The capture banks save 97.3% and the slope table all of it,
19.4 mW at the top, and the block saves 49.5 mW.

Synthesis infers a clock gate, the kit's ICGx4, for registers that load under
one enable, in groups of 8 to 24 bits a gate, in place of their hold
multiplexers. The port registers, whose clock arrivals set the port budgets,
the synchronizers, the registers of the register bus crossing and the bus
slave stay ungated. The scan stage connects each inferred gate's test enable
to ``scan_en`` (section 8), and the equivalence check takes synthesis's list
of gated registers as hints. The first synthesis of release 3.0's RTL with
register gating is listed in the following table (run R41). The estimate is
0.4 mW a tile and 3 mW at the top.

=====  =====  =====  ====================================
Level  Gates  Bits   Synthesized area, ungated to gated
=====  =====  =====  ====================================
Tile   18     337    1,900.7 to 1,867.6 um2
Top    94     1,852  24,759.5 to 24,402.8 um2
=====  =====  =====  ====================================

The estimate and the goals of release 3.1 are derived in the following table
from the power of release 3.0.

========================  ==========  ========================
Item                      Tile (mW)   Top with its eight
                                      tiles (mW)
========================  ==========  ========================
Release 3.0 (run R40)     17.15       182.9
Memory clock gating       -3.8        -49.5
Register clock gating     -0.4        -6.2
Estimate of release 3.1   12.9        127
Goal of release 3.1       13.5        135
========================  ==========  ========================

The goals lie about 5% over the estimate, to leave room for the gates' own
power and the rebuilt clock trees, and they are 21% and 26% below release
3.0. Both stand as goals in the limits of their level.

Register gating removes more hold multiplexers than it adds gates (289 of the
tile's 466 enable flops take their D from an AO32x1), so the cell area falls.
An outline derived from the area (section 7.1) would then lose about two of
the tile's 171 rows, and its pins would move. The tile's flow therefore pins
the outline of release 3.0, 171 rows of 1,108 sites (61.992 by 48.330 um),
a frozen check holds the tile's outline and pins against release 3.0's tile
layout, and the tile's floorplan check takes its target from the pinned
outline. The top keeps its outline of 174.798 by 244.620 um and its pins,
held by its own frozen check against release 3.0's final layout. Its
overall utilization falls to about 63%, inside the tolerance of 2 points
about 64%.

Neither change alters what is seen at the ports. A lockstep simulation
(``make lockstep``) runs the RTL of release 3.0 beside that of release 3.1 on
every bench run, in functional mode, and compares every output that the
interface defines in each cycle, from the end of reset and in four states,
with the version field of ID masked, and it checks in every cycle that each
memory gate's enable equals its SRAM's enable pin. It must fail on a copy of the
RTL whose covariance bank read gate is enabled a cycle late (``make
lockstep-bad``). A mutant that holds a memory's gate closed must be caught by
the testbench.

12.3 Measured Power
-------------------

The power of releases 3.0 and 3.1 is listed by class in the following table,
in mW, as the sign-off command's power check gives it at TT on the workload
run (runs R40 and R44). Clock holds the clock tree's buffers and every clock
gate, Sequential the flops and latches, and Macro the SRAMs with the power of
the limits and, at the top, the eight tiles at their own runs' power.
Leakage is part of each class and is also given on its own. The SRAM views
are typical-only, so every figure is an estimate.

=====  =======  ========  ==========  =============  ========  ========  ========
Level  Release  Clock     Sequential  Combinational  Macro     Leakage   Total
=====  =======  ========  ==========  =============  ========  ========  ========
Tile   3.0      1.31      3.50        2.77           9.57      0.16      17.15
Tile   3.1      1.33      3.15        2.76           5.80      0.16      13.03
Top    3.0      4.77      8.09        4.70           165.37    0.79      182.92
Top    3.1      3.68      5.23        4.85           113.04    0.82      126.80
=====  =======  ========  ==========  =============  ========  ========  ========

Both goals are met, by 0.47 mW in the tile and 8.2 mW at the top. The tile's
macro power fell by 3.77 mW, as estimated, and its flops by 0.35 mW. The
top's own part, without its tiles, fell from 45.7 to 22.5 mW: 19.4 mW at its
SRAMs and 2.9 mW at its flops. The clock class of the tile rose by 0.02 mW,
since the gates themselves sit on the tree. The static drop fell with the
current, to 0.56% in the tile and 1.10% at the top.
