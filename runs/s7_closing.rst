Run S7: both revisions from one clean make signoff, SIGNOFF PASS
================================================================

A clean checkout of commit 935a59b ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=S7`` with
four layout threads and eight sign-off jobs. One make call synthesized the frozen RTL, laid the base
out to GDS, drew the routed picture, wrote the base's views and clock table, ran the whole sign-off
command and the project's checks on the base, then built the final revision's ECO on that layout,
wrote its views, signed it off and ran the same checks on it. It took 60 minutes. Both
configurations gave SIGNOFF PASS and wrote their rows of ``runs/signoff.csv``.

What is new against run S4 and E1 (design review LR-1 to LR-3):

- the locked limits hold the outline as a goal (die area at most 54,000 um2);
- both configurations judge power and IR drop in the workload test's full-load window;
- the shift mode leaves ``scan_en`` free and bounds it from the pin;
- the clock tree table, the power table at TT and SS, the final revision's views and the final-pass
  copy rates are part of the run.

The base layout, the ECO and every figure of S4 and E1 came out equal, so the ECO patch and the
``[frozen]`` exception list needed no change.

.. code-block:: text

   SIGNOFF PASS dte: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS dte_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a checkout that stands alone; CI and the working tree compare it
(``LOCK PASS``). Under ``--record`` the record check writes the figures, and the release runs
compare them. Against S4 and E1 the record moved where this run meant it to: ``power_mw`` (now the
full-load window), the four new final-pass figures, and the timing reach of the shift mode. There
``timed_endpoints`` rose from 44,338 to 53,948 and ``excepted_endpoints`` from 152 to 19,372, because
``scan_en`` is now timed to every scan-enable pin under its bound and its hold waiver (9 exceptions
for 8).

Timing
------

Worst slack by mode and corner (ns). Every check passed, so the total negative slack is 0 throughout.

===== ====== =============== =============== =============== ===============
Mode  Corner Base setup      Base hold       Final setup     Final hold
===== ====== =============== =============== =============== ===============
func  SS     +0.0463         +0.0427         +0.0420         +0.0417
func  TT     +0.2748         +0.0240         +0.2748         +0.0234
func  FF     +0.3499         +0.0114         +0.3499         +0.0114
shift SS     +0.1945         +0.0427         +0.1945         +0.0417
shift TT     +0.4469         +0.0240         +0.4469         +0.0234
shift FF     +0.5809         +0.0114         +0.5809         +0.0114
===== ====== =============== =============== =============== ===============

The worst setup path of the base is the bank 9 RAM read into the find-first (func SS). The worst hold
at every corner is ``m_axi_rdata[344]`` into its read-data register, a port path whose budget the
specification fixes. In the shift mode the worst setup path is a host FIFO word into the host check
stage, under the 1.0 ns crossing bound.

``scan_en`` is now timed in the shift mode. The first form, a 2.5 ns budget against both clocks with
false paths between the two launches, was run on the S4 layout and failed two checks: the false paths
removed the crossing bound from ``scan_en`` into the other clock's flops (``constrained``), and the
command matched them to no path (``exceptions``). A 2.5 ns budget against one clock cannot meet the
1.0 ns crossing bound into the other. The pin is therefore bounded from the pin at 1.0 ns, as the
reset pins are, and the tester changes it with both clocks stopped. On that form the S4 layout passed
every timing check, and the ``crossings`` check then asked for the reset pins' entry in the shift
mode too, since that mode now sees the functional paths. In S7 the longest ``scan_en`` path at SS
reaches ``g_bank[6].u_bank.found_page[1]`` SE in 401.7 ps, +541.7 ps inside the bound (a session on
the S7 layout with the shift constraints). The layout flow times ``scan_en`` free against the
functional budget of 500 ps at 1.111 ns, which is the tighter of the two.

Power and IR drop
-----------------

Sign-off's power run now covers the full-load window (3,806.3 to 26,026.3 ns of the workload run).

============================== ============== ==============
Figure (sign-off, TT)          Base           Final
============================== ============== ==============
``power_mw``                   156.94         156.96
IR drop VDD                    0.81%          0.81%
IR drop VSS                    0.86%          0.86%
============================== ============== ==============

S4 averaged the whole run and read 152.2 mW with IR drops of 0.78% and 0.83%. The project's power
table (``make power-table``, ``doc/generated/power_*.rst``) gives the same windows at TT and at SS,
split by group:

.. include:: ../doc/generated/power_base.rst
   :start-line: 5

.. include:: ../doc/generated/power_final.rst
   :start-line: 5

The idle ratio is judged at SS, where it is worst: 7.78% (1.172 of 15.061 mW) for the base and 7.78%
(1.173 of 15.085 mW) for the final revision, with 3.66% at TT beside it.

The two sources differ as follows. Sign-off's 156.94 mW at TT is the table's full-load TT column with
both SRAM parts (156.78 mW) to within 0.16 mW. The rest comes from sign-off's own extraction, which
leaves 48 drivers without parasitics against the flow's 15, and from its two-state activity, which
toggles some nets that the table's four-state run leaves unknown (15,504 of 78,057 nets are unknown
for more than half of the load window, 36,474 in the idle window). Against S4's 152.2 mW the window
accounts for 4.7 mW: the whole run includes the idle and quiet stretches. At SS the cells draw 3.2 mW
less than at TT at full load, because switching power falls with the supply, while leakage at 100 C
is about seven times that at TT. The SRAM figures barely move with the corner, since both corners read
the same typical SRAM views. Sign-off adds the specification's SRAM load (68 mW) on top of the views'
own 70.5 mW, which counts the SRAMs twice in effect. Both are estimates. Glitch power is in neither
source, because neither activity run has cell delays.

Clock tree
----------

Base (``make clock-table``):

.. include:: ../doc/generated/clock_base.rst

Final revision:

.. include:: ../doc/generated/clock_final.rst

``make clock-table-compare`` passed: the final revision has one more register sink, in the
``u_copy_gate`` branch, and no figure moved by more than 0.7 ps (tolerance 3 ps).

Final revision
--------------

``make eco-final`` took the patch between the base's routed netlist and the resynthesized patched
RTL (``eco/netlist_patch.py``, proved in seven attempts, 102 cells), placed and routed it on the
base database (``flow/eco.tcl``), and wrote the GDS. Sign-off's ``frozen`` check found 0 changes to
the ports, clock tree, placement, pins, pin order and outline, with the eight removed gates listed,
and the figures equal E1's:

.. code-block:: text

   cells_added 115   cells_removed 8   cells_moved 0   cells_resized 0   nets_rerouted 432
   eco_cells_added_or_moved 115 (at most 400)
   bench_final_copy_rate_pct 96.94 (at least 95)
   equivalence (make eco-equivalence): EQUIVALENT, routed netlist against the patched RTL

The final revision's bench gave ``final_copy_rate_pct`` 96.94 (base 100.00), and with a device write
about every 2,048 cycles ``final_restart_copy_rate_pct`` 96.18 and ``final_restart_net_rate_pct``
85.78 (base 99.42 for both, with the writes lost). Mutants 29 of 30 and 19 of 20, coverage 100% of
lines and 99.7% of branches, as for the base.

Project checks
--------------

Both layouts, from the same make call:

.. code-block:: text

   base   scan shift: PASS (16 of 16 chains)
   base   RESET_X end: 0 errors in 6536 core cycles
   base   PASS idle_ratio: at SS, the worst corner, disarmed idle 1.172 mW is 7.78% of full load 15.061 mW, limit 15% (TT: 3.66%, 0.667 of 18.234 mW)
   base   PASS slvt_share: 6.24% of standard cells are SLVT, limit 28%
   base   PASS outline_aspect: 1.477 to 1, allowed 1.4 to 1.6
   base   utilization: 54.6% of the core (cells and macros; floorplan target 52%)
   base   the clock table check passed the consistent pair and stopped every broken table
   final  scan shift: PASS (16 of 16 chains)
   final  RESET_X end: 0 errors in 6536 core cycles
   final  PASS idle_ratio: at SS, the worst corner, disarmed idle 1.173 mW is 7.78% of full load 15.085 mW, limit 15% (TT: 3.66%, 0.668 of 18.263 mW)
   final  PASS slvt_share: 6.24% of standard cells are SLVT, limit 28%
   final  PASS outline_aspect: 1.477 to 1, allowed 1.4 to 1.6
   final  utilization: 54.6% of the core (cells and macros; floorplan target 52%)
   final  the final revision's clock tree matches the base at SS and at FF

Stage reports of the base layout equal S4's (``build/pnr/reports``):

.. code-block:: text

   floorplan  core_um 278.100 x 186.840, utilization 0.5200
   place      utilization 0.5429; core_clk wns -54.0 tns -59.1 failing 2 (before the tree)
   cts        slow setup wns 1.2, slow hold 43.1, fast hold 20.0
   grt        slow setup wns 5.2, slow hold 44.6, fast hold 20.0
   final      slow setup wns 36.7, slow hold 44.1, fast hold 12.0 (flow extraction); route markers 0

Not run in S7: the DRC deck on other seeds (S4 drew three more seeds on the same layout, which is
unchanged), and a workload run at a lower ``IN_FLIGHT`` (design review DR-1).
