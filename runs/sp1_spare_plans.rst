Runs SP1 to SP3: spare plans for the metal-only change
=====================================================

Each run laid ``sp`` out anew (``make sp-final``: the 1.1 netlist in the slot with
``PNR_SPARES=1``) and then applied the final revision as a metal-only change to the routed layout
before its recovery, with the scripts of ``flow/eco_metal.tcl``, ``flow/eco_route.tcl`` and
``flow/eco_metal_final.tcl``. Timing is the flow's at SS (``reports/final.rpt``). The grid was the
same in all three: 96 groups of 15 cells (1,440), pitch 17.4 x 17.0 um, 80 lattice points dropped on
the macros. The runs are on the working tree between commits 77a6492 and the commit that adds this
record; SP3 is the layout of record.

SP1: cluster at every patch connection
--------------------------------------

The first plan sized the cluster from the patch against the 1.1 synthesis with spare glue gates
(199 cells: 74 NAND2, 44 NOR2, 39 INV, 36 AO22, 2 AOI21, 2 OAI21, 1 XOR2, one flop) and placed it
at the mean of all 201 base cells that the patch connects to, (182.3, 91.7) um. The layout routed
with 3 markers left at the pins of ``u_copy.u_buffer.g_macro[4].u_regfile`` (two adjacent read
data pins whose M5 stubs meet end to end), even with two closing calls that also took out the nets
passing by (``route_closing_wires``).

Against the routed netlist the same patch grew to 960 cells: its mends of base nets, which the
timing repair had rebuffered and remapped, copied whole cones. The change is therefore found as in
the all-layer ECOs, with the full library (109 cells), and its new logic is mapped onto the spare
types afterwards (``spare/map_patch.py``). With every input at zero the mapping built chains behind
the latest base nets: -474.8 ps, with gates taken from the grid 17 um apart. Taking the cluster's
cells first gave -269.3 ps, and mapping with each input's arrival and each output's required time
from the base (``flow/eco_times.tcl``) gave -120.7 ps, 27 endpoints failing:

.. code-block:: text

   _106754_/Y (INVxp33_ASAP7_75t_R)     74.1   921.4
   spare_c61_3/Y (NAND2x1_ASAP7_75t_L)  66.4   987.8
   spare_c5_1/Y (OAI21x1_ASAP7_75t_L)   58.1  1045.9
   _109783_/Y (AO21x1_ASAP7_75t_SL)     58.2  1104.1
   _109876_/Y (AO32x1_ASAP7_75t_R)     122.2  1283.6
   spare_c22_1/Y (NOR2x1_ASAP7_75t_L)   43.9  1327.5
   spare_c6_3/Y (INVx1_ASAP7_75t_L)     55.0  1382.5
   u_claim.queue_wait[9]$_DFFE_PP_/D            1386.4   (slack -120.7)

The cluster sat at y = 92 um and the ``u_claim.queue_wait`` registers at y = 121 um, so each
crossing between base and spare cells cost a long wire.

SP2: cluster at the readers of the new logic
--------------------------------------------

The anchors became the 25 base cells that read the patch's outputs (the ``queue_wait`` registers,
the ``u_issue`` record and hold registers and their gates), whose mean lies between the claim queue
and the issue sequencer, and the counts came from the timed mapping of SP1's patch (209 cells). The
cluster landed at (185.5, 109.7) um. The change reached -168.2 ps, 85 endpoints: the base part of the
worst path (``u_obs_dev.dev_seen_addr`` through the hazard compare to ``_106754_``) now arrived at
1,026 ps, and the weak ``INVxp33`` that the patch loads took 137 ps. The layout left 6 markers at the
same copy-buffer pins.

SP3: the patch's paths laid out short
-------------------------------------

No cell of the base may change in a metal-only change, so SP3 asks the base layout for the room:
every path through the 217 base pins that the patch reads or drives (165 of them exist before
repair) (``spare/budget.tsv``) is timed 200 ps short of the clock in the flow
(``spare_eco_budget``). The layout met it (+31.9 ps at SS, 0 route markers, 5.9% SLVT at placement),
and the base part of the worst path fell from 1,026 to 845 ps. On this layout, however, the patcher
mended other base nets (113 cells added, 25 removed, against 109 and 14), and the mapped logic was
up to ten stages deep, with an ``INVx1`` driving 143 ps of load. The change reached -376.8 ps before
the recovery and -285.7 ps after it (37 endpoints). Mapping for speed (a synthesis tradeoff of 10 and
50) made 268 gates and -405.9 ps and -558.3 ps, and a fanout bound of 4 gave -395.3 ps; neither was
kept.

================================ ============ ============ ============
Figure                           SP1          SP2          SP3
================================ ============ ============ ============
Cluster cells (with ties)        375          384          394
``sp`` setup at SS (flow)        -11.2 ps     -18.3 ps     +31.9 ps
``sp`` route markers             3            6            0
Patch (full library), added      109          109          113
Mapped onto spares               203          208          218
Change, setup at SS              -120.7 ps    -168.2 ps    -376.8 ps
Change, endpoints failing        27           85           75
================================ ============ ============ ============

The ``sp`` figures of SP1 and SP2 include the ``scan_en`` network into the host FIFO, which the
900 MHz flow times as a functional input; the spare flops' scan enables lengthened it. Sign-off
bounds it at 1.0 ns in the shift mode.

Not closed: the change misses setup by 285.7 ps after three plans. SP3 is kept as the layout of
record because its base routes clean and meets the flow's timing; SP1's better figure stands on a
base with router markers. What limits the change is the patch itself: each layout's repair gives
the netlist patcher other nets to mend, and two-input spare gates turn its AND and OR trees of five
inputs into three stages each. The fallback is written up in the Specification (Release 1.4,
Results).
