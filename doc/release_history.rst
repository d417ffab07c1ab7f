Release history
===============

The README gives the revisions to hand off now. This document keeps what it said at release 1.2
(commit a876bc2): the status of the six 900 MHz revisions, their targets table with every figure and
its run, and the notes of releases 1.0, 1.1 and 1.2; and the targets of releases 1.4 and 1.3 as the
README gave them at commit a0a7cce. These figures are those of the releases as delivered, at their
commits: since run S22 every revision is built from the RTL with the bank's exact set count, in the
slot's outline (Specification, Set queue sizing and The slot).

Status at release 1.2
---------------------

Six revisions are **signed off**, two in each release:

- release 1.0 (commit 7becce2): the base revision ``dte`` (the frozen RTL) and the final revision
  ``dte_eco`` (the final-epoch protocol of the Specification's Final revision section, as an ECO on
  the routed base database, waiting for approval of that protocol);
- release 1.1 (commit 5a0de89): ``dte_fix`` and ``dte_eco_fix``, each its 1.0 revision with the
  out-of-range count fault fixed, as a functional ECO on that revision's routed 1.0 database
  (Specification, Release 1.1; Design review RR-1);
- release 1.2 (commit 0831c72): ``dte_lp`` and ``dte_eco_lp``, each its 1.1 revision with about two
  thirds of its standard-cell leakage recovered by threshold voltage swaps in place (Specification,
  Release 1.2). These are the revisions to hand off now.

One clean checkout of commit 0831c72 ran ``make signoff`` (run S13). It built the 1.0 layouts from
the frozen RTL, the 1.1 ECOs on them and the 1.2 recoveries on those, signed off all six and ran
every project check on all six layouts. The sign-off command gave SIGNOFF PASS for ``dte``,
``dte_eco``, ``dte_fix``, ``dte_eco_fix``, ``dte_lp`` and ``dte_eco_lp``; every project check passed;
the record check passed on all six, and the 1.0 and 1.1 figures equal those of S10. The release runs
of ``dte_lp`` and ``dte_eco_lp`` passed in the same checkout (run S14). The commits after 0831c72
add documents and run records only. ``signoff/pending`` is empty. The RTL is frozen at commit
b10dbaa. Open items:

- Mutants of the sign-off draw that the benches leave: two of 50 in each 1.0 revision and four in
  each 1.1 revision, whose configurations stay as released. Each now has a test in
  ``tests/bench`` that fails on it (``make mutant-tests``, in CI), and the 1.2 configurations run
  those tests as extra benches: 50 of 50 in ``dte_lp``, 49 of 50 in ``dte_eco_lp`` (S13). The one
  left, bit 2 of the claim queue's wait count, changes nothing at the ports, by the argument and the
  trace comparison in the Specification's Verification section; the command's proof is undecided.
  At a release the command counts the design's own bench alone, which the Specification locks, so
  the release runs of both 1.2 revisions (S14) count 28 of 30 and 18 of 20, as in 1.1.
- The 1.2 recovery leaves a wall of paths at its 25 ps band: 35 endpoints lie within 35 ps in
  sign-off, against none in 1.1, and none within 10 ps.
- The 1.0 revisions keep the out-of-range count fault (Interface document, section Markers, Release
  1.0); release 1.1 fixes it.
- The seeded SRAM models of the power check hide the unknowns that the bench models drive on a
  disabled edge. Two seeds agree within 0.01 point on the 1.1 and 1.2 layouts; the 1.0 layouts ran
  on one.
- The project's own checks have known limits (no hold check on ``scan_en`` in shift, few writes
  behind the restart figures, exact marker counts only in the edge case, the gate watch only on
  the RTL), listed in the Specification's Verification section.

Targets and results of releases 1.0 to 1.2
------------------------------------------

Every figure names its run, and ``runs/index.rst`` gives the commit of each run. S13 is a clean
checkout of 0831c72, and its figures of the 1.0 and 1.1 revisions equal those of S10 (a clean
checkout of 5a0de89). L1 first made the 1.2 layouts; S13 rebuilt them with the same number of
swaps in each class, the same sign-off figures and timing models equal to those committed from L1.
Figures that involve the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 13 11 11 11 11 11 11 7

   * - Target
     - Specification
     - Base (1.0)
     - Final revision (1.0)
     - ``dte_fix`` (1.1)
     - ``dte_eco_fix`` (1.1)
     - ``dte_lp`` (1.2)
     - ``dte_eco_lp`` (1.2)
     - Run
   * - Setup at SS, 5% OCV, both clocks
     - 1.111 ns and 1.25 ns, slack >= 0
     - +46.3 ps
     - +42.0 ps
     - +46.3 ps
     - +42.0 ps
     - +30.1 ps
     - +30.1 ps
     - S13
   * - Setup at SS in the flow's timing (release 1.2)
     - at least the 25 ps guard band, or the 1.1 slack where that was lower
     -
     -
     - +34.4 ps
     - +14.4 ps (4 endpoints under 25 ps)
     - +25.0 ps
     - +14.5 ps (the same 4 endpoints, none worse)
     - S13 (``make lp-recovery-check``)
   * - Hold at SS, TT and FF
     - 8 ps uncertainty, slack >= 0
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps
     - +11.5 ps
     - +11.4 ps
     - S13
   * - Shift mode at 100 MHz, ``scan_en`` timed
     - slack >= 0, ``scan_en`` within 1.0 ns
     - +194.5 ps setup, +11.4 ps hold
     - +194.5 ps setup, +11.4 ps hold
     - +194.5 ps setup, +11.4 ps hold
     - +194.5 ps setup, +11.4 ps hold
     - +169.5 ps setup, +11.5 ps hold
     - +169.4 ps setup, +11.4 ps hold
     - S13
   * - Standard cells
     - about 48,000 (ceiling 96,000)
     - 70,246 routed
     - 70,353 routed (115 added, 8 removed, 0 moved)
     - 70,243 routed (3 added, 6 removed, 0 moved)
     - 70,351 routed (4 added, 6 removed, 0 moved)
     - 70,243 routed (0 added, 0 removed, 0 moved, 10,192 resized)
     - 70,351 routed (0 added, 0 removed, 0 moved, 10,135 resized)
     - S13
   * - ECO size
     - at most 400 cells added or moved
     -
     - 115
     - 3
     - 4
     - S13
     - 0 (masters only)
     - 0 (masters only)
   * - SLVT share of cells
     - at most 28%
     - 6.24%
     - 6.24%
     - 6.24%
     - 6.24%
     - 1.09%
     - 1.15%
     - S13 (``make slvt``)
   * - Die area (goal)
     - at most 54,000 um2
     - 53,987 um2
     - 53,987 um2
     - 53,987 um2
     - 53,987 um2
     - 53,987 um2
     - 53,987 um2
     - S13
   * - Outline and utilization
     - about 1.5:1, long edges north and south, 52% at the start
     - core 278.1 x 186.8 um (1.49:1), 52.0% at the floorplan, 54.6% routed
     - same (outline frozen)
     - same (outline frozen)
     - same (outline frozen)
     - same (outline frozen)
     - same (outline frozen)
     - S13 (``make outline``)
   * - Static IR drop per rail at full load
     - at most 2%
     - 0.81% VDD, 0.86% VSS (estimates)
     - 0.81% VDD, 0.86% VSS (estimates)
     - 0.81% VDD, 0.86% VSS (estimates)
     - 0.81% VDD, 0.86% VSS (estimates)
     - 0.86% (estimate)
     - 0.86% (estimate)
     - S13
   * - Power at full load, sign-off (TT, cells and SRAMs)
     - for the record
     - 156.94 mW (estimate)
     - 156.96 mW (estimate)
     - 156.94 mW (estimate)
     - 156.96 mW (estimate)
     - 156.81 mW (estimate)
     - 156.84 mW (estimate)
     - S13
   * - Standard-cell power at full load, TT / SS
     - for the record
     - 18.08 / 14.94 mW
     - 18.11 / 14.97 mW
     - 18.08 / 14.94 mW
     - 18.11 / 14.97 mW
     - 17.95 / 14.38 mW
     - 17.99 / 14.41 mW
     - S13 (``make power-table``)
   * - Standard-cell leakage, SS (TT)
     - release 1.2: at least 40% under the 1.1 figure at SS
     -
     -
     - 484.24 uW (67.34)
     - 485.01 uW (67.46)
     - 165.49 uW (16.38), 65.8% less
     - 168.43 uW (16.84), 65.3% less
     - S13 (``make lp-leakage``)
   * - Disarmed-idle standard-cell power under traffic, after a migration
     - at most 15% of full load, judged at SS
     - 8.10% at SS (3.86% at TT); quiet 7.99% (3.75%)
     - 8.10% at SS (3.85% at TT); quiet 7.98% (3.75%)
     - 8.10% at SS (3.86% at TT); quiet 7.99% (3.75%)
     - 8.10% at SS (3.85% at TT); quiet 7.98% (3.75%)
     - 4.97% at SS (3.46% at TT); quiet 4.88% (3.35%); seed 2 the same
     - 4.99% at SS (3.46% at TT); quiet 4.89% (3.35%); seed 2: 4.99% (quiet 4.90%)
     - S13 (``make power-idle``)
   * - Nets unknown for over half of a power window (quiet, traffic, load)
     - at most 2%
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - S13
   * - Out-of-range miscount in the marker edge case
     - 0
     - 12 (the 1.0 fault; must-fail case)
     - 12 (the 1.0 fault; must-fail case)
     - 0
     - 0
     - 0
     - 0
     - S13, bench ``+test=rearm``; CI
   * - Log rate, both ports at full rate
     - at least 99%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
     - S13, bench ``+test=workload``
   * - Copy rate with 32-cycle agents
     - at least 95%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
     - S13, bench ``+test=workload``
   * - Copy rate at 35 and 34 entries (the entry loop)
     - 35/36 and 34/36
     - 97.23% and 94.45%
     -
     -
     -
     - S9 (``make in-flight``)
     -
     -
   * - Copy rate of the final pass
     - at least 95% (goal of the final revisions)
     - 100.00%
     - 96.94%
     - 100.00%
     - 96.94%
     - 100.00%
     - 96.94%
     - S13, bench ``+rate=final``
   * - Final pass with a write every 2,048 cycles
     - for the record
     - 99.42% streamed (writes lost)
     - 96.18% streamed, 85.78% distinct lines
     - 99.42% streamed (writes lost)
     - 96.18% streamed, 85.78% distinct lines
     - 99.42% streamed (writes lost)
     - 96.18% streamed, 85.78% distinct lines
     - S13, bench ``+rate=final``
   * - Equivalence
     - proved
     - routed netlist to synthesis (sign-off ``equiv``)
     - routed netlist to the patched RTL (``make eco-equivalence``)
     - routed netlist to the patched RTL (``make fix-equivalence``)
     - routed netlist to the patched RTL (``make eco_fix-equivalence``)
     - routed netlist to the patched RTL and to the 1.1 netlist (``make lp-equivalence``)
     - the same (``make eco_lp-equivalence``)
     - S13
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - 29 of 30, and 19 of 20
     - 29 of 30, and 19 of 20
     - 28 of 30, and 18 of 20; 6 of 6 of the change
     - 28 of 30, and 18 of 20; 6 of 6 of the change
     - 30 of 30, and 20 of 20, with the new tests; 28 of 30 and 18 of 20 by the bench alone
     - 29 of 30, and 20 of 20, with the new tests; 28 of 30 and 18 of 20 by the bench alone
     - S13, and S14 (bench alone, what binds at a release); ``make fix-mutants``,
       ``make mutant-tests``
   * - RTL coverage of all runs
     - 90% of lines and branches
     - 100% of lines, 99.7% of branches
     - 100% of lines, 99.7% of branches
     - 100% of lines, 99.7% of branches
     - 100% of lines, 99.7% of branches
     - 100% of lines, 99.7% of branches
     - 100% of lines, 99.7% of branches
     - S13
   * - DRC, routing, LVS
     - no marker, short or open
     - none (DRC on 116 of 580 windows)
     - none
     - none
     - none
     - none
     - none
     - S13
   * - Scan shift, every chain
     - 16 chains shift
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - S13 (``make scan-shift``)
   * - Four-state reset
     - no unknown control output
     - none in 5 cases
     - none in 5 cases
     - none in 5 cases
     - none in 5 cases
     - none in 5 cases
     - none in 5 cases
     - S13 (``make reset-x-netlist``)
   * - Clock tree
     - each revision equal to the base
     - core_clk 223 to 249 ps at SS, skew 26 ps
     - one more sink, within 0.7 ps
     - no sink more, within 0.1 ps
     - one more sink, within 0.7 ps
     - equal to ``dte_fix``, within 0.0 ps
     - equal to ``dte_eco_fix``, within 0.1 ps
     - S13 (``make clock-table``)

The layout pictures are ``doc/figures/layout.png`` (base), ``doc/figures/layout_fix.png`` and
``doc/figures/layout_eco_fix.png`` (the 1.1 revisions, drawn by ``make fix-picture`` and
``make eco_fix-picture``), and ``doc/figures/layout_lp.png`` and ``doc/figures/layout_eco_lp.png``
(the 1.2 revisions, ``make lp-picture`` and ``make eco_lp-picture``), which equal the 1.1 pictures
because only implant layers change.

Release 1.0
-----------

Release 1.0 is commit 7becce2. From a clean checkout of that commit, both layouts and their views
were built and the sign-off command's release run (``--release``) gave SIGNOFF PASS dte (29 checks)
and SIGNOFF PASS dte_eco (30 checks), with the committed views equal to the rebuilt ones and every
figure equal to the record of S7 (run S8, ``runs/s8_release.rst``). The release holds both
revisions: the base, and the final revision for use once the final-epoch protocol is approved.

Hand-off, for each revision (``make views-all`` after the layouts; the views' ``manifest.tsv`` names
the commit and run of every file):

- the routed database, GDS, netlist and SPEF (``build/pnr`` and ``build/eco/pnr``);
- the abstract and the timing models at SS, TT and FF (committed in ``views/`` and ``views/final/``),
  and the functional and shift constraints standing alone;
- the power at full load and disarmed idle, cells and SRAMs apart (Integration document, Power and
  IR drop), and the clock tree table (Integration document, Clocks);
- the run records S7 and S8 in ``runs/``.

Release 1.1
-----------

Release 1.1 is commit 5a0de89. It adds ``dte_fix`` (the base 1.0 database plus the fix) and
``dte_eco_fix`` (the final 1.0 database plus the fix) beside the two 1.0 revisions, which stay as
delivered and rebuild exactly. From the clean checkout of run S10 the sign-off command's release run
(``--release``) gave SIGNOFF PASS dte_fix and SIGNOFF PASS dte_eco_fix, with the committed views
equal to the rebuilt ones and every figure within the record (run S11, ``runs/s11_release.rst``).

Hand-off, for each 1.1 revision (the Integration document, section Choosing a revision, names the
database of each):

- the routed database, GDS, netlist and SPEF (``build/fix/pnr`` and ``build/eco_fix/pnr``);
- the abstract and the timing models at SS, TT and FF (committed in ``views/fix/`` and
  ``views/final_fix/``; ``manifest.tsv`` in ``build/fix/views`` and ``build/eco_fix/views`` names
  the revision, commit and run of each file), and the functional and shift constraints standing
  alone;
- the power tables and the clock tree tables (``doc/generated``);
- the run records D1, S10 and S11 in ``runs/``.

Release 1.2
-----------

Release 1.2 adds ``dte_lp`` (the ``dte_fix`` database with its leakage recovered) and
``dte_eco_lp`` (the same on ``dte_eco_fix``), with the function, netlist connections, placement,
wiring, clock tree, pins and outline of 1.1. Only cell masters change, each to a higher threshold
voltage flavour (Specification, Release 1.2): 10,192 and 10,135 cells, which take standard-cell
leakage at SS from 484 to 165 uW and from 485 to 168 uW (65.8% and 65.3% less; 75% less at TT). The
disarmed-idle ratio under traffic falls from 8.10% to about 5.0% at SS. The 1.0 and 1.1 revisions
stay as delivered and rebuild exactly.

Release 1.2 is commit 0831c72. From a clean checkout of it, ``make signoff`` (run S13) built and
signed off all six revisions with every project check passed on all six, and the sign-off
command's release run (``--release``) then gave SIGNOFF PASS dte_lp and SIGNOFF PASS dte_eco_lp
(30 checks each, run S14), with the committed views equal to the rebuilt ones and every figure
within the record of run L1.

Hand off a 1.2 revision: ``dte_lp`` in place of ``dte_fix`` and the base, ``dte_eco_lp`` in place of
``dte_eco_fix`` and the final revision (Integration document, Choosing a revision). For each:

- the routed database, GDS, netlist and SPEF (``build/lp/pnr`` and ``build/eco_lp/pnr``);
- the abstract and the timing models at SS, TT and FF (committed in ``views/lp/`` and
  ``views/final_lp/``; ``manifest.tsv`` in ``build/lp/views`` and ``build/eco_lp/views`` names the
  revision, commit and run of each file), and the functional and shift constraints standing alone;
- the leakage tables by cell class, the power tables on both seeds and the clock tree tables
  (``doc/generated``);
- the run records L1, S13 and S14 in ``runs/``.


Release 1.3
-----------

Release 1.3 adds the 1 GHz grade, ``dte_1g`` and ``dte_eco_1g`` (Specification, Release 1.3). At
release 1.3 (commit 77a6492) the README handed off the 1.2 pair at 900 MHz and the 1.3 pair at
1 GHz, with this table. Run S17 is one uninterrupted ``make signoff`` of commit 9aad44a, whose
figures equal those of S15 (commit 2731daa); the release runs of the 1.3 pair are S16 and S18.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 14 14 14 8

   * - Target
     - Specification
     - ``dte_lp`` (1.2, 900 MHz)
     - ``dte_eco_lp`` (1.2, 900 MHz)
     - ``dte_1g`` (1.3, 1 GHz)
     - ``dte_eco_1g`` (1.3, 1 GHz)
     - Run
   * - Setup WNS at SS / TT / FF, functional mode (TNS 0 everywhere)
     - slack >= 0 at 1.111 ns (900 MHz) or 1.000 ns (1 GHz), 5% OCV
     - +30.1 / +229.3 / +325.5 ps
     - +30.1 / +226.4 / +325.5 ps
     - +25.5 / +177.9 / +249.5 ps
     - +25.5 / +179.1 / +249.2 ps
     - S17
   * - Hold WNS at SS / TT / FF
     - 8 ps uncertainty, slack >= 0
     - +43.2 / +23.8 / +11.5 ps
     - +42.5 / +23.7 / +11.4 ps
     - +42.2 / +23.6 / +13.4 ps
     - +41.8 / +24.1 / +13.9 ps
     - S17
   * - Shift mode at 100 MHz, setup / hold WNS at SS
     - slack >= 0, ``scan_en`` within 1.0 ns
     - +169.5 / +43.2 ps
     - +169.4 / +42.5 ps
     - +99.4 / +42.2 ps
     - +99.4 / +41.8 ps
     - S17
   * - Endpoints within 10 ps / 35 ps of zero, setup at SS
     - for the record
     - 0 / 35
     - 0 / 35
     - 0 / 156
     - 0 / 157
     - S17 (``timing/func/SS/sta.tsv``)
   * - Standard cells, synthesized / routed; utilization at the start
     - about 48,000 (ceiling 96,000); about 52% at the start
     - 60,847 / 70,243; 52.0%
     - 60,991 / 70,351; 52.0%
     - 61,741 / 70,120; 52.1%
     - 63,129 / 70,234; 52.1%
     - S17
   * - ECO size, cells added or moved
     - at most 400
     - 0 (masters only; 10,192 resized)
     - 0 (masters only; 10,135 resized)
     - 0 (masters only; 7,480 resized)
     - 120 on ``1g`` (112 base cells swapped in place); recovery 0
     - S17
   * - SLVT / LVT / RVT share of cells
     - SLVT at most 28%
     - 1.09% / 3.0% / 95.9%
     - 1.15% / 3.1% / 95.7%
     - 1.32% / 4.40% / 94.28%
     - 1.34% / 4.46% / 94.20%
     - S17 (``make slvt``, leakage tables)
   * - Standard-cell leakage at SS (TT)
     - release 1.2: at least 40% under the start figure at SS
     - 165.49 uW (16.38), 65.8% less than ``dte_fix``
     - 168.43 uW (16.84), 65.3% less than ``dte_eco_fix``
     - 179.78 uW (18.48), 46.4% less than ``1g``
     - 181.20 uW (18.65), 47.1% less than ``eco_1g``
     - S17 (``make X-recovery-check``)
   * - Standard-cell power at full load, TT / SS; sign-off power at TT with SRAMs
     - for the record
     - 17.95 / 14.38 mW; 156.81 mW
     - 17.99 / 14.41 mW; 156.84 mW
     - 19.65 / 15.72 mW; 173.55 mW
     - 19.67 / 15.75 mW; 173.57 mW
     - S17 (``make power-table``)
   * - Disarmed-idle standard-cell power under traffic / quiet, SS (TT); nets unknown
     - at most 15% at SS; unknown at most 2%
     - 4.97% / 4.88% (3.46% / 3.35%); 0%
     - 4.99% / 4.89% (3.46% / 3.35%); 0%
     - 5.06% / 4.95% (3.60% / 3.50%); 0%; seed 2 the same
     - 5.07% / 4.96% (3.60% / 3.49%); 0%; seed 2 the same
     - S17 (``make power-idle``, two seeds)
   * - Static IR drop, worst rail, full load
     - at most 2%
     - 0.86%
     - 0.86%
     - 0.83%
     - 0.83%
     - S17
   * - Clock insertion at SS (core_clk) and skew
     - for the record
     - 223.4 to 249.1 ps, skew 25.8 ps; as ``dte_fix``
     - 223.4 to 249.2 ps, skew 25.8 ps; as ``dte_eco_fix``
     - 241.3 to 261.0 ps, skew 19.7 ps; as ``1g`` within 0.1 ps
     - 241.3 to 261.0 ps, skew 19.7 ps; as ``eco_1g``
     - S17 (``make clock-table``)
   * - Log rate; copy rate with 32-cycle and 36-cycle agents
     - at least 99%; at least 95%
     - 100.0%; 100.0%; 90.01% (36 entries)
     - 100.0%; 100.0%; not run
     - 100.0%; 100.0%; 100.00%
     - 100.0%; 100.0%; not run
     - S17 bench; ``make agents-36`` and ``agents-36-bad`` (CI)
   * - Copy rate of the final pass
     - at least 95% (final revisions)
     - 100.00% (base function)
     - 96.94%
     - 100.00% (base function)
     - 96.94%
     - S17, bench ``+rate=final``
   * - Mutants caught (all / control)
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20 (28 and 18 by the bench alone)
     - 29 of 30, 20 of 20 (28 and 18)
     - 30 of 30, 20 of 20 with the extra benches (S17); 28 and 18 by the bench alone (S18)
     - 29 of 30, 20 of 20 with the extra benches (S17; MT-5 survives); 28 of 30, 18 of 20 by the bench alone (S18)
     - S17
   * - Equivalence; scan shift; four-state reset
     - proved; 16 chains; no unknown output
     - proved; 16 of 16; none in 5 cases
     - proved; 16 of 16; none in 5 cases
     - proved; 16 of 16; none in 5 cases
     - proved; 16 of 16; none in 5 cases
     - S17 (``make X-equivalence``, ``scan-shift``, ``reset-x-netlist``)
   * - DRC, routing, LVS
     - no marker, short or open
     - none
     - none
     - none
     - none
     - S17
   * - Die and pins
     - one slot: 282.42 x 191.16 um, pins of ``dte_fix``
     - as ``dte_fix``
     - as ``dte_fix``
     - as ``dte_fix`` (``[frozen]`` ports, pins, pin order, outline)
     - as ``1g`` (``[frozen]``, tree and placement too)
     - S17

Releases 1.4 and 1.3 before the set count change
------------------------------------------------

The README's targets at commit a0a7cce: the 1.4 pair at 900 MHz (run S20) and the 1.3 pair at 1 GHz
(run S17). In the Run column the first run gives the 1.4 figures and the second the 1.3 ones.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 14 14 14 8

   * - Target
     - Specification
     - ``dte_sp`` (1.4, 900 MHz)
     - ``dte_eco_sp`` (1.4, not signed off)
     - ``dte_1g`` (1.3, 1 GHz)
     - ``dte_eco_1g`` (1.3, 1 GHz)
     - Run
   * - Setup WNS at SS / TT / FF, functional mode (TNS 0 everywhere but ``dte_eco_sp`` at SS, -3.42 ns)
     - slack >= 0 at 1.111 ns (900 MHz) or 1.000 ns (1 GHz), 5% OCV
     - +24.4 / +233.9 / +326.8 ps
     - -255.2 / +158.3 / +325.5 ps (open: 34 endpoints at SS)
     - +25.5 / +177.9 / +249.5 ps
     - +25.5 / +179.1 / +249.2 ps
     - S20; S17
   * - Hold WNS at SS / TT / FF
     - 8 ps uncertainty, slack >= 0
     - +40.4 / +19.7 / +11.4 ps
     - +37.9 / +21.3 / +10.4 ps
     - +42.2 / +23.6 / +13.4 ps
     - +41.8 / +24.1 / +13.9 ps
     - S20; S17
   * - Shift mode at 100 MHz, setup / hold WNS at SS
     - slack >= 0, ``scan_en`` within 1.0 ns
     - +163.1 / +40.4 ps
     - +163.1 / +37.9 ps
     - +99.4 / +42.2 ps
     - +99.4 / +41.8 ps
     - S20; S17
   * - Endpoints within 10 ps / 35 ps of zero, setup at SS
     - for the record
     - 0 / 43
     - 37 / 82
     - 0 / 156
     - 0 / 157
     - S20; S17 (``timing/func/SS/sta.tsv``)
   * - Standard cells, synthesized / routed; utilization at the start
     - about 48,000 (ceiling 96,000); about 52% at the start
     - 60,847 / 70,867 with 1,834 spares; 51.8% at the floorplan, 54.0% placed with spares
     - as ``dte_sp``: no cell added, removed or moved
     - 61,741 / 70,120; 52.1%
     - 63,129 / 70,234; 52.1%
     - S20; S17
   * - ECO size, cells added or moved
     - at most 400
     - 0 (masters only; 12,180 resized)
     - 0 (219 spares taken, 25 gates tied off, 522 nets rerouted, 12 metal and via masks)
     - 0 (masters only; 7,480 resized)
     - 120 on ``1g`` (112 base cells swapped in place); recovery 0
     - S20; S17
   * - SLVT / LVT / RVT share of cells
     - SLVT at most 28%
     - 1.75% / 3.84% / 94.41%
     - 1.75% / 3.84% / 94.41%
     - 1.32% / 4.40% / 94.28%
     - 1.34% / 4.46% / 94.20%
     - S20; S17 (``make slvt``, leakage tables)
   * - Standard-cell leakage at SS (TT)
     - release 1.2: at least 40% under the start figure at SS
     - 198.92 uW (21.70), 67.8% less than ``sp``; spares 3.47 uW (0.36)
     - as ``dte_sp``
     - 179.78 uW (18.48), 46.4% less than ``1g``
     - 181.20 uW (18.65), 47.1% less than ``eco_1g``
     - S20; S17 (``make X-recovery-check``)
   * - Standard-cell power at full load, TT / SS; sign-off power at TT with SRAMs
     - for the record
     - 18.15 / 14.59 mW; 157.00 mW
     - 18.21 / 14.64 mW; 157.05 mW
     - 19.65 / 15.72 mW; 173.55 mW
     - 19.67 / 15.75 mW; 173.57 mW
     - S20; S17 (``make power-table``)
   * - Disarmed-idle standard-cell power under traffic / quiet, SS (TT); nets unknown
     - at most 15% at SS; unknown at most 2%
     - 5.64% / 5.54% (3.90% / 3.81%); 0%; seed 2 the same
     - 5.63% / 5.53% (3.89% / 3.80%); 0%; seed 2 the same
     - 5.06% / 4.95% (3.60% / 3.50%); 0%; seed 2 the same
     - 5.07% / 4.96% (3.60% / 3.49%); 0%; seed 2 the same
     - S20; S17 (``make power-idle``, two seeds)
   * - Static IR drop, worst rail, full load
     - at most 2%
     - 1.11%
     - 1.11%
     - 0.83%
     - 0.83%
     - S20; S17
   * - Clock insertion at SS (core_clk) and skew
     - for the record
     - 236.0 to 257.7 ps, skew 21.7 ps; as ``sp``
     - as ``dte_sp`` (clock nets held)
     - 241.3 to 261.0 ps, skew 19.7 ps; as ``1g`` within 0.1 ps
     - 241.3 to 261.0 ps, skew 19.7 ps; as ``eco_1g``
     - S20; S17 (``make clock-table``)
   * - Log rate; copy rate with 32-cycle and 36-cycle agents
     - at least 99%; at least 95%
     - 100.0%; 100.0%; not run
     - 100.0%; 100.0%; not run
     - 100.0%; 100.0%; 100.00%
     - 100.0%; 100.0%; not run
     - S20; S17 bench; ``make agents-36`` and ``agents-36-bad`` (CI)
   * - Copy rate of the final pass
     - at least 95% (final revisions)
     - 100.00% (base function)
     - 96.94%
     - 100.00% (base function)
     - 96.94%
     - S20; S17, bench ``+rate=final``
   * - Mutants caught (all / control)
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20 with the extra benches (S17); 28 and 18 by the bench alone (S18)
     - 29 of 30, 20 of 20 with the extra benches (S17; MT-5 survives); 28 of 30, 18 of 20 by the bench alone (S18)
     - S20; S17
   * - Equivalence; scan shift; four-state reset
     - proved; 16 chains; no unknown output
     - proved; 16 of 16; none in 5 cases
     - sign-off proved, project check inconclusive; 16 of 16; none in 5 cases
     - proved; 16 of 16; none in 5 cases
     - proved; 16 of 16; none in 5 cases
     - S20; S17 (``make X-equivalence``, ``scan-shift``, ``reset-x-netlist``)
   * - DRC, routing, LVS
     - no marker, short or open
     - none
     - 5 router markers on M2 (open); DRC and LVS clean
     - none
     - none
     - S20; S17
   * - Die and pins
     - one slot: 282.42 x 191.16 um, pins of ``dte_fix``
     - as ``dte_fix`` (``[frozen]`` ports, pins, pin order, outline)
     - as ``dte_sp`` (``[frozen]`` base layers, clock tree, M8, M9, V8)
     - as ``dte_fix`` (``[frozen]`` ports, pins, pin order, outline)
     - as ``1g`` (``[frozen]``, tree and placement too)
     - S20; S17
