Run S16: release runs of dte_1g and dte_eco_1g
==============================================

A clean clone of main (commit 610b6f4 for ``dte_1g``, 94d6e06 for ``dte_eco_1g``: S15's commit
2731daa with documents and the two records of S15 added), with ``build`` linked to the build folder
of S15, ran the sign-off command's release run on each configuration, four jobs each, with its own
output folder:

.. code-block:: text

   signoff run --release signoff/dte_1g.toml -j 4 --out build/signoff/release_dte_1g
   SIGNOFF PASS dte_1g: 30 passed; not applicable: lock, antenna, levels, faults

   signoff run --release signoff/dte_eco_1g.toml -j 4 --out build/signoff/release_dte_eco_1g
   SIGNOFF PASS dte_eco_1g: 30 passed; not applicable: lock, antenna, levels, faults

The lock check is not applicable in a checkout that stands alone; CI compares it. The rebuilt check
found the committed views of ``views/1g`` and ``views/final_1g`` equal to those that S15 wrote, and
the record check every figure within its record of S15.

A release run counts the design's own bench alone in the mutant draw, as the Specification locks it:
28 of 30 and 18 of 20 in both, as in the 1.2 release runs (S14). With the extra benches, S15 caught
30 of 30 and 20 of 20 in ``dte_1g``. The release run of ``dte_eco_1g`` also ran the ``rtl`` and
``mutants`` checks that timed out in S15 while that run was held for memory, and passed both.
