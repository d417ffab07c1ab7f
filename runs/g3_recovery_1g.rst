Run G3: recovery of both 1 GHz layouts, guard band, and the grade's first full sign-off
=======================================================================================

Development checkout, commits 17df553 to ecdc925, four layout threads and six sign-off jobs a run.

Recovery
--------

The first recovery of the ``1g`` layout of run G1 (commit 52d8d08's ``flow/recover.tcl``) stopped at
the 60 ps window: 29 endpoints below their floor on paths that no swapped cell explained, worst the
write data of the ``g_bank[5]`` RAM at -6.1 ps against a floor of 25 ps (before recovery +37.5 ps).
A report of the path showed its launch flop, ``g_bank[5].u_bank.scan_bit_valid_q``, swapped from
SLVT to RVT. The swap record is keyed by the database's names (``g_bank\[5\]...``), the timer's
names are not escaped, and so the flop was never found on its own path. ``recover_db_names`` and
``recover_side_depth`` (commit 17df553, 1 GHz grade only) fixed it; at 900 MHz both stay off, so
the 1.2 revisions rebuild as released (Design review HZ-4 and HZ-5).

============================= ============================= =============================
Figure                        ``1g_lp`` (first layout)      ``eco_1g_lp`` (first layout)
============================= ============================= =============================
Cells swapped                 7,260                         7,290
Leakage SS, before and after  311.04 to 159.58 uW (-48.7%)  314.35 to 161.55 uW (-48.6%)
Leakage TT, before and after  38.53 to 15.22 uW (-60.5%)    39.02 to 15.50 uW (-60.3%)
Setup at SS, flow             +21.57 to +21.52 ps           +12.06 to +12.89 ps
============================= ============================= =============================

On the layouts of record (slot pins, runs G1 and G2): ``1g_lp`` swapped 7,480 cells, leakage at SS
335.70 to 179.78 uW (46.4% less) and at TT 42.09 to 18.48 uW (56.1% less), setup at SS in the flow
26.48 to 25.02 ps; ``eco_1g_lp`` swapped 7,565 cells, 342.42 to 181.20 uW (47.1% less) and 43.17 to
18.65 uW (56.8% less), 26.38 to 25.02 ps. Every rule of ``make 1g_lp-recovery-check`` and
``make eco_1g_lp-recovery-check`` held on all four.

Guard band
----------

Sign-off's timing groups on the two first-layout databases before recovery (``make
1g-route-timing``, ``make eco_1g-route-timing``) against the flow's endpoint slack at SS
(``make guard-band-1g``): the flow reads up to 10.3 ps more slack than sign-off on 32,271 endpoints
(a scan data input of ``u_issue.buffer_write_data[333]``), so the band must be at least 11 ps; the
grade keeps 25 ps. Sign-off read setup +34.8 ps and hold +0.9 ps on ``1g``, and +26.3 ps and
+1.0 ps on ``eco_1g``, before recovery.

First full sign-off
-------------------

``make 1g_lp-checks`` and ``make eco_1g_lp-checks`` on the first layouts, side by side:

.. code-block:: text

   SIGNOFF FAIL dte_1g (not signed off): 29 passed; failed: frozen, record; not applicable: antenna, levels, faults
   SIGNOFF FAIL dte_eco_1g (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The record had no row for either new configuration. ``dte_1g``'s ``[frozen]`` found 1,270 pins and
1,120 places in the pin order changed against ``dte_fix``: the placer had placed the pins for this
netlist. The slot's pin table fixed that (run G1), and the ``frozen`` check alone passed on the
rebuilt ``dte_1g`` (4 of 4). Every other check passed on both: setup +24.3 ps (both), hold +1.0 ps
at FF (both), 110 cells added or moved in ``dte_eco_1g``, sign-off power 173.7 mW at TT, the
disarmed-idle ratio under traffic 4.73% at SS and 3.43% at TT, 0.82% SLVT, all 16 scan chains
shifting. The two runs together held up to 39 GB of the machine's 47 GB, which sets how many
sign-off runs ``make signoff`` runs side by side. The checks of the first layouts were stopped
once the pins were found; the rebuilt layouts are signed off in S15.
