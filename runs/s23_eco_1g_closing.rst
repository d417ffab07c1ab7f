Run S23: the 1 GHz final revision closed, the 900 MHz revisions signed off again
==================================================================================

Run S23 continued in the clone of run S22, with the S22 layouts of ``dte``, ``eco``, ``fix``,
``eco_fix``, ``1g`` and the patch of ``eco_1g``, and ran each step by its own make target as S22
did: the views of a revision were committed before its sign-off. Four jobs a sign-off run, at most
two sign-off runs at once.

The 1 GHz final revision, first layout
--------------------------------------

S22 left ``dte_eco_1g`` at -20.3 ps at SS (flow -37.4 ps) on ``u_issue.free_slots[7]``. The paths
into that endpoint were listed at the flow's extracted timing of the S22 ``eco_1g`` database: the
twenty worst all run through the OR mend of the allocate net and the three copied full adders, and
come from at least five start registers (``u_obs_dev.dev_seen_addr[27]`` and ``[6]``,
``u_issue.ready_port``, ``u_issue.freed_entry[3]``, ``u_issue.wait_data[4]``) through different
RVT base cells of the hazard compare, all within 10 ps of each other. Every base cell on them is of
a class that may change flavour. The ECO's flavour pass took only the worst path of each endpoint,
one path a pass, four passes a round, so each round ended with the next path of the same endpoint.

1. Commit c72056d: each flavour pass takes every path under the 10 ps margin to an endpoint, up to
   eight passes a round. The ECO on the same patch and base database (``make eco_1g-layout``) then
   swapped 1,174, 518, 255, 70 and 1 base cells in the passes of its first round, none after, and
   ended at +12.7 ps at SS and +7.3 ps hold at FF in the flow, 232 cells added (177 by the patch),
   no router marker. Its DEF equals the one of the trial run made before the commit.
2. The recovery on that database (``make eco_1g_lp-final``) stopped in its first attempt: at the
   80 ps window one endpoint stayed below its floor for 40 rounds while each round stepped back the
   three to five swapped cells of its worst path. Commit a790edf: from the 20th round of a settling
   step every path under the floor to a failing endpoint steps back. The S22 recoveries settled
   within 18 rounds (``lp`` 18, ``eco_lp`` 11, ``1g_lp`` 18, ``sp_lp`` 8, hold steps 2 or 3), so
   the rule does not reach them. The recovery then settled each window in 21 or 22 rounds, resized
   9,337 cells and ended at +13.0 ps at SS and +7.0 ps hold at FF in the flow.
3. Sign-off's timing of ``eco_1g`` before recovery (``make eco_1g-route-timing``): setup +16.6 ps
   at SS. The command reported the row ``dte_eco_1g:slack`` of ``signoff/pending`` as stale, which
   failed that timing-only run; the row was removed (commit b108fc4) before the revision's
   sign-off. ``make guard-band-1g`` on this and the S22 ``1g`` timing: the flow reads up to 7.7 ps
   more than sign-off, band 10 ps, unchanged; the recovery keeps 25 ps.

.. code-block:: text

   SIGNOFF PASS dte_eco_1g: 29 passed; not applicable: lock, antenna, levels, faults, record

on commit b108fc4 with the views of commit 02e3d36 (the first layout; it was laid out again, see
below); every project check of the revision passed
(scan shift of 16 chains, four-state reset, equivalence with the patched RTL, recovery rules, power
and idle on two seeds, SLVT share, outline, clock table against ``eco_1g``).

======================== ========================= =========================
Figure                   ``dte_eco_1g`` S22        ``dte_eco_1g`` S23, first
======================== ========================= =========================
Setup WNS SS / TT / FF   -20.3 / +174.8 / +251.3   +17.1 / +174.7 / +251.4
Hold WNS SS / TT / FF    +28.2 / +13.1 / +5.7      +27.7 / +12.5 / +5.5
Shift setup / hold, SS   +176.3 / +28.2            +176.2 / +27.7
Within 10 / 35 ps, SS    1 / 182                   0 / 182
ECO cells added or moved 189                       232
Base cells swapped (ECO) 228                       1,432
Cells resized (recovery) 8,162                     9,337
Leakage SS (TT), uW      189.42 (20.39)            189.47 (20.41)
Leakage less at SS       46.7%                     51.7%
Power TT with SRAMs      173.29 mW                 173.31 mW
Idle SS (TT)             5.12% (3.57%)             5.14% (3.58%)
IR drop, worst rail      1.03%                     1.03%
SLVT share               1.77%                     1.87%
Load copy rate           99.03%                    99.03%
Final-pass copy rate     96.94%                    96.94%
======================== ========================= =========================

The leakage figure is measured against the ECO layout before recovery, whose flavour passes raised
it to 392.63 uW at SS (355.30 uW in S22); after the recovery it is as in S22.

The 900 MHz revisions
---------------------

The views of ``dte``, ``dte_eco``, ``dte_fix`` and ``dte_eco_fix`` were written from their S22
layouts (``make views-update-X``; the abstracts did not change) and committed (commit 1576846),
``dte_eco``'s except list of ``[frozen]`` was written from its patch (commit 37c98ef; it had named
the seven gates of an earlier patch), and each revision ran ``make X-checks`` with ``--record``.

.. code-block:: text

   SIGNOFF PASS dte_fix: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte_eco_fix: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF FAIL dte_eco (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   guard band dte_fix: 31419 endpoints, the flow reads up to 8.6 ps more slack than sign-off
   guard band dte_eco_fix: 31422 endpoints, the flow reads up to 8.1 ps more slack than sign-off
   guard band: derived 10 ps, the recovery uses 25 ps

============================ ======================== ======================== ========================
Figure                       ``dte_fix``              ``dte_eco_fix``          ``dte_eco``
============================ ======================== ======================== ========================
Setup WNS SS / TT / FF (ps)  +93.3 / +289.9 / +365.3  +93.3 / +290.0 / +364.9  +93.3 / +290.1 / +364.9
Hold WNS SS / FF (ps)        +30.1 / +10.3            +29.8 / +9.8             +28.4 / +9.9
Cells added or moved         4 on ``dte``             4 on ``dte_eco``         498 on ``dte``
============================ ======================== ======================== ========================

Every project check of the four passed; ``dte`` reads +93.3 ps setup at SS and +10.1 ps hold at FF. ``dte_eco`` fails its goal ``eco_cells_added_or_moved``:
498 against at most 400. The layout's report gives 498 cells added: the patch's 371 and the
buffers and gates of the timing and slew repair (77 slew violations and -467.6 ps after the first
route, -3.9 ps after three rounds, the flow-only ``scan_en`` paths). Its patch (``patch.rpt``) needed
six attempts: attempt 1 left 342 points different, attempts 2 to 5 each the same 83, and the rule
for such points copied the input cones of about 95 registers of ``u_claim`` (``page``,
``queue_page``, ``queue_wait``, ``found_ready``, ``queue_valid``) and ``u_issue`` (``record_page``,
``current_valid``, ``lines_done``) from the revised netlist. ``dte_eco_fix`` and ``dte_eco_lp`` are
built on this layout. The row ``dte_eco:goals`` in ``signoff/pending`` holds it open.

Repeatability of the patch
--------------------------

The netlist patcher was run again on the 900 MHz inputs to study why its patch is large, and the
same script and netlists gave patches of different sizes. Under two fixed string-hash seeds
(``PYTHONHASHSEED`` 1 and 2) the 900 MHz patch came out at 371 cells (byte for byte the recorded
patch) and at 373; a run with added logging gave 201. The patcher walks sets of names in hash
order, which decides the first mend found and the counterexamples that its proof returns; Python
draws that hash anew each run, so no recorded patch was sure to come out again. Commit a9379b9 runs
the patcher under seed 1. Under it, on the S22 inputs:

=========== ============================== =========================================
Patch       Seed 1 against the record      Consequence
=========== ============================== =========================================
``eco``     equal (371 added, 208 removed) ``dte_eco``, ``dte_eco_fix``, ``dte_eco_lp`` stand
``fix``     equal after the port buffer    ``dte_fix``, ``dte_lp``, ``dte_1g`` stand
``eco_fix`` equal after the port buffer    ``dte_eco_fix``, ``dte_eco_lp`` stand
``eco_sp``  107 cells against 106          ``sp``'s kept paths equal, ``dte_sp`` stands
``eco_1g``  119 added, 18 removed (7       laid out and signed off again
            attempts) against 177, 77 (12)
=========== ============================== =========================================

The metal-only change ``dte_eco_sp``, open and not signed off, would take the new ``eco_sp`` patch.

A trial copy of the patcher that replays each new counterexample on the patched netlist showed two
faults that lengthen the 900 MHz patch, not fixed in this run: the second input of a glue gate is
chosen from the simulated patterns alone, so ten page-mux mends took a net that fit them by chance
and was wrong on 61 to 63 of the next 64 counterexamples; and only the first 64 counterexamples in
point order are fed back, so in attempt 2 the 19 ``u_issue.record_page`` points got none before the
stubborn-point rule copied their cones. With both mended in the trial copy the same 83 points still
differed in attempts 2 and 3 (370 cells), so a third cause remains; the trial's changes were not
taken.

The port buffer step (``eco/port_buffers.py``) read no clock record, so on the ``eco_1g`` patches,
which add ``u_issue.lines_done``, it failed, and the pipe into its report hid the failure. No patch
of this run ties logic to a port, so the step had nothing to change; commit ebffe84 reads the record
and stops the target on a failure.

The 1 GHz final revision, second layout
---------------------------------------

The seeded patch (119 cells added, 18 removed, proved in 7 attempts) was laid out on the S22 ``1g``
database by ``make eco_1g-layout`` with the flow of the first layout: the flavour passes swapped
1,109 base cells in place in the first round, and the ECO ended at +12.7 ps at SS and +7.4 ps hold
at FF in the flow, 151 cells added, no router marker. The recovery settled each window within 21
rounds, resized 9,122 cells and ended at +13.0 ps at SS, +7.5 ps hold at FF. Its ``[frozen]``
except list was written from the patch (commit 460c98a) and its views committed (commit 356e6a2)
before the sign-off.

Sign-off's timing before recovery (``make eco_1g-route-timing``): setup +16.6 ps at SS, hold +6.9 ps
at FF; ``make guard-band-1g`` again 10 ps, the table unchanged.

.. code-block:: text

   SIGNOFF PASS dte_eco_1g: 29 passed; not applicable: lock, antenna, levels, faults, record

on commit 356e6a2; every project check passed. These figures replace those of the first layout in
the README and the generated tables.

========================== ==========================
Figure                     ``dte_eco_1g``, second
========================== ==========================
Setup WNS SS / TT / FF     +17.1 / +174.6 / +251.3
Hold WNS SS / TT / FF      +28.3 / +13.1 / +5.9
Shift setup / hold, SS     +176.3 / +28.3
Within 10 / 35 ps, SS      0 / 183
ECO cells added or moved   151 (patch 119)
Base cells swapped (ECO)   1,109
Cells resized (recovery)   9,122
Leakage SS (TT), uW        180.46 (18.87), 50.9% less
Power TT with SRAMs        173.29 mW
Idle SS (TT)               5.05% (3.56%)
IR drop, worst rail        1.03%
SLVT share                 1.60%
Load / final-pass copy     99.03% / 96.94%
========================== ==========================
