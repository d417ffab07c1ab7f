Run S18: release runs of dte_1g and dte_eco_1g on run S17
=========================================================

A second clean clone of commit 9aad44a, the commit of run S17, with ``build`` linked to S17's build
folder, ran the sign-off command's release run on each 1 GHz configuration, four jobs each, with
its own output folder. The run of ``dte_1g`` started at 23:37, beside the last step of S17 (the
checks of ``dte_eco_1g``), once the make's second stream had nothing left to start; the run of
``dte_eco_1g`` started when that step had ended, so that at most two sign-off runs shared the
machine.

.. code-block:: text

   signoff run --release signoff/dte_1g.toml -j 4 --out build/signoff/release_dte_1g
   SIGNOFF PASS dte_1g: 30 passed; not applicable: lock, antenna, levels, faults      (2,269 s)

   signoff run --release signoff/dte_eco_1g.toml -j 4 --out build/signoff/release_dte_eco_1g
   SIGNOFF PASS dte_eco_1g: 30 passed; not applicable: lock, antenna, levels, faults  (2,197 s)

The lock check is not applicable in a checkout that stands alone; CI compares it. The rebuilt check
found the committed views of ``views/1g`` and ``views/final_1g`` equal to those that S17 wrote
(0 entries differ in each Liberty file), and the record check every figure within its record of
S15 in ``runs/signoff.csv``.

A release run counts the design's own bench alone in the mutant draw, as the Specification locks it:
28 of 30 and 18 of 20 in ``dte_1g`` and in ``dte_eco_1g``, as in S16. With the extra benches, S17 caught
30 of 30 and 20 of 20 in ``dte_1g`` and 29 of 30 and 20 of 20 in ``dte_eco_1g`` (Design review
MT-5 survives).
