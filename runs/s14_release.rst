Run S14: release 1.2, the release runs of both 1.2 revisions
============================================================

In the clean checkout of commit 0831c72 that ran S13, after its ``make signoff``, the sign-off
command ran with ``--release`` on each 1.2 configuration, one at a time, each with its own output
folder (``build/signoff/release_dte_lp`` and ``release_dte_eco_lp``). A release run judges the
release bars, with nothing allowed open: the committed views must equal the rebuilt ones, every
figure must lie within the record, and the ``[frozen]`` table must hold against the 1.1 database.

.. code-block:: text

   SIGNOFF PASS dte_lp: 30 passed; not applicable: lock, antenna, levels, faults       (1,374 s, 12 jobs)
   SIGNOFF PASS dte_eco_lp: 30 passed; not applicable: lock, antenna, levels, faults   (1,175 s, 12 jobs)

In both: ``rebuilt`` found the LEF equal and 0 entries different in the SS, TT and FF Liberty files
(``views/lp`` and ``views/final_lp``, written in run L1); ``record`` found all 31 figures within the
record of L1, among them 0 cells added, removed or moved; ``frozen`` gave 0 changes to ports, logic,
clock tree, placement, pins, pin order and outline against the 1.1 database. The checkout held no
changed file after each run.

Excerpt of the release run of ``dte_lp``: its check lines, less the lock line (not applicable in a
checkout that stands alone). ``dte_eco_lp`` gives the same checks, all passed or not applicable.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 88 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  grid         7 of 7 items passed, 329 s
   PASS  placement    4 of 4 items passed, 357 s
   PASS  crossings    7 of 7 items passed, 374 s
   PASS  frozen       7 of 7 items passed, 404 s
   PASS  macros       11 of 11 items passed, 485 s
   PASS  gatesim      24 of 24 items passed, 489 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  electrical   13 of 13 items passed, 493 s
   PASS  slack        36 of 36 items passed, 500 s
   PASS  corners      11 of 11 items passed, 507 s
   PASS  lvs          7 of 7 items passed, 579 s
   PASS  rtl          6 of 6 items passed, 641 s
   PASS  power        4 of 4 items passed, 805 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1104 s
   PASS  exceptions   3 of 3 items passed, 1348 s
   PASS  clocks       16 of 16 items passed, 1349 s
   PASS  sdc          23 of 23 items passed, 1352 s
   PASS  constrained  19 of 19 items passed, 1356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s

Mutants at a release
--------------------

A release run counts only the design's own bench in the mutant draw, and the extra benches of the
1.2 configurations (the gate watch and the directed cases) do not bind there. Both release runs
count 28 of 30 and 18 of 20, the same survivors as the 1.1 draws:

.. code-block:: text

   dte_lp:     '~found_take[b]' stuck at 1 (u_claim.open_request)
               u_log_gate.enable stuck at 1 (u_log_gate.u_icg, pin ENA)
               'entry_address_q[i] == read_address' stuck at 1 (g_bank[4].u_bank.entry_match)
               host_enable stuck at 1
   dte_eco_lp: bit 2 of the claim queue's wait count inverted (u_claim.queue_wait)
               u_log_gate.enable stuck at 1, the bank entry match and host_enable, as above

The sign-off runs of S13, which count the extra benches, catch 30 of 30 and 20 of 20 in ``dte_lp``
and 29 of 30 and 20 of 20 in ``dte_eco_lp``. The design's bench is locked, so the new tests cannot
move into it; each is seen to fail on its mutant in ``make mutant-tests``.

Release 1.2 is commit 0831c72. The 1.0 and 1.1 revisions were not given new release runs: between
their release commits (7becce2 and 5a0de89) and 0831c72 their RTL, bench, constraints, synthesis
script and sign-off configurations are unchanged; the layout settings gained only the recovery's
settings, which their flows do not read, and the power check gained the seed option of its second
run. S13 built and signed them off again with every figure within the record.
