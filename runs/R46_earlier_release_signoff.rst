.. ===========================================================================
.. R46_earlier_release_signoff.rst: sign-off targets of releases 2.0 to 3.0
.. ===========================================================================

================================================
R46: Sign-off Targets of Releases 2.0 to 3.0
================================================

The targets ``release-2-0-signoff``, ``release-2-1-signoff`` and
``release-3-0-signoff`` run each release's own ``make signoff`` in the
folder where its ``release-N-M`` target rebuilt it. None had been run at the
head before this record. Release 3.0's original final DEFs were not kept,
and their MD5 sums were not recorded, so this run also compares each
release's sign-off figures with those its release commit recorded in
``runs/signoff.csv``.

1 The Fault
===========

``make release-3-0-signoff`` at commit 5ed9e79, in the clone of R45, gave
SIGNOFF PASS for release 3.0's tile and SIGNOFF FAIL for its top, on the
frozen check alone:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/release_2_1/7_final.def
   SIGNOFF FAIL dpd_adapter_l8 (not signed off): 29 passed; failed: frozen; not applicable: lock, antenna, rebuilt, faults

Release 3.0's ``make signoff`` rebuilds release 2.1 for that check by
``git archive c4b1d01``. Its folder, ``build/release_3_0/source``, lies
inside this checkout's work tree and is no repository of its own, so git
took the folder's path in commit c4b1d01, which does not exist, and wrote
an empty archive; the make that followed stopped with "No rule to make
target 'eco2'". Releases 2.0 and 2.1 rebuild release 1.1 the same way in
their ``make signoff``, so their sign-off targets would have failed alike.
Releases 1.0 and 1.1 call ``git archive`` only in their ``equiv-frozen``
target, which their ``make signoff`` does not run.

Commit cb652fb gives the release's make this checkout's git folder as
``GIT_DIR``. Git then takes the release's folder as the top of a work tree
and archives whole commits from this repository's history. Tried by hand
in the same folder, the archive of c4b1d01 was empty without ``GIT_DIR``
and whole with it.

2 Results
=========

Each target ran with the fix. Release 3.0's ran alone at eight threads in
the clone of R45, with cb652fb's ``Makefile`` copied in (66 minutes).
Releases 2.1 (six threads) and 2.0 (eight threads) ran in the working
checkout at cb652fb, side by side, each with its earlier release rebuilt
inside it by ``git archive``. The frozen checks of
releases 3.0, 2.1 and 2.0 therefore read layouts that ``git archive`` had
extracted and built, and all passed.

The verdicts are listed in the following table.

=======  =============  ==============================================================================  ======================
Release  Configuration  Verdict                                                                         Record, project checks
=======  =============  ==============================================================================  ======================
3.0      tile           ``SIGNOFF PASS dpd_lane_tile: 27 passed``                                       17 of 17, 13 of 13
3.0      top            ``SIGNOFF PASS dpd_adapter_l8: 30 passed``                                      19 of 19, 13 of 13
3.0      flat timing    ``both levels meet setup and hold at SS and FF in both modes``                  n/a
2.0      dpd_adapter    ``SIGNOFF PASS dpd_adapter: 29 passed``                                         19 of 19, 12 of 12
2.1      dpd_adapter    ``SIGNOFF PASS dpd_adapter: 29 passed`` (release 2.0 in 2.1's make)             19 of 19, 12 of 12
2.1      eco2           ``SIGNOFF FAIL dpd_adapter_eco2 (not signed off): 28 passed; failed: routing``  19 of 19, 12 of 12
2.1      eco2, alone    ``SIGNOFF PASS dpd_adapter_eco2: 29 passed``                                    19 of 19, 12 of 12
=======  =============  ==============================================================================  ======================

Release 2.1's one failure is the machine's and not the layout's. The
router of its routing check exited on signal 9: the kernel's log shows it
killed out of memory with 9.2 GB resident, while release 2.0's sign-off ran
its own routing check on the same 47 GB. Two flat four-lane sign-off runs
should not share this machine. The routing check was then run
alone on the same layout, ``signoff run signoff/dpd_adapter_eco2.toml
--only routing -j 8`` with its own ``--out``, which is no sign-off run,
and then release 2.1's ``make eco2-signoff`` in the same folder, with the
git folder given, alone on the machine at eight threads (38 minutes), which
is the whole sign-off run of the configuration and its 12 project checks:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 496 s
   SIGNOFF PARTIAL dpd_adapter_eco2 (not signed off): 1 passed; not run: lock, design, ...

   PASS  routing      6 of 6 items passed, 1834 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpd_adapter_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

All 12 project checks of that run passed.

The figures of each run, as the sign-off command prints them (five or six
digits), equal those that its release commit recorded in
``runs/signoff.csv``. They are listed in the following table (setup at SS
and hold at FF in ns, power in mW at TT).

=======  ==============  ===========  ===========  ========  ==========  ==================
Release  Configuration   Setup        Hold         Power     Wire (um)   Cell area (um2)
=======  ==============  ===========  ===========  ========  ==========  ==================
3.0      tile            0.019787     0.010242     17.148    84,461      1,875.8
3.0      top             0.019292     0.008444     182.92    365,380     7,048.2
2.0      dpd_adapter     0.019868     0.008226     158.29    689,630     14,039
2.1      eco2            0.018768     0.008226     158.29    689,680     14,039
=======  ==============  ===========  ===========  ========  ==========  ==================

Release 3.0's flat timing read +15.1 ps of setup at SS and +7.9 ps of hold
at FF, and its port registers from -17.0 to +12.6 ps about the mean at SS
in both modes, as the release recorded (R39, R40). Equal figures and
passing record checks at both levels indicate that ``make release-3-0``
rebuilds release 3.0's layouts as they were released; its final DEFs in this run
have the MD5 sums of R44 and R45 (70ebd1ec... and 4bb284dd...).

3 Not Run
=========

``release-1-0-signoff`` and ``release-1-1-signoff`` were not run. Release
2.1's two configurations did not pass in one run of ``make
release-2-1-signoff``: its eco2 configuration passed in a whole run of its
own make target, ``eco2-signoff``, after the run of the whole target had
lost its routing check to the machine's memory. CI runs none of these
targets; from a clean clone of fa5245e with an empty home folder it passed
all twelve parts in 23.3 minutes, alone on the machine.
