Run S8: release 1.0, both revisions
===================================

A clean checkout of the release commit 7becce2 built both layouts and their views (``make final
views RUN_NAME=S8``, then ``make eco-final`` and the final revision's ``make views``), and then ran
the sign-off command's release run (``--release``, every check with the release bars and nothing
open) on each configuration. The base's layout and views took 3 minutes and the ECO 13 more. The
base's release run took 22 minutes, and the final revision's 23, partly side by side.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS dte: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       30 of 30 items passed
   SIGNOFF PASS dte_eco: 30 passed; not applicable: lock, antenna, levels, faults

``rebuilt`` found the committed LEF and Liberty of each revision equal to the ones just built, and
``record`` every figure within its tolerance of the rows that S7 wrote to ``runs/signoff.csv``, so
the figures of S7 stand for the release. The views' manifests name commit 7becce2 and run S8 for
every file. Lock is not applicable in that stand-alone checkout; CI compares it on every landing.

No check failed, and nothing was left out or waived. ``signoff/pending`` is empty.
