Run S17: all eight revisions from one uninterrupted make signoff
================================================================

A clean clone of commit 9aad44a, with an empty build folder, ran ``make signoff RUN_NAME=S17``
with the defaults of that commit: two make jobs side by side (``SIGNOFF_STREAMS=2``) and four jobs
a sign-off run (``SIGNOFF_STREAM_JOBS=4``). Nothing else ran on the machine in its first three
hours and twenty minutes; the release run of ``dte_1g`` (S18) started beside its last step, once
the second stream had nothing left to do. The make started at 20:14:56 and ended at 00:18:18 with
status 0 (14,603 s, 4 h 3 min).

Steps
-----

Times from ``build/signoff/logs`` (start and end of each make step):

========================== ============ ============================================================
Step                       Time         Contents
========================== ============ ============================================================
layout ``dte``             3 min 22 s   synthesis, layout to GDS, clock table
layout ``1g``              3 min 46 s   the same at 1.000 ns in the slot
layout ``eco``             11 min 35 s  final revision's ECO on the base
layout ``fix``             1 min 37 s   1.1 ECO on the base
layout ``eco_fix``         1 min 47 s   1.1 ECO on the final revision
layout ``lp``, ``eco_lp``  3 min 12 s,  leakage recoveries of the 1.1 pair
                           3 min 10 s
layout ``eco_1g``          7 min 11 s   ECO on ``1g`` before its recovery
layout ``1g_lp``           4 min 23 s   recovery of ``1g``
layout ``eco_1g_lp``       4 min 32 s   recovery of ``eco_1g``
route ``1g``, ``eco_1g``   17 min 37 s, timing of the 1 GHz start layouts for the guard band
                           17 min 46 s
checks ``dte``             38 min 42 s  views, sign-off command, project checks
checks ``dte_eco``         43 min 35 s  the same
checks ``dte_fix``         45 min 58 s
checks ``dte_eco_fix``     48 min 59 s
checks ``dte_lp``          50 min 27 s
checks ``dte_eco_lp``      46 min 32 s
checks ``dte_1g``          45 min 46 s
checks ``dte_eco_1g``      44 min 39 s
guard bands                3 s          ``make guard-band``, ``make guard-band-1g``
========================== ============ ============================================================

Memory peaked at 37.9 GB of the machine's 47 GB (sampled every 30 s), with two sign-off runs side
by side. The steps run in the order of ``SIGNOFF_STEPS``, so the layout of ``eco_1g_lp`` and its
checks came last and ran alone for their last 50 minutes: starting the 1 GHz recoveries before the
900 MHz ones would shorten the run by about that much (not changed in this run).

Layouts
-------

Each of the ten layouts equals, byte for byte in its DEF, the one that S15 built from commit
2731daa (``sha256sum`` of ``6_final.def``): the commits between them change documents, run
records and Makefile defaults only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dte: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dte_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_lp: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_lp: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_1g: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_1g: 30 passed; not applicable: lock, antenna, levels, faults
   MAKE SIGNOFF status 0

Every project check passed on every layout: scan shift through all 16 chains, four-state reset in 5
cases, equivalence with the patched RTL (and with the start netlist for the recoveries), the
recovery's rules, power and idle on two seeds, SLVT share, outline, and the clock table of each
revision against its start. Guard bands:

.. code-block:: text

   guard band: derived 25 ps, the recovery uses 25 ps        (900 MHz, from dte_fix and dte_eco_fix)
   guard band: derived 11 ps, the recovery uses 25 ps        (1 GHz, from 1g and eco_1g)

Figures
-------

Every sign-off figure of all eight revisions equals that of S15 (``report.json``, 130 to 139
figures each), except the run time of the RTL simulation. The README's targets table and the
Specification's results therefore stand as written from S15.

Mutants
-------

Caught of 30 (all) and of 20 (control): 29 and 19 in ``dte`` and ``dte_eco``, 28 and 18 in
``dte_fix`` and ``dte_eco_fix`` (the design's bench alone, as released); with the extra benches of
the 1.2 and 1.3 configurations in the draw, 30 and 20 in ``dte_lp`` and ``dte_1g``, 29 and 20 in
``dte_eco_lp`` and ``dte_eco_1g``. The one survivor of ``dte_eco_1g`` is the mutant of Design review
MT-5 (``dte_claim.sv`` line 92: bit 2 of the claim queue's wait count inverted on its move into
slot 0), as in ``dte_eco_lp``, whose proof of equivalence the command leaves undecided; the Specification's written argument (Verification) and the ``claim_countdown`` case of
``make mutant-tests`` stand for it. It is listed as open, not removed.
