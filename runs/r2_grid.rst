Run R2: copy-buffer grid and fill in every row piece
====================================================

Two misses of the first whole sign-off run (S1) were layout faults of the flow, and R2 is the layout
run that fixed them, checked with the sign-off command's lvs, ir, grid and routing checks.

LVS wells. The clock-tree stage puts a 4 um placement blockage beside the pin edge of each copy
buffer, and the blockages stayed in the database to the end. Fill left them empty, which cut each row
there into three pieces, and the middle piece had cells but no tap. A row count on S1's DEF found 502
row pieces without a tap, all at x 211.2 to 215.1 and 239.9 to 243.9 um. The final stage now removes
every blockage before fill. No cell moves after that point.

IR drop. Comparing drops with one layer's resistance zeroed at a time showed where the drop was
made. The copy buffers shared the banks' macro grid, which gave them two or three thin M5 pairs (and
pdngen dropped the first VSS strap on them). No M7 strap lay over buffers 2 and 6, so their current ran
up to 10 um along M6 to the core M7 strap at x 221.2, and the M8/M9 mesh with its 13 pins a rail on M9
fed them from 21.6 um apart. The buffers now have their own macro grid with M5 straps at 1.35 um and
two M7 pairs each, and the mesh pitch is 10.8 um (26 pins a rail).

=================================== ============== ==============
Figure                              S1 layout (R1) R2
=================================== ============== ==============
LVS wells (n-wells without a tap)   243            0
Static drop VDD                     4.53%, 31.7 mV 0.98%, 6.9 mV
Static drop VSS                     4.67%, 32.7 mV 1.08%, 7.6 mV
Router markers                      0              24
Setup at SS, flow (ps)              -0.4 (scan_en) +25.4
Hold at FF, flow (ps)               +12.0          +9.4
=================================== ============== ==============

The router markers are not from the grid. Three versions of the buffer straps gave 47, 45 and 24
markers, and earlier runs of the R1 flow on other netlists had ended with 21 to 47 as well as 0. They
all sit at the buffers' pin edges (x 207.17 and 247.95 um), where the M4 pins stand end to end with the
macro's own supply stripes: M5 end-of-line and spacing, V4 cut spacing, and one short between VSS and a
signal on M4. Pin access on those edges is the next fix. The routing and lvs shorts items stay open.
