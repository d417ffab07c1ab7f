Run G1: the 1 GHz grade's first layouts, paths read at placement, and the slot's pins
=====================================================================================

Commits 52d8d08 (first layout) and ecdc925 (the slot's pins, see below), in a
development checkout with four layout threads. ``make 1g-final`` synthesized the 1.1 RTL with
``IN_FLIGHT`` = 40 at 1.000 ns (``constraints/dte_1g_func.sdc``) and ran the flow with
``DTE_GRADE=1g``, ``SCAN_EN_FREE=bound`` and the 1.x outline.

Synthesis
---------

61,741 cells (89.6% RVT, 6.3% LVT, 4.1% SLVT), against 62,032 for the 900 MHz RTL at 1.111 ns. The
synthesis estimate, ideal clocks and no wire: worst -1.9 ps on the ``bi_req_valid`` output,
-0.1 ps on ``u_claim.queue_wait[8]``, +4.1 ps on the worst bank loop (``g_bank[4]`` RAM write data).
The final revision's patched RTL: 63,129 cells (5.7% SLVT).

Placement, first layout (pins placed by the placer)
---------------------------------------------------

Utilization 52.08% at the floorplan and 54.34% placed, in the 1.x core of 278.100 x 186.840 um. At
SS with scan flops, clock gates, 5% late derate and 35 ps uncertainty, ideal clocks: 34 endpoints
fail, worst -51.4 ps, total -414.1 ps (``reports/place_core_clk_failing.rpt``):

============================================== ========= ========== ================================
Cone                                           Endpoints Worst (ps) Decision
============================================== ========= ========== ================================
``u_copy.queue_count``                         1         -51.4      flow's repair (drive, flavour)
``u_issue.free_slots``                         3         -48.8      flow's repair
``u_claim.queue_wait``, ``queue_page``,        29        -24.8      flow's repair; room kept for
``found_ready``                                                     the final revision's ECO
``g_bank[1].u_bank.found_page``                1         -2.3       flow's repair
============================================== ========= ========== ================================

The 900 MHz base at the same stage missed by 54.0 ps on two endpoints and closed after the tree.
No cone called for a fence, a macro move or an RTL change, and none was made. The final revision's
RTL placed fresh in the same outline as a trial (``build/eco_1g/place_probe``, not a revision) met
setup at placement with +15.9 ps, so its cost lies in the ECO.

Routing and sign-off timing, first layout
-----------------------------------------

The routed layout: 69,683 cells, setup at SS +21.6 ps and hold at FF +4.0 ps in the flow's timing.
Three markers (M5 end of line at the pin edge of buffer macro 4) stayed after the four reroute
rounds; the grade's two closing calls (``route_closing_calls``), which take out only the nets of the
markers and route them again, left none. Sign-off's timing groups on this layout before recovery
(``make 1g-route-timing``) read setup +34.8 ps and hold +0.9 ps.

The slot's pins
---------------

The first full sign-off of the recovered layout (run G3) failed ``[frozen]``: 1,270 pins and 1,120
places in the pin order differed from ``dte_fix``, since the placer placed the pins for this
netlist. ``grade/slot_pins.tsv`` (``make slot-pins``) now holds every signal port's layer and shape
from the routed ``dte_fix`` layout, and the grade's floorplan places them as they are.

With those pins the placement met setup at SS with +35.8 ps (ideal clocks), the routed layout has
70,120 cells, setup +26.5 ps, hold +40.5 ps at SS and +13.0 ps at FF in the flow's timing, and no
router marker before the closing calls. This is the layout of record; S15 rebuilds it.
