Run S12: clean make signoff of six revisions, stopped before its end
====================================================================

A clean clone of commit ae999df, with an empty build folder, ran
``make signoff RUN_NAME=S12 SIGNOFF_JOBS=12`` from 01:53 UTC on 2026-12-23. It is not a verdict on
all six: the machine stopped about 2 h 40 min later, while the sign-off command was running on
``dte_eco_lp``, and the build folder (under ``/var/cache``) did not survive the restart, so no
report of it is kept.

What it had reached, read from its log before the stop:

.. code-block:: text

   SIGNOFF PASS dte: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dte_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_lp: 30 passed; not applicable: lock, antenna, levels, faults
   dte_eco_lp: sign-off running, frozen passed (404 s); checks and make guard-band not reached

The 1.0 and 1.1 figures equalled those of S10, and the recovery of ``dte_lp`` resized 10,192 cells,
as L1 did, with its recovery check passed. Whether every other project check of the five passed was
not recorded before the stop, so S12 counts for none of them. Run S13 repeats the whole call on
commit 0831c72, which adds one directed case and a port trace to the directed bench (an extra bench
of the 1.2 configurations) and changes no RTL, constraint, flow script or configuration.
