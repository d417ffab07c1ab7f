Run G2: the final revision as an ECO on the 1 GHz layout
========================================================

``make eco_1g-final`` patched the routed ``1g`` database, before its recovery, with the final
revision and the 1.1 fix (``eco/rtl.patch``, ``eco/fix/rtl.patch``, ``IN_FLIGHT`` = 40), synthesized
at 1.000 ns, by the 1.1 revisions' ECO recipe (``flow/eco.tcl``) with the grade's constraints and
settings. The patch itself (``eco/netlist_patch.py``) took 103 cells added and 6 removed, with 0
points differing from the patched RTL after it, on every layout below.

Attempts, in order
------------------

1. Base cells held, as in the 900 MHz ECOs, on a first ``1g`` layout of the previous session (its
   database was lost when the machine stopped; the figures are from that session's logs): repair of
   the new cells alone left setup at SS at -82.0 ps on 22 endpoints, all ``u_claim.queue_wait``,
   on paths from ``u_issue.record_page`` through RVT base cells that the ECO may not resize.
2. Base cells on failing paths step one flavour faster in place (``eco_base_flavour_swaps``, same
   footprint and pins, no move; flops, the inverters behind them, port buffers and logic only;
   clock, synchronizer and hold cells keep their masters), on the same layout: 110 cells added,
   102 base cells swapped, setup at SS +11.3 ps, hold at FF +4.2 ps in the flow's timing.
3. The same recipe on the first ``1g`` layout of run G1: 110 cells added, 102 base cells swapped,
   setup +12.1 ps, hold at FF +4.2 ps. After its recovery, its full sign-off passed every check
   but the record (run G3): setup +24.3 ps, hold +1.0 ps, 110 cells added or moved.
4. The same recipe on the ``1g`` layout of record (pins from the slot's table, run G1): 120 cells
   added (103 by the patch, the rest by repair), 6 removed, none moved, 112 base cells swapped in
   four passes (107, 92, 4 and 4 steps), setup at SS +26.4 ps, hold +41.1 ps at SS and +13.4 ps
   at FF in the flow's timing, and no router marker. This is the layout of record; S15 rebuilds it.

The ECO's size for the goal of at most 400 is cells added or moved: 120. The flavour swaps change
masters in place and are not moves; ``[frozen]`` placement and clock tree of ``dte_eco_1g`` check
that against the ``1g`` database, with the except list of the patch (``make eco_1g-frozen``).
