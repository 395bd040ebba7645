.. ===========================================================================
.. R33_release_2_1_rebuild.rst: release 2.1 rebuilt by its make target
.. ===========================================================================

============================================
R33: Release 2.1 Rebuilt from its Commit
============================================

The head now builds the eight-lane derivative only, and release 2.1 leaves it
with its eco stage, patch and configurations. The releases rebuild from their
own commits by the targets ``release-1-0`` to ``release-2-1``. This run
shows that the target of release 2.1 gives its final layout unchanged.

At commit 9a2c5da, ``make release-2-1 THREADS=6`` extracted commit c4b1d01
into ``build/release_2_1/source`` and ran its own ``make eco2`` there,
which built release 2.0 from synthesis and then the metal-only fix of 2.1 on
it. It took 4 min 56 s. The final DEF was compared byte for byte with the one
of the release run R31, which a clean clone of c4b1d01 built with eight
threads.

The following table gives the comparison.

=====================================  ================================  =========
DEF                                    MD5                               Result
=====================================  ================================  =========
R31, clean clone, 8 threads            bd43baec3f090d69be74789cdb61af7e  reference
R33, ``make release-2-1``, 6 threads   bd43baec3f090d69be74789cdb61af7e  identical
=====================================  ================================  =========

``cmp`` found no difference. The sign-off target ``release-2-1-signoff``
was not run here. It runs release 2.1's own ``make signoff`` in the
extracted folder, which signs off releases 2.0 and 2.1 as R31 did. The
targets of releases 1.0, 1.1 and 2.0 were not run in this record.
