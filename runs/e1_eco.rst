Run E1: final revision as an ECO on the routed base
===================================================

The final revision (``eco/rtl.patch``) went onto the routed base database of S4 as a scripted ECO
(``make eco-final``, commit 6a277d1), and the ECO's own configuration ``signoff/dte_eco.toml`` judged
the result.

Re-synthesizing the patched RTL moves about 1,200 cells, and plain cone copying per changed register
would have copied about 340 gates, because the new ``lines_done`` gates the allocation signal that
reaches about 340 registers of the entry table. ``eco/netlist_patch.py`` therefore mends the base net
where the function first changes and copies only the cones that remain. Nets of the two netlists are
matched by simulation on 4,096 random patterns, and every register of the touched region (2,140
points) is then proved with ABC. A counterexample joins the patterns and the patch is made again.
The first attempts left 83 registers wrong, which the sign-off command's equiv check also showed on
an early layout (``eco_l1``); the patch converged after seven rounds (83, 1, 0 points) and is the same
on a second run.

``flow/eco.tcl`` then applies the patch to the base ``6_final.odb``. The new cells are placed beside
their connections with every base cell held in place, ``u_issue.lines_done`` hangs on the clock leaf
of ``u_issue.entry_slot[204]`` and follows it in scan chain 8 (now 618 flops), and only the new paths
are repaired. After the first route setup was -194.5 ps with 43 slew misses on the new nets; one
repair round with the base cells held added 13 buffers and resized 22 new cells (+14.4 ps setup,
+11.8 ps hold, no slew miss in the flow). Both routes ended with no marker.

=============================== ============== ==============
Figure                          Base (S4)      ECO (E1)
=============================== ============== ==============
Cells added / removed / moved   none           115 / 8 / 0
Flops                           9,607          9,608
Nets rerouted                   none           432
Setup at SS (sign-off, ps)      +46.3          +42.0
Hold at FF (sign-off, ps)       +11.4          +11.4
Power at TT (estimate, mW)      152.24         152.26
Equivalence to its RTL          proved         proved (``make eco-equivalence``, 17 s)
Scan shift, 16 chains           16 of 16       16 of 16
Four-state reset, 5 cases       5 of 5         5 of 5
=============================== ============== ==============

The whole sign-off run of the ECO configuration (``eco_l3``, 21 minutes, eight jobs) passed 29
checks, frozen among them, and failed only the record, since ``runs/signoff.csv`` had no row for
``dte_eco``. The run with ``--record`` that followed (``e1_record``, on the same layout, 23 minutes)
gave SIGNOFF PASS dte_eco with 29 checks passed, lock, frozen and the three goals among them, and
wrote the ECO's rows of ``runs/signoff.csv``. The added and moved cells are 115 against the bound of
400. On the ECO layout the SLVT share is 6.24% and the outline is unchanged (``make slvt outline``
with its files; ``make eco-signoff`` runs both, with the scan shift, the netlist reset run and the
equivalence). Not run on the ECO layout: the hand-off views
and the idle power, whose windows come from the base bench.

The ``[frozen]`` exceptions name the eight removed base gates by their names in the base layout, so a
base rebuilt differently would change them; ``build/eco/patch/patch.rpt`` lists them for each run.
Hold on the new paths is repaired to 0 ps rather than the base flow's 20 ps margin, which would have
padded about 3,000 unrelated base paths.
