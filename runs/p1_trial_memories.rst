Run P1: trial netlist with arrays read as memories
==================================================

The first flat synthesis of the whole RTL read the small combinational arrays inside the bitmap banks
(the per-entry matches and decodes of the set queue) as memories. The netlist came out at about
106,000 cells and placed at 128,518 cells, with the core clock missed by 2.3 ns.

.. code-block:: text

   core_um 302.616 x 201.960
   cells 128518 cell_area_um2 15353.3 macro_area_um2 19100.9
   setup wns -2305.7 tns -3758774.7
   clock core_clk wns -2305.7 tns -3758774.0 failing 4954

The failing paths all ran through read ports of those arrays, which synthesis had built as wide
multiplexer trees. We changed synthesis to read arrays as plain registers and wires (see tools/), with
no RTL change. The next netlist had about 61,000 cells and met the clock by the synthesis estimate.

========================= ============ ============
Figure                    P1           after fix
========================= ============ ============
Synthesized cells         ~106,000     60,563
Placed cells              128,518      73,359 (P4)
core_clk WNS after place  -2,305.7 ps  +53.7 ps (P4)
========================= ============ ============

Not checked on this run: hold, routing and everything after placement.
