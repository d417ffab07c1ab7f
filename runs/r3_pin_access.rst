Run R3: pin access at the copy buffers
======================================

Every routed run since R1 had left router markers at the copy buffers' pin edges, between 21 and 47
of them from one netlist to the next, and the whole sign-off run S2 failed routing, DRC and the LVS
short count there. The register file's 212 pins stand 0.144 um apart on its M4 edge, a quarter of
them end to end with the macro's own M4 supply stripes, so each pin is reached either straight from
the channel on M4 or by a via at the macro edge. The markers were M5 end-of-line and spacing faults
between the short M5 stubs of neighbouring pins' vias, and M4 spacing where a via's enclosure
reached the macro's obstruction.

A zoomed picture of S2's routed DEF at x 247.9 um showed the cause. Long vertical M5 wires of other
nets ran along the pin edges, in the M5 tracks that the pin vias need, and the channel beside each
edge held 64 write-mask tie cells a macro (one a pin, added by repair), each with its own net to its
pin. The fixes in commit 547b6a6:

- One tie cell a copy buffer drives its 64 write-mask pins on one net, placed beside the middle of
  those pins and held from repair. The router joins the pins with one comb, and 504 cells and nets
  leave the pin edges.
- The global router gets half its M4 and M5 capacity in a 3 um band along each pin edge, so that
  through routes keep out of the pin-access tracks.
- Each scan output has a buffer of its own beside its pin (see S3, port_buffers).

The runs below start from the same synthesized netlist (the RTL of b10dbaa) at the floorplan.

=============================== ============ ============ ============ ============
Figure                          Previous     Ties, bands  As before,   Committed
                                flow (R2)    M4/M5/M6     scan buffers (R3)
=============================== ============ ============ ============ ============
Router markers, first route     52           0            3            0
Router markers, end             24           0            0            0
Reroute rounds needed           4 (failed)   0            2            0
Global route over adjusted      6            153          171          8
capacity (tracks, none short)
Setup at SS after global route  -10.1        -68.4        +12.1        +5.2
(ps, flow, scan_en included)
Cells                           71,224       70,089       70,078       70,246
=============================== ============ ============ ============ ============

The band on M6 (third column) pushed M6 demand over its adjusted capacity on 150 gcell edges, so the
committed flow narrows only M4 and M5. The global router's remaining eight tracks over adjusted
capacity lie on M6 with free tracks beside them, and routing ended with no marker. The flow's slack
at global route swings by tens of picoseconds from one placement to the next, because it includes
``scan_en``, which is free in the flow and reaches 9,600 scan flops from one port; the functional
paths are judged by the sign-off run S3.

Final stage of R3 (``build/pnr/reports/final.rpt``):

.. code-block:: text

   cells 70246 cell_area_um2 9282.4
   slow setup wns 36.7 tns 0.0 failing 0
   slow hold wns 44.1 tns 0.0 failing 0
   fast setup wns 211.3 tns 0.0 failing 0
   fast hold wns 12.0 tns 0.0 failing 0
   route markers 0

The whole layout, floorplan to GDS, took 3.5 minutes with four threads, and a second run with eight
threads gave the same figures.
