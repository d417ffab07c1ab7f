Run S24: the 900 MHz final revision's patch within its cell limit
=================================================================

Run S23 left ``dte_eco`` failing one goal: on the 900 MHz base laid out after the set count change
(run S22) its ECO added 498 cells against at most 400 (371 from the patch, 127 from the ECO's timing
and slew repair), and ``dte_eco_fix`` and ``dte_eco_lp``, built on that layout, carried the same
cells. Run S24 found why the patch was large, changed the patcher's rules for this patch only,
laid the three 900 MHz final-revision layouts out again and signed them off. It ran in the clone of
run S22 (its ``dte`` base, unchanged since S22), each step by its own make target, four jobs a
sign-off run and at most two sign-off runs at once.

What made the patch large
-------------------------

Each attempt of the patcher mends the base where the new function first changes a net, proves the
patched base against the revised netlist, and feeds the proof's counterexamples back into the
simulated patterns. From attempt 2 the proof found the same 83 points different (``u_claim``:
``page``, ``queue_page``, ``queue_wait``, ``queue_valid``, ``found_ready``; ``u_issue``:
``record_page``, ``current_valid``, ``lines_done``), and the rule for stubborn points then kept every
mend off them and copied their input cones from the revised netlist, about 3.5 cells a register.

Trial copies of the patcher, run on the S22 inputs under the fixed hash seed:

================================================ ============ ===============================
Rule                                             Cells added  Note
================================================ ============ ===============================
record (stubborn points copied)                  371          6 attempts
block every mend that reached the 83 points      370          5 attempts; 51 cones copied
block the mend that reached most, one an attempt 329          7 attempts
the same, with local mends                       278          8 attempts; 3 local mends
local mends alone, glue inputs proved            370          5 attempts
local mends, glue inputs proved, blocking        327          6 attempts
================================================ ============ ===============================

Blocking showed which mends were wrong: with the mends of ``net8665``, ``_051315_`` and
``net14259``, all in the logic of ``page_ready`` (its allocate and current-page terms), blocked
in turn, the 83 points were mended upstream and the proof passed. A local mend builds a changed
net of a copied cone from its old counterpart and one glue gate instead of copying its gate; three
served here, among them the queue-head compare (40 gates) and the allocate term (1 gate). Proving
each glue input before taking it, one of the faults listed in run S23, made the patch larger, since
fewer glue gates were taken. A first form of the local mends closed a combinational loop: a glue
gate took as its second input a revised net whose cone held a copy still being made. The committed
form passes such inputs over.

The layout of the fourth trial's patch, made in a scratch folder from the base database, added 344
cells. Commit 4989060 puts the two rules into ``eco/netlist_patch.py`` as options (``--block-mends``,
``--local-mends``), off by default, and ``eco/eco.mk`` gives them to the final revision's patch.
The committed script on the S22 inputs gave the trial's patch byte for byte, and the ``eco_1g``
patch without the options equalled its record byte for byte, so the other recorded patches and
layouts stand.

Layouts
-------

From commit 4989060 in the S22 clone, one make target each (``make eco-final``, ``make
eco_fix-final``, ``make eco_lp-final``, the clock tables, ``make views-update-eco``, ``-eco_fix``,
``-eco_lp``); the views and pictures were committed (commit f515521) before the sign-offs.

============== ===================================================================================
Layout         Result
============== ===================================================================================
``eco``        patch of 278 cells added, 83 removed (8 attempts; blocked mends ``_051315_``,
               ``net14259``, ``net8665``); 344 cells added after three repair rounds, none moved,
               no router marker; flow -4.3 ps at SS on the flow-only ``scan_en`` paths, hold
               +11.8 ps at FF. The DEF equals the scratch layout's.
``eco_fix``    patch of 3 cells added, 6 removed, as recorded (two port buffers kept)
``eco_lp``     12,759 cells resized; flow -2.9 ps at SS (``scan_en`` paths), hold +11.9 ps at FF
============== ===================================================================================

Sign-off
--------

Each step ran ``make X-checks SIGNOFF_JOBS=4 SIGNOFF_OPTIONS=--record`` on commit f515521.

.. code-block:: text

   SIGNOFF PASS dte_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte_eco_fix: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte_eco_lp: 29 passed; not applicable: lock, antenna, levels, faults, record

   guard band dte_fix: 31419 endpoints, the flow reads up to 8.6 ps more slack than sign-off
   guard band dte_eco_fix: 31422 endpoints, the flow reads up to 9.7 ps more slack than sign-off
   guard band: derived 10 ps, the recovery uses 25 ps

Every project check of the three revisions passed (the except list against the patch, scan
shift, four-state reset, equivalence, power and idle, on two seeds for ``dte_eco_fix`` and
``dte_eco_lp``, SLVT share, outline, clock table, and for ``dte_eco_lp`` the recovery's rules). ``dte_eco_lp``: leakage at SS 180.99 uW (19.35 at TT), 69.7% under its start, 12,759
cells resized; idle under traffic 5.21% at SS (3.48% at TT); SLVT share 1.47%; IR drop 1.11%;
``core_clk`` insertion 248.6 to 270.1 ps at SS, skew 21.5 ps; setup endpoints within 10 / 35 ps of
zero at SS: 0 / 60. The final revision's clock tree moved by at most 0.8 ps against the base's
(``make clock-table-compare``).

=================== ============== =============== ==============
Figure              ``dte_eco``    ``dte_eco_fix`` ``dte_eco_lp``
=================== ============== =============== ==============
ECO cells           344            4               0 (recovery)
Setup WNS SS (ps)   +68.2          +68.1           +25.7
Hold WNS FF (ps)    +10.0          +10.0           +10.0
Placed cells        69,848         69,848          69,848
Final-pass copy     96.94%         96.94%          96.94%
Load copy rate      98.18%         98.18%          98.18%
=================== ============== =============== ==============

``make ci`` passed on a clean clone of commit f515521 in 1,530 s, beside the two sign-off runs.
