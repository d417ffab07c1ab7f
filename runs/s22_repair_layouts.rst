Run S22: every revision laid out again after the set count change
==================================================================

Commit 1791e5e changed the RTL of every revision (``dte_bank``: the count of queued sets drops the
sets that a read merges in the cycle of that read; run W2 and Design review CR-1). Run S22 laid the
revisions out again from it on a clean clone, with the flow changes that the new layouts needed,
and signed off the revisions to hand off. It ran as separate make calls in one clone, each step of
``make signoff`` by its own target, because the views had to be committed between the layouts and
their sign-off (``[[rebuilt]]`` compares with the committed copies) and because three flow faults
showed on the way. Four jobs a sign-off run, at most two sign-off runs at once.

What the new layouts showed, in order
-------------------------------------

1. The sp layout's patch (``make eco_sp-patch``) stopped on a combinational loop: a mend reused a
   gate copied for an earlier mend that lay in the fanout of the net being replaced. Commit 1f44f12:
   such a copy is made again under a name of its own.
2. The eco_1g patch kept ``u_obs_dev.dev_wr_hold`` different in the proof from attempt 6 to its
   last, 12, and the layout step failed. Commits 1f44f12 and e4a0d37: when the proof finds the same
   set of points different in two attempts in a row, no mend may reach them and their cones are
   copied from the revised netlist. (The first form of the rule, on points found twice in a row,
   caught early points too and gave a patch of 1,105 cells; it was stopped.)
3. The recovery of ``lp`` stopped at its first window with 165 endpoints below their floor and no
   swapped cell on their paths. Commit eb6a9d6: the side-input and database-name look-ups of the
   1 GHz grade hold at every grade (Design review HZ-4, HZ-5).
4. The first sign-offs of ``dte_1g`` and ``dte_lp`` failed: the 900 MHz base, sized from its
   netlist, had shrunk to a die of 281.232 um instead of 282.42 um, so ``dte_1g``'s ``[frozen]``
   pins, pin order and outline against ``dte_fix`` failed, and the router had left 1,589 markers and
   251 opens in the base (``dte_lp``: routing, LVS and parasitics failed). Commit 4ba29fc: every
   layout takes the slot's outline and pins; the base in the slot routes with 0 markers.

The spare plan was made again from the patch on an sp layout of the new 1.1 synthesis (commit
38bd3a8); the patch on the layout that this plan gives fits its cluster (205 cells). The views of
each signed-off revision were written from its layout (``make views-update-X``) and committed before
its sign-off.

Layouts
-------

Flow figures at SS (``reports/final.rpt``; the base's and ``fix``'s worst paths are the flow-only
``scan_en`` paths, which sign-off holds at 0 in the functional mode).

============== ========== ======================== =========================================
Layout         Commit     Setup / hold WNS (ps)    Notes
============== ========== ======================== =========================================
``dte``        4ba29fc    -8.8 / +11.7 (FF)        slot outline, 0 router markers; real paths +86.6
``eco``        4ba29fc    -3.9 / +11.9 (FF)        patch of 371 cells added, 208 removed (6 attempts)
``fix``        4ba29fc    -8.6 / +11.7 (FF)        patch of 3 cells added, 6 removed
``eco_fix``    4ba29fc    as ``eco``               patch of 3 added, 6 removed
``lp``         4ba29fc    -8.3 / +11.8 (FF)        12,779 cells resized
``eco_lp``     4ba29fc    -2.5 / +12.1 (FF)        12,907 cells resized
``1g``         dd67304    +7.7 / +7.1 (FF)         rebuilt on a clean clone of e217f73: same DEF
``1g_lp``      dd67304    see sign-off             8,403 cells resized
``eco_1g``     e4a0d37    -37.4 / +7.1 (FF)        patch of 177 added, 77 removed (12 attempts)
``eco_1g_lp``  e4a0d37    -37.1 / +7.1 (FF)        8,162 cells resized
``sp``         e4a0d37    +8.1 / +25.0             plan of commit 38bd3a8
``sp_lp``      e4a0d37    +9.7 / +15.3 (FF)        9,073 cells resized
``eco_sp``     e4a0d37    -403.2 / +15.3 (FF)      metal-only change, 493 nets rerouted
============== ========== ======================== =========================================

The commits after each layout change nothing that the layout reads but the settings' 900 MHz
values, the patcher's rules for a stubborn point (not met by ``sp``'s patch) and the views; the
``1g`` DEF rebuilt on a clean clone of commit e217f73 equals the one of this run (``sha256sum``
cd769ac8a78e...).

Sign-off
--------

Each step ran ``make X-checks`` (views, the sign-off command with ``--record``, every project
check of the revision) on the commit that held the revision's committed views.

.. code-block:: text

   SIGNOFF PASS dte_lp: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte_eco_lp: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte_1g: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte_sp: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF FAIL dte_eco_1g (not signed off): 27 passed; failed: frozen; open: slack; not applicable: lock, antenna, levels, faults, record

   guard band: derived 10 ps (1g, eco_1g route timing), 12 ps (sp); the recoveries use 25 ps

Every project check of the four passed revisions passed (scan shift of 16 chains, four-state reset,
equivalence, recovery rules, power and idle on two seeds, SLVT share, outline, clock table).

================== ============== ============== ============== ==============
Figure             ``dte_lp``     ``dte_eco_lp`` ``dte_1g``     ``dte_sp``
================== ============== ============== ============== ==============
Setup WNS SS (ps)  +27.0          +27.4          +17.1          +26.8
Hold WNS FF (ps)   +9.9           +10.2          +5.9           +15.3
Within 10/35 ps    0 / 64         0 / 64         0 / 179        0 / 53
Load copy rate     98.18%         98.18%         99.03%         98.18%
Leakage SS (uW)    176.29         179.66         173.94         202.90
Leakage less       70.2%          70.2%          49.7%          54.8%
Idle SS (TT)       5.17% (3.48%)  5.19% (3.47%)  4.99% (3.56%)  6.08% (4.29%)
IR drop            1.11%          1.11%          1.03%          1.06%
================== ============== ============== ============== ==============

``dte_eco_1g`` was timed at sign-off before its recovery (``make eco_1g-route-timing``, for the
1 GHz guard band): setup -20.7 ps at SS, hold +5.7 ps. Its sign-off on commit
e217f73: setup -20.3 ps at SS on one endpoint (``u_obs_dev.dev_seen_addr[27]`` to
``u_issue.free_slots[7]``), open by its row in ``signoff/pending``; hold +5.7 ps at FF;
``load_copy_rate_pct`` 99.03%, final-pass copy rate 96.94%. Its ``[frozen]`` check failed because
``signoff/dte_eco_1g.toml`` still held the except list of the earlier patch (77 placement changes
not listed, 6 listed names without a change); ``eco/frozen.py --write`` rewrote that list, and those
of ``dte_fix`` and ``dte_eco_fix``, from the new patches after the run, and ``dte_eco_1g`` was not
signed off again.

The flow's base-flavour passes of the ECO (``flow/eco.tcl``, four a round, three rounds) still
swapped cells in their last pass of each round, and the worst path still holds RVT base cells
(``_084617_`` AO32x1, ``_084618_`` AO33x2, ``_085351_`` AND5x1); that, and a patch that mends the
free-slot count at its own adder, are the next steps for this revision.

Memory peaked at 44.8 GB of 47 at 20:37, with two sign-off runs starting beside two patch runs and
a timing run; later steps kept other work beside the two sign-off runs small. A CI run on a clean
clone of commit ad45d09 (``make ci`` with three jobs a sign-off run, beside two sign-off runs)
passed in 2,431 s.

Not run in S22: the sign-off of ``dte``, ``dte_eco``, ``dte_fix``, ``dte_eco_fix`` and
``dte_eco_sp`` (their views in ``views/``, ``views/final``, ``views/fix``, ``views/final_fix`` and
``views/final_sp`` stay those of their last sign-off, before the change); the 900 MHz guard band
(``make guard-band``, which reads the sign-off of ``dte_fix`` and ``dte_eco_fix``); the spare guard
band and the mask list of ``dte_eco_sp``.
