Run R1: first clock tree, routing and final database
====================================================

The placement of P4 went through the clock tree, timing repair, global and detailed routing, fill and
the GDS merge (``make ... floorplan pdn scan place final`` with eight threads, about 8 minutes). The
three root gates were moved beside their clock pins and the SRAM clock pins were hung on leaf buffers
of the register tree after the tree was built.

The detailed router first left 43 markers, all at the copy-buffer pin edges, where a quarter of the
register file's pins sit end to end with its own M4 supply stripes and the 512 write-mask ties and hold
buffers crowd the channel. A 4 um keep-out strip beside those pin edges and the reroute rounds of
``route.tcl`` brought them to 0. Adding an output buffer on ``scan_out[6]`` (see below) brought 21 to
29 markers back, so it was left out.

.. code-block:: text

   cells 70184 cell_area_um2 9230.8
   slow setup wns -0.4 tns -0.4 failing 1      (scan_en into cxl_clk, a flow-only path)
   slow hold wns 41.7 tns 0.0 failing 0
   fast setup wns 191.7 tns 0.0 failing 0
   fast hold wns 12.0 tns 0.0 failing 0

The sign-off command's timing and electrical checks on this database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   figures: period_ns=1.111 setup_slack_ns=0.10835 hold_slack_ns=0.011145

The one flow-side miss is the path from ``scan_en`` into ``cxl_clk`` registers, which exists only in
the flow, where ``scan_en`` is left free so that shift paths get hold repair. Sign-off holds
``scan_en`` at 0 in the functional mode and times shift at 10 ns. ``scan_out[6]`` is driven by the
last flop of chain 6, which also feeds functional logic, so the port has no buffer of its own.

============================ =============== ===============
Figure                       P4 (placement)  R1 (final)
============================ =============== ===============
Cells                        74,721 (taps)   70,184 (no taps)
core_clk setup at SS         +45.2 (ideal)   +105.7
Hold at FF                   not run         +12.0
Router markers               not run         0
Sign-off setup / hold slack  not run         +108.4 / +11.1
============================ =============== ===============

Open: the port buffer on ``scan_out[6]``, and the narrow routing margin at the copy-buffer pin edges,
which a wider buffer channel or fewer write-mask ties would relieve.
