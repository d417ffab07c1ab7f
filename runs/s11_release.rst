Run S11: release 1.1, the release runs of both 1.1 revisions, SIGNOFF PASS
==========================================================================

In the clean checkout of commit 5a0de89 that ran S10, after its ``make signoff``, the sign-off
command ran with ``--release`` on each 1.1 configuration, each with its own output folder
(``build/signoff/release_dte_fix`` and ``release_dte_eco_fix``). A release run judges the release
bars, with nothing allowed open: the committed views must equal the rebuilt ones, every figure must
lie within the record, and the ``[frozen]`` table must hold against the 1.0 database.

.. code-block:: text

   SIGNOFF PASS dte_eco_fix: 30 passed; not applicable: lock, antenna, levels, faults   (1,842 s, 5 jobs)
   SIGNOFF PASS dte_fix: 30 passed; not applicable: lock, antenna, levels, faults       (979 s, 12 jobs)

In both: ``rebuilt`` found the LEF equal and 0 entries different in the SS, TT and FF Liberty files;
``record`` found every figure within the record of D1; ``frozen`` gave 0 changes to ports, clock
tree, placement, pins, pin order and outline; the mutant draw caught 28 of 30 and 18 of 20.

Tries of ``dte_fix``
--------------------

1. Started beside S10's own sign-off of ``dte_eco_fix`` and the release run of ``dte_eco_fix``; the
   machine ran out of memory and the kernel killed the command after 1,533 s (exit 137), with every
   check that had finished passed. Not a verdict.
2. Started alone beside the release run of ``dte_eco_fix``: SIGNOFF PASS dte_fix (1,580 s). Just
   before it, ``make doc-tables`` had copied S10's clock and power tables into ``doc/generated`` of
   the checkout, so the checkout was not clean, although the command reads none of those files.
3. The checkout made clean again (``git status`` empty), the run repeated alone: SIGNOFF PASS
   dte_fix (979 s). This is the release run of record.

The release run of ``dte_eco_fix`` started on a clean checkout; ``make doc-tables`` wrote into
``doc/generated`` while it ran, files that the command does not read.

Release 1.1 is commit 5a0de89. The 1.0 revisions were not given a new release run. Between commit
7becce2 (release 1.0, run S8) and 5a0de89 their RTL, bench, constraints, synthesis and layout scripts
and sign-off configurations are unchanged; only the views' make targets (all four sets) and the
power check's inputs changed. S10 built and signed them off again with every figure within the
record.
