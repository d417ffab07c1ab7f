Run W1: idle power under traffic on the 1.0 layouts
===================================================

The power check of commit 97df69c ran on the routed 1.0 layouts of both revisions, rebuilt from
commit 7becce2's scripts (``make power-table`` with three threads, seed 1, about 3 minutes a
layout). The bench of each layout is its 1.0 RTL with the workload patch, which adds a disarmed
window after the final pass: both ports write at rate 1000 (the load window's rate) on 44 pages,
the command port stays quiet, and the run fails if the engine is still armed or a command is
accepted. The windows of the RTL run are quiet 27.8 to 2,027.6 ns, traffic 52,803.7 to 54,803.5 ns
(1,800 cycles, 1,800 device and 1,600 host writes) and load 3,806.3 to 26,026.3 ns.

Registers without reset now start from seeded values and the SRAM models from seeded contents, so
no net is left unknown for more than half of any window. The 1.0 record had about 36,500 of 78,000
nets unknown in the idle window.

.. code-block:: text

   PASS unknown_traffic: 0 of 78077 nets (0.00%) are unknown for more than half of the traffic window, at most 2.0%
   PASS idle_ratio: at SS, the worst corner, disarmed traffic 1.211 mW is 8.10% of full load 14.943 mW, limit 15% (TT: 3.86%, 0.697 of 18.080 mW)
   note: quiet disarmed window TT: 3.75%, 0.678 of 18.080 mW; SS: 7.99%, 1.193 of 14.943 mW

======== ============ ============ ============ ============ ===========================
Layout   Traffic SS   Traffic TT   Quiet SS     Quiet TT     Unknown (quiet/traffic/load)
======== ============ ============ ============ ============ ===========================
base     8.10%        3.86%        7.99%        3.75%        0 / 0 / 0 of 78,077
final    8.10%        3.85%        7.98%        3.75%        0 / 0 / 0 of 78,184
======== ============ ============ ============ ============ ===========================

Ratios are of the standard cells. At SS the traffic window's 1.211 mW of cells splits into clock
tree 19%, flops 20%, logic 1% and leakage 61%. The port traffic adds about 0.018 mW over the quiet
window, because the observe ports' gates stay closed while disarmed and only the port registers and
the range check toggle. No ratio exceeds 15%, so no clock-gating fault is listed.

Limits of this run: one seed; the unknown share of zero shows that seeded values replace unknowns,
not that reset reaches every flop (the four-state reset check covers that); the seeded SRAM models
also hide the unknowns the bench models drive on a disabled edge. The 1.0 record's
``power_mw`` of the sign-off command is unchanged, since it covers the load window only.
