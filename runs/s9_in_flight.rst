Run S9: workload at 34 and 35 entries
=====================================

The entry loop of the Specification takes k = 4 engine cycles beyond the agents' 32, so 36 entries
sustain one line a cycle and fewer entries give ``IN_FLIGHT`` / 36. ``make in-flight`` runs the
workload test of the top-level bench at 34 and 35 entries, each on a copy of the RTL whose
``dte_top`` has that size as the default of ``IN_FLIGHT`` (the bench instantiates it without
parameters, and the copy differs in that line alone), and holds each copy rate to ``IN_FLIGHT`` /
(32 + 4) within 0.2 points. The bench's other checks passed in both runs, on the RTL of commit
2f61113.

.. code-block:: text

   PASS in_flight_34: copy rate 94.45% at IN_FLIGHT 34, expected 94.44% for a loop of 32 + 4 cycles
   PASS in_flight_35: copy rate 97.23% at IN_FLIGHT 35, expected 97.22% for a loop of 32 + 4 cycles

So the loop is exactly four cycles, and 36 is the smallest size at full rate, as the default and
design review DR-1 have it. ``make in-flight-bad`` shows that the check fails on a run that copies at
full rate with 34 entries and on a run whose bench failed. Both targets run in CI. The runs are RTL
only, and the layout is unchanged at 36 entries.
