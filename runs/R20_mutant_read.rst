.. ===========================================================================
.. R20_mutant_read.rst: mutant check's read of the RTL
.. ===========================================================================

====================================
R20: The Mutant Check's Read of RTL
====================================

The sign-off command's mutant check had never run. Its mutated Verilog
held an assign with a constant on the left, once in each lane, and the
simulator refused to build it (R15, R17).

The assign is the output of the register ``pipe_operand_q`` in each lane,
whose bits 26:25 the command's read of the RTL had tied to 0. The read
reported a driver conflict on those two bits, and its own ``check`` step
found 153 nets with more than one driver. The cause is the function
``booth_row``, which was not declared automatic. Its variables are then
static, and the read makes each of them one net for the whole module. The
complex-product process and the scale-product process both call
``booth_row``, so its argument ``digit`` was driven from both, once by
``pipe_operand_q[26:24]`` and once by ``{2'b00, pipe_scale_top_q}``. The
constant bits won, and the two processes were joined. Synthesis and the
simulator give every call its own copy, so the netlist and the bench never
showed it. The constant sign digits of v in ``pipe_scale_right_q`` were
suspected too, but that register has no conflict.

Every function in the RTL is now declared automatic (commit 63886b3), and
the same read reports no problem. The change is a pure re-expression. The
reference that synthesis writes of the RTL is byte for byte the same before
and after it, and ``make equiv-frozen`` proves the netlist of the new RTL
equal to the RTL of commit edd7822. The same target reports a difference
against the RTL of 7299f74, from before the second review, so it does fail
on a wrong input.

.. code-block:: text

   before  Warning: Driver-driver conflict for \lane[0].u_lane.pipe_operand_q [25]
             between cell $driver$lane[0].u_lane.pipe_operand_q.Q and constant 1'0
           Found and reported 153 problems.
   after   Found and reported 0 problems.

The equivalence check ended with exit code 0 against edd7822, comparing the
13 macros at their pins, and with exit code 1 against 7299f74. Its own lines
are kept in ``tools/log_excerpts.rst``.

The mutant check then ran. On commit 63886b3 and again on commit 4859ce9,
which removes the sequencer's late-v recovery, it drew the same mutants and
gave the same verdicts in about six minutes on four cores.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 346 s
         28 of 30 caught (0 others proved equivalent)
         17 of 20 caught (1 others proved equivalent)

The following table compares the check before and after the change.

=========================  ====================  =====================
Figure                     R15 (b5c9012)         R20 (4859ce9)
=========================  ====================  =====================
Nets with two drivers      153                   0
Mutants built              none                  50
Caught, all modules        n/a                   28 of 30 (bar 26)
Caught, control logic      n/a                   17 of 20 (bar 14)
=========================  ====================  =====================

Five mutants survived. Each is listed with its cause in the README, and
each one that an input can reach gets a bench test. The own mutant check,
``checks/bench_mutants.py``, had stood in for the command's check. It is
retired with its patches, since the command's check now runs (the last
commit that holds them is 602e42d). The whole sign-off of the new RTL's
layout is run R21.
