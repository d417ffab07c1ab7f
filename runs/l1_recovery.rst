Run L1: leakage recovery on both 1.1 layouts, first sign-off and record
=======================================================================

The 1.1 layouts of run S10 (``build/fix/pnr`` and ``build/eco_fix/pnr``, byte for byte those of the
clean checkout) were the start. ``make lp-final`` and ``make eco_lp-final`` ran the recovery of commit
b759f7c (``flow/recover.tcl``), ``make views`` wrote the views committed in ``views/lp`` and
``views/final_lp``, and the sign-off command ran in full on each 1.2 configuration. Every project
check of the 1.2 sign-off targets then ran on both layouts, and the second seed of the power check
on both 1.1 layouts.

.. code-block:: text

   SIGNOFF FAIL dte_lp (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   SIGNOFF PASS dte_lp: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dte_eco_lp: 30 passed; not applicable: antenna, levels, faults, record

The first run of ``dte_lp`` passed every check but the record, which had no row for a new
configuration. The two runs with ``--record`` then wrote the 29 figures of each to
``runs/signoff.csv``. The first ``dte_eco_lp`` record run, started beside the ``dte_lp`` one while two
power runs and the layout pictures also ran, was killed by the kernel for lack of memory after its
design check; it was run again alone, and passed.

Attempts
--------

- Guard band of 10 ps, timed with both corners in one session and ``scan_en`` held low (not
  committed): 67.5% less leakage at SS in ``dte_fix``. The same layout timed with SS alone read the
  worst endpoint at 25.9 ps instead of 27 ps, on a path from ``cs_ready`` whose input budget counts
  from a register's clock arrival: with two corners loaded that arrival mixes them. The recovery was
  moved to one corner a session (swaps at SS, hold at FF, figures at each).
- The first derivation, from two-corner timing against sign-off, gave 27 ps; the one-corner timing
  of the committed flow gives 24.6 ps at most (``u_obs_dev.dev_seen_valid``, a device port
  register), so the band is 25 ps. Comparing endpoint names needs the flow's worst group at each
  endpoint: an endpoint that ends a crossing's max-delay path and a clock path once read 300 ps too
  well, because the later group overwrote the earlier.
- On ``dte_eco_fix``, four endpoints of ``u_claim.queue_wait`` were under the band already
  (14.4 to 23.2 ps) and lost 0.07 ps to swaps that no path of their own shows. Their floor is their
  1.1 slack less 0.5 ps (``recover_setup_drift``); the settling also steps back swapped loads and
  flops on the clock leaves where a failing path has no swapped cell of its own.
- The flow's constraints leave ``scan_en`` free, so the committed runs time shift paths too: 10,192
  cells resized in ``dte_lp`` against 10,226 with ``scan_en`` held low.

The recovery is repeatable: a second run of the swap and hold steps on four threads gave the same
``resized.tsv`` as the first on eight.

Leakage and timing, before and after
------------------------------------

Leakage from ``make lp-leakage`` (OpenSTA, default activity), timing from the sign-off command.

================================= ================ ================ ================ ================
Figure                            dte_fix (1.1)    dte_lp (1.2)     dte_eco_fix      dte_eco_lp
================================= ================ ================ ================ ================
Standard-cell leakage, SS (uW)    484.24           165.49 (-65.8%)  485.01           168.43 (-65.3%)
Standard-cell leakage, TT (uW)    67.34            16.38 (-75.7%)   67.46            16.84 (-75.0%)
Cells SLVT / LVT                  4,383 / 8,117    768 / 2,116      4,392 / 8,125    809 / 2,190
Cells resized (sign-off)          0                10,192           0                10,135
Setup func SS, flow (ps)          +34.4            +25.0            +14.4            +14.5
Setup func SS (ps)                +46.3            +30.1            +42.0            +30.1
Setup func TT / FF (ps)           +274.6 / +349.9  +229.3 / +325.5  +275.2 / +350.0  +226.4 / +325.5
Hold func SS / TT / FF (ps)       +41.9/+23.7/     +43.2/+23.8/     +43.0/+23.7/     +42.5/+23.7/
                                  +11.4            +11.5            +11.4            +11.4
Setup shift SS (ps)               +194.5           +169.5           +194.5           +169.4
Setup shift TT / FF (ps)          +446.9 / +580.9  +432.8 / +574.0  +446.9 / +580.9  +432.7 / +574.0
Endpoints under 10 ps, sign-off   0                0                0                0
Endpoints under 35 ps, sign-off   0                35               0                35
Sign-off power at TT (mW)         156.94           156.81           156.96           156.84
Mutants caught (draw)             28/30, 18/20     30/30, 20/20     28/30, 18/20     29/30, 20/20
================================= ================ ================ ================ ================

Hold in shift mode equals hold in the functional mode in every column. The endpoint counts read the
sign-off command's functional timing at SS, worst path of each endpoint. In the flow's own timing,
1,292 endpoints of ``dte_eco_lp`` lie within 10 ps above the band against 17 before.

The 1.2 draws count the extra benches. The survivor of ``dte_eco_lp`` is bit 2 of the claim queue's
wait count inverted (``dte_claim.sv``, ``u_claim.queue_wait``), which ``dte_eco_fix``'s draw also
left (run S10).

Power check, standard cells (``make power-table`` on seeds 1 and 2):

========================== ================= ================= ================= =================
Window                     dte_fix           dte_lp            dte_eco_fix       dte_eco_lp
========================== ================= ================= ================= =================
Full load TT / SS (mW)     18.080 / 14.943   17.954 / 14.383   18.109 / 14.967   17.985 / 14.411
Traffic SS, seed 1 / 2     8.10% / 8.10%     4.97% / 4.97%     8.10% / 8.10%     4.99% / 4.99%
Traffic TT, seed 1 / 2     3.86% / 3.86%     3.46% / 3.46%     3.85% / 3.85%     3.46% / 3.46%
Quiet SS, seed 1 / 2       7.99% / 7.99%     4.88% / 4.88%     7.98% / 7.99%     4.89% / 4.90%
Quiet TT, seed 1 / 2       3.75% / 3.75%     3.35% / 3.35%     3.75% / 3.75%     3.35% / 3.35%
Nets unknown, each window  0                 0                 0                 0
========================== ================= ================= ================= =================

The traffic window's cell power at SS falls from 1.211 to 0.715 mW in ``dte_lp``.

Project checks
--------------

On both 1.2 layouts: scan shift through all 16 chains, the four-state reset run (5 cases), the
equivalence of the routed netlist with the patched RTL and, register by register, with the routed
1.1 netlist, the SLVT share (1.09% and 1.15%), the outline, the clock table against the 1.1 tree
(largest move 0.0 ps and 0.1 ps, no sink more), and the recovery check (kept classes untouched,
flavour swaps only, the 40% target, every endpoint at its floor) all passed. The guard band check
passed against the S10 timing of the 1.1 layouts.

Not checked here
----------------

The layout pictures of the 1.2 revisions equal those of 1.1, since only implant layers change; a
map of the flavours from the GDS was tried and dropped, because the fill, which keeps its 1.1
implant, covers most of it. The leakage figures use OpenSTA's default activity; the power check's
windows use the workload's activity.
