Run D1: first full sign-off of the 1.1 revisions, and their record
===================================================================

The 1.0 layouts were rebuilt from the committed scripts (a ``make signoff`` of commit fd5b92b, stopped
once the final revision had passed: SIGNOFF PASS dte and dte_eco, equal to the record), copied into a
working build, and the 1.1 ECOs laid out on them (``make fix-final eco_fix-final``, four threads).
The patch proofs passed at the first attempt (1,446 and 1,447 points, none differ), and the except
lists of ``[frozen]`` still matched the patches (``make fix-frozen-check eco_fix-frozen-check``).
``make views`` wrote each revision's views, which were committed in ``views/fix`` and
``views/final_fix`` (commit 77bd71c). The sign-off command then ran in full on each configuration
with ``--record`` (six jobs each, side by side), which wrote the 29 figures of each to
``runs/signoff.csv`` (commit 5a0de89).

.. code-block:: text

   SIGNOFF PASS dte_fix: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dte_eco_fix: 29 passed; not applicable: lock, antenna, levels, faults, record

The record check is not applicable in a run that writes the record. The lock check of
``dte_eco_fix`` ran in a second working tree beside the first, which has no lock to compare.

A slip, and its repair
----------------------

A first attempt at the 1.1 layout pictures went through the base flow's picture rule with the
revision's folder as ``PNR_DIR``. That rule's inputs are stamped by content, so it remade the whole
base flow in ``build/fix/pnr`` and ``build/eco_fix/pnr``, over the ECO databases, while the first
record runs were reading them. Those runs and the project checks beside them were stopped and thrown
away. ``make fix-picture`` now draws straight from the revision's database. Both ECOs were laid out
again, their views came out equal to the committed ones byte for byte, and the record runs above
were started anew.

Figures
-------

The mutant draw of the sign-off command (30 over all modules, 20 in control logic, seeded from the
RTL's text):

=========== ============= ================ =================================================
Revision    All modules   Control logic    Survivors
=========== ============= ================ =================================================
dte_fix     28 of 30      18 of 20         claim ``open_request`` term stuck at 1; log gate
                                           enable stuck at 1; bank entry address match stuck
                                           at 1; ``host_enable`` stuck at 1
dte_eco_fix 28 of 30      19 of 20         one bit of the claim queue's wait inverted; log
                                           gate enable stuck at 1; bank entry address match
                                           stuck at 1
=========== ============= ================ =================================================

The gate enables stuck on were caught in 1.0 by the ``region`` run, through out-of-range writes
around ARM. With the fix a port register takes no write while disarmed, so the extra edges of the
log or host branch change nothing at the ports. They are listed as survivors in the Specification's
Verification section.

The project checks on both 1.1 layouts passed in this working build: scan shift through 16 chains,
the four-state reset run in five cases, equivalence of each routed netlist with its patched RTL,
power (traffic ratio 8.10% at SS on both, no net unknown in any window), SLVT 6.24%, outline
1.477:1, and the clock tree against the base (largest move 0.1 ps in ``dte_fix``, 0.7 ps and one
more sink in ``dte_eco_fix``). The run of record for all four layouts is S10.
