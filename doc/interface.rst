.. ===========================================================================
.. interface.rst: ports, registers and their observable behaviour
.. ===========================================================================

=====================
DPD Adapter Interface
=====================

1 Ports
=======

The ports are listed in the following table. They are the same in every
release, release 3.0 keeps the pin order and pin sides of release 2.1, and
release 3.1 keeps the pins of release 3.0.
The prefixes are fixed, because the port budgets match on them.

=================  ===  ====  =====  ============  ===============
Port               Dir  Bits  Edge   Clock         Budget
=================  ===  ====  =====  ============  ===============
``cap_valid``      in   1     west   clk_core      input 270 ps
``cap_data``       in   64    west   clk_core      input 270 ps
``coef_valid``     out  1     west   clk_core      output 270 ps
``coef_beat``      out  3     west   clk_core      output 270 ps
``coef_data``      out  144   west   clk_core      output 270 ps
``coef_commit``    out  1     west   clk_core      output 270 ps
``tdd_tx_strobe``  in   1     south  clk_core      input 370 ps
``tdd_rx_strobe``  in   1     south  clk_core      input 370 ps
``temp_code``      in   12    south  clk_core      input 370 ps
``hclk``           in   1     south  clock
``hresetn``        in   1     south  clk_fabric    input 1.25 ns
``hsel``           in   1     south  clk_fabric    input 1.25 ns
``haddr``          in   12    south  clk_fabric    input 1.25 ns
``htrans``         in   2     south  clk_fabric    input 1.25 ns
``hwrite``         in   1     south  clk_fabric    input 1.25 ns
``hsize``          in   3     south  clk_fabric    input 1.25 ns
``hburst``         in   3     south  clk_fabric    input 1.25 ns
``hprot``          in   4     south  clk_fabric    input 1.25 ns
``hwdata``         in   32    south  clk_fabric    input 1.25 ns
``hready``         in   1     south  clk_fabric    input 1.25 ns
``hreadyout``      out  1     south  clk_fabric    output 1.25 ns
``hresp``          out  1     south  clk_fabric    output 1.25 ns
``hrdata``         out  32    south  clk_fabric    output 1.25 ns
``irq``            out  1     south  clk_fabric    output 1.25 ns
``clk_core``       in   1     south  clock
``rst_core_n``     in   1     south  asynchronous
``scan_en``        in   1     south  both          shift mode only
``scan_mode``      in   1     south  both          shift mode only
``scan_in``        in   24    south  both          shift mode only
``scan_out``       out  24    south  both          shift mode only
=================  ===  ====  =====  ============  ===============

Every ``clk_core`` input and output passes exactly one register between the
port and the logic, so the port budgets bind only that register. Both slot
strobes are one-cycle pulses, and each cycle in which one is high counts as a
strobe. The west pin order, from the north end, is ``coef_commit``,
``coef_valid``, ``coef_beat[2]`` to ``coef_beat[0]``, ``coef_data[143]`` to
``coef_data[0]``, ``cap_valid`` and ``cap_data[63]`` to ``cap_data[0]``, at a
uniform pitch. The south edge carries the register bus in the middle, slot
timing to the west of it, and the test, clock and reset pins to the east.

1.1 Capture Beat
----------------

One beat carries one sample pair, as listed in the following table.

=========  ==============================
Bits       Field
=========  ==============================
15:0       Reference I, Q1.15
31:16      Reference Q
47:32      Observation I
63:48      Observation Q
=========  ==============================

``cap_valid`` is high in one cycle of three at 491.52 MS/s, and may stay low
in a cycle of its cadence. A capture takes the next 512 beats. The port has
no back-pressure. A beat is taken only while a capture is running.

1.2 Coefficient Beat
--------------------

A set is eight beats on consecutive cycles. Beat b carries the coefficients
c_j for j = 4b to 4b + 3, coefficient 4b + q in ``coef_data[36q + 35 : 36q]``
with its I in the low 18 bits and its Q in the high 18 bits, each in Q3.15.
Coefficient j = 8 (k - 1) / 2 + m belongs to the basis term of order k at tap
m, as listed in the following table.

======  ==========  ======  ==============
Beat    Order k     Taps    Coefficients
======  ==========  ======  ==============
0       1           0 to 3  c_0 to c_3
1       1           4 to 7  c_4 to c_7
2       3           0 to 3  c_8 to c_11
3       3           4 to 7  c_12 to c_15
4       5           0 to 3  c_16 to c_19
5       5           4 to 7  c_20 to c_23
6       7           0 to 3  c_24 to c_27
7       7           4 to 7  c_28 to c_31
======  ==========  ======  ==============

The predistorter forms the plain sum of c_j times its basis term, with the
term of order k at tap m equal to 2^(b_k) x(n - m) abs(x(n - m))^(k - 1) and
b_1 = 0. The fit itself minimizes d - w^H phi, so c = conj(w), and the block
sends c. ``coef_commit`` is high for one
cycle right after beat 7, with ``coef_valid`` low, and tells the neighbor to
swap to the new set. A set is sent after each processed half, each restart and
each drift step. The predistorter applies the order shifts b_k of the
configuration to its basis, as the adapter does.

2 Register Bus
==============

The slave takes 32-bit word transfers. A transfer is taken in the address
phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY
transfers get a zero-wait OKAY. A taken transfer is answered as listed in the
following table.

=====================================  ======================================
Condition                              Response
=====================================  ======================================
``hsize`` other than 2 (word)          ERROR, two cycles
``haddr[1:0]`` other than 0            ERROR, two cycles
Core in reset, as seen by the slave    ERROR, two cycles
Otherwise                              ``hreadyout`` low until the core
                                       answers, then OKAY
=====================================  ======================================

An ERROR response is one cycle with ``hresp`` high and ``hreadyout`` low,
followed by one cycle with both high. Every cycle without a transfer in its
data phase, ``hsel`` low included, answers with a zero-wait OKAY. ``hburst`` and ``hprot`` are not used.
A transfer that the slave passes to the core crosses in a four-phase request
and acknowledge handshake, so it takes about 10 fabric cycles. The address,
data and direction holding registers are loaded only while the handshake is
idle. If the core enters reset while a transfer waits, the slave ends that
transfer with an ERROR. The slave's address-phase and response registers take
``hresetn`` as a synchronous reset, so a transfer in the first cycle after
``hresetn`` is released is taken.

The core's reset state reaches the slave through two synchronizer stages, so
a transfer may still get ERROR for up to 16 fabric cycles (40 ns) after
``rst_core_n`` is released. When ``rst_core_n`` falls, ``coef_valid`` and
``coef_commit`` are low from the third core clock edge on, after the two
stages of the reset synchronizer and the port register.

``irq`` is a level on ``clk_fabric``. It is high while a sticky STATUS flag is
set whose enable in CTRL is set. ``irq`` is low while ``hresetn`` is low, and
follows the flags again two ``hclk`` cycles after its release.

3 Registers
===========

The registers are listed in the following table. Addresses are byte
addresses. A read of an unlisted address returns 0 and a write to it is
ignored, both with OKAY.

==============  ===============  ======  ======================================
Address         Name             Access  Reset
==============  ===============  ======  ======================================
0x000           ID               RO      0xD9DA_0608 in release 3.1,
                                         0xD9DA_0508 in 3.0, 0xD9DA_0404 in 2.1
0x004           CTRL             RW      0
0x008           CONFIG           RW      0x01F9_6428 (s = 8, b = 2, 4, 6, U = 505)
0x00C           P0               RW      0x1000 (p0 = 16.0)
0x010           CMD              RW      0
0x014           STATUS           RO/W1C  0
0x018           UPDATE_COUNT     RO      0
0x01C           OVERRUN_COUNT    RO      0
0x020           TURNAROUND       RO      0
0x024           ALPHA_NEG_COUNT  RO      0
0x028           COMMIT_COUNT     RO      0
0x02C           TEMP_REF         RW      0
0x030           CAP_INDEX        RW      0
0x034           CAP_DATA_LO      RW      0
0x038           CAP_DATA_HI      RW      0
0x100 + 8j      COEF_I[j]        RO      0
0x104 + 8j      COEF_Q[j]        RO      0
0x200 + 8j      SLOPE_I[j]       RW      not reset
0x204 + 8j      SLOPE_Q[j]       RW      not reset
==============  ===============  ======  ======================================

The fields are listed in the following table. Unlisted bits read 0.

===============  =======  ===================================================
Register         Bits     Field
===============  =======  ===================================================
ID               31:16    0xD9DA
                 15:8     Version, 0x06 in release 3.1, 0x05 in 3.0, 0x04
                          in 2.1 (section 3.1)
                 7:0      L, the number of lanes (8 in releases 3.0 and
                          3.1, 4 in releases 1.0 to 2.1)
CTRL             0        ENABLE: the engine may take full halves
                 1        AUTO_ARM: re-arm the capture after each capture
                 2        DRIFT_AUTO: ``tdd_rx_strobe`` requests a drift step
                 3        IRQ_COMMIT: commit flag drives ``irq``
                 4        IRQ_ERROR: overrun and negative-alpha flags drive ``irq``
CONFIG           3:0      S, the forgetting shift s (clamped to 4 to 12)
                 6:4      B3
                 10:8     B5
                 14:12    B7
                 24:16    UPDATES, updates per half (0 or over 505 means 505)
P0               15:0     P0, initial diagonal of Q in units of 2^-8
CMD              0        RESTART (write 1 to request)
                 1        ARM (write 1 to arm a capture)
                 2        DRIFT (write 1 to request a drift step)
STATUS           0        INITIALIZED: a restart has finished since reset
                 1        BUSY: a half is in hand, or a restart or drift step runs
                 2        RESTART_PENDING
                 3        DRIFT_PENDING: a drift request waits. It
                          clears when the step starts, and from release
                          2.1 on also when the request is dropped for
                          want of a valid reference
                 4        ARMED
                 5        HALF0_FULL
                 6        HALF1_FULL
                 7        CAPTURING
                 16       ALPHA_NEGATIVE (sticky, write 1 to clear)
                 17       OVERRUN (sticky, write 1 to clear)
                 18       COMMIT (sticky, write 1 to clear)
                 19       LIMIT: an update found a diagonal entry of Q at
                          2^30 or above and left out the forgetting step
                          (sticky, write 1 to clear)
UPDATE_COUNT     31:0     Finished updates, wraps
OVERRUN_COUNT    15:0     Missed captures, saturates
TURNAROUND       7:0      Cycles from the last pass-one read to the first
                          pass-two read of the last update
ALPHA_NEG_COUNT  15:0     Updates with negative alpha, saturates
COMMIT_COUNT     15:0     Coefficient sets sent, wraps
TEMP_REF         11:0     T_ref, the temperature code of the fitted data.
                          From release 2.1 on a write also makes the
                          reference valid (section 4)
CAP_INDEX        9:8      Capture bank: 0 reference half 0, 1 reference
                          half 1, 2 observation half 0, 3 observation half 1
                 7:0      Word address
CAP_DATA_LO      31:0     Low half of the bank word
CAP_DATA_HI      31:0     High half of the bank word
COEF_I[j]        31:0     I of c_j in the bus's convention, sign-extended
                          from 18 bits, read from the coefficient store,
                          so it follows every update and not only the
                          sets sent
COEF_Q[j]        31:0     Q of c_j, as COEF_I[j]
SLOPE_I[j]       31:0     I of dc_j / dT, sign-extended from 23 bits
SLOPE_Q[j]       31:0     Q of dc_j / dT, sign-extended from 23 bits
===============  =======  ===================================================

CMD reads back RESTART_PENDING, ARMED and DRIFT_PENDING in bits 0, 1 and 2.
CAPTURING clears in the cycle after a capture's last beat, and HALFn_FULL
sets one cycle later, when the half's last word is written, so a STATUS read
in between shows neither.
CONFIG reads back as written; s and UPDATES are clamped only where they are
used. A ``tdd_tx_strobe`` while no capture is armed does nothing and counts no
overrun.
Pairs of words are accessed low word first, as listed in the following table.

=============  ==========================================================
Access         Effect
=============  ==========================================================
Read COEF_I    Returns I of c_j and latches Q of the same c_j
Read COEF_Q    Returns the latched Q
Read CAP_LO    Reads the bank word, returns bits 31:0, latches bits 63:32
Read CAP_HI    Returns the latched bits 63:32
Write CAP_LO   Holds bits 31:0
Write CAP_HI   Writes the held low half and this high half to the word
Read SLOPE_I   Reads entry j, returns I, latches Q
Read SLOPE_Q   Returns the latched Q
Write SLOPE_I  Holds I
Write SLOPE_Q  Writes the held I and this Q to the entry of this address
=============  ==========================================================

COEF, CAP_DATA and SLOPE each have one latch for high-word reads, shared by
every j, and CAP_DATA and SLOPE each have one held low word for writes. A
high-word read returns the value last latched for its pair, and a held low
word serves every high write until the next low write. Both are 0 after a
core reset. CAP_INDEX does not advance after a CAP_DATA access.

3.1 Version
-----------

The version field of ID (bits 15:8) is set by wiring, not by a register. Bit K
is driven by one cell of a pair of tie cells, the TIEHI cell
``u_registers.u_revision.u_bitK_hi`` or the TIELO cell
``u_registers.u_revision.u_bitK_lo``, through the net
``u_registers.u_revision.version[K]``. In releases 3.0 and 3.1 these cells are
in the top level. The version and the lane count of each release are listed in
the following table, with the ID that they give.

=======  =======  =====  =============
Release  Version  Lanes  ID
=======  =======  =====  =============
1.0      0x01     4      0xD9DA_0104
1.1      0x02     4      0xD9DA_0204
2.0      0x03     4      0xD9DA_0304
2.1      0x04     4      0xD9DA_0404
3.0      0x05     8      0xD9DA_0508
3.1      0x06     8      0xD9DA_0608
=======  =======  =====  =============

Release 2.0 drives bits 0 and 1 from their ``_hi`` cells and bits 2 to 7 from
their ``_lo`` cells. A metal-only change sets a new version by moving the net
of each bit that changes to the other cell of its pair, in wiring and vias
on M1 to M7 alone. Release 2.1 changes 0x03 to 0x04 in this way. It moves
``version[0]`` and ``version[1]`` from ``u_bit0_hi`` and ``u_bit1_hi`` to
``u_bit0_lo`` and ``u_bit1_lo``, and ``version[2]`` from ``u_bit2_lo`` to
``u_bit2_hi``. Release 3.0 is a new set of base layers and drives bits 0 and
2 from their ``_hi`` cells and the other six from their ``_lo`` cells, which
gives 0x05.

Release 3.1 is again a new set of base layers. It drives bits 1 and 2 from
their ``_hi`` cells and the other six from their ``_lo`` cells, which gives
0x06. Against release 3.0, bit 0 moves to its ``_lo`` cell, bit 1 to its
``_hi`` cell, and bit 2 stays. Its function and registers are those of release
3.0, and it draws less power. Every release sets a new version, so that
software can tell release 3.1 from release 3.0 by ID alone.

4 Requests That Meet
====================

Where two requests can meet on one register or resource, the outcome is
listed in the following table.

====================================  =========================================
Requests                              Outcome
====================================  =========================================
CONFIG write and the engine taking    CONFIG is sampled when a half is taken;
a half                                a write that lands before that cycle
                                      applies to the half, a later one to the
                                      next half. The order is otherwise free.
P0 write and a restart                P0 is sampled when the restart starts.
Bus access and engine or writer on    The engine and the writer win; the bus
a capture bank                        access waits and then completes.
Bus access and drift step on the      The drift step wins; the bus access
slope table                           waits and then completes.
Coefficient read and coefficient      The low-word read returns I and latches
update                                Q in one cycle, so a pair is never
                                      mixed. Words of different coefficients
                                      may come from different updates; the
                                      commit counter shows a new set.
RESTART and DRIFT both pending        The restart runs first.
RESTART and a drift request           A restart leaves T_ref, and from
                                      release 2.1 on the reference-valid
                                      state, as they are. A step pending across a restart in
                                      mid-half runs after the half with that
                                      half's T_ref.
RESTART while a restart is pending    One restart.
DRIFT while a drift is pending        One drift step. A DRIFT write landing
                                      in the pending step's start cycle, a
                                      ``tdd_rx_strobe`` in the cycle before
                                      it, or any later request asks for a
                                      step of its own.
Drift request and the engine taking   The order is free. The step either
a full half                           discards the half or runs after it.
ARM while armed                       No effect.
ARM write and ``tdd_tx_strobe``       A strobe in the cycle in which the ARM
                                      write lands, or later, starts the
                                      capture.
``tdd_tx_strobe`` and the release of  The order is free. A strobe from the
the half that it needs                first beat of the half's set on starts
                                      the capture.
TEMP_REF write and a half taken       The engine's load wins when both fall
                                      in one cycle.
TEMP_REF write and a drift step,      The step forms dT two cycles after its
releases 2.1 to 3.1                   start and loads T_ref with T_now in
                                      that cycle. A write that lands before
                                      that cycle is the step's T_ref, one
                                      that lands in it is lost, and one that
                                      lands after it stands.
TEMP_REF write and a drift step,      The step forms dT two cycles after its
release 2.0                           start and loads T_ref at its last
                                      coefficient write, 69 cycles later. A
                                      write that lands from the cycle after
                                      dT is formed to that last write reads
                                      back and is then lost, and the step
                                      used the old T_ref. Release 2.1 fixes
                                      this fault.
Drift request without a valid         The request is dropped when its step
reference and a TEMP_REF write,       would start. A write gives that step
releases 2.1 to 3.1                   its reference only if it lands before
                                      the start cycle, which is cycle n + 2
                                      for a ``tdd_rx_strobe`` in cycle n. A
                                      write that lands in the start cycle or
                                      later reads back and serves the next
                                      request.
Sticky flag set and W1C in one cycle  The flag stays set.
Drift step and a full half, or a      The step discards the half, or stops
capture that runs                     the capture, and sets ARMED again. The
                                      next capture fills the half that the
                                      engine takes next.
Drift step start and                  The strobe is ignored. The capture
``tdd_tx_strobe`` in one cycle        starts at the next strobe. The
                                      specification, section 4.2, gives
                                      the cycle of the step.
====================================  =========================================

A bus write lands in the core cycle at whose end the core loads the register.
A TEMP_REF write lands in the cycle that ends at the fifth rising edge of
``clk_core`` after the rising ``hclk`` edge at which the slave takes
``hwdata``, which is the edge that ends the first cycle of the data phase. A
CMD write takes effect in the same cycle. Writes to CTRL, CONFIG, P0, STATUS
and CAP_INDEX land one cycle earlier, in the cycle that ends at the fourth
edge. At the specified clocks the TEMP_REF load falls in the third cycle of
the data phase, while ``hreadyout`` is still low, and OKAY follows about five
fabric cycles later, once the acknowledge has crossed back. The count holds
for a synchronizer that resolves at once, and in silicon the first stage of
the request's synchronizer can add one core cycle. A DRIFT command crosses in
the same way after the write before it, so a TEMP_REF write followed by a
DRIFT write always gives that step its reference. Against a
``tdd_rx_strobe`` the order is free while the write is in its data phase,
and a write whose OKAY has been seen before the strobe's cycle is in time.
