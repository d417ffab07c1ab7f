Run P3: placement repair limited to RVT and LVT
===============================================

With fences in place (P2), the remaining 22 failing endpoints were long logic paths in the bank
find-first and the hazard match of the issue unit, already sized up by repair with the RVT and LVT
cells it was allowed. The placement stage now lets repair use SLVT cells too and stops when the SLVT
share of cells passes the specification's 28%.

=================== ============ ============
core_clk, placed    RVT and LVT  with SLVT
=================== ============ ============
WNS                 -85.7 ps     -18.4 ps
SLVT share          not recorded 6.7%
=================== ============ ============

An earlier netlist that missed the clock by 2 ns (P1) had reached 36% SLVT under the same repair,
which is why the share is held by the stage itself.
