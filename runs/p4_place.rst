Run P4: placement of record
===========================

The netlist of the RTL with the reset-opened root gates (62,032 cells) went through floorplan, power
grid, scan swap, scan stitch and timing-driven placement with the bank fences of P2 and the flavour
rule of P3, at the slow corner with 5% OCV, 35 ps setup uncertainty and ideal clocks. Sixteen chains
were stitched: fifteen on ``core_clk`` and one on ``cxl_clk``.

.. code-block:: text

   core_um 278.100 x 186.840
   cells 74721 cell_area_um2 9129.8 macro_area_um2 19100.9
   utilization 0.5433
   slvt_share 0.0409
   setup wns 45.2 tns 0.0

The worst ``core_clk`` path runs from a bitmap RAM's read data through the bank's find-first to the
``found_page`` register (RAM read 316.1 ps with the 1.45 derate, arrival 957.0 ps, slack +45.2 ps). The
worst ``cxl_clk`` path has +343 ps and the crossing paths into the core domain +162 ps against their
1.0 ns bound. Before the clock tree, hold shows -4.9 ps on the R data inputs, which arrive with no
minimum outside delay, and is left for hold repair after the tree. The global-route estimate on the
placement ended with no overflow (13% of the routing resource used).

================= ============ ============
core_clk, placed  P3           P4
================= ============ ============
WNS               -18.4 ps     +45.2 ps
TNS               not recorded 0
================= ============ ============

The step from P3 to P4 is the synthesis change to a provable netlist and the RTL's reset-opened
gates; the placement scripts were the same. The equivalence of this placed, stitched netlist with the
RTL was proved, and the early sign-off on its DEF passed all five checks it runs (lock, placement taps,
sdc, constrained, exceptions). Clock tree, routing and hold were not run.
