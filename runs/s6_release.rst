Run S6: release run of the base revision
========================================

The sign-off command's release run (``--release``, every check with the release bars) ran on the
layout of S4 at commit 7659eca, after ``make views`` had built the hand-off views there. It gave
SIGNOFF PASS with 29 checks passed in 21 minutes, among them ``rebuilt`` (the committed LEF and
Liberty equal the ones just built) and ``record`` (every figure within 2% of ``runs/signoff.csv``).

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS dte: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Lock is not applicable in that stand-alone checkout; CI compares it on every landing. The figures
are those of S4.
