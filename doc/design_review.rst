Design review
=============

The plan was reviewed twice before design work, and each review worked concrete cases through it.
Every finding below held for the plan as written (DR for the first review, R2 for the second). The fix
is part of the Specification and the Interface document, and the last column names the test or run
that covers it. Bench runs are runs of the top-level testbench, named by their ``+test`` argument, and
model runs are the runs of ``make model`` described in Protocol models. "Passes" means the run passed
in Verilator on the RTL, with the bench's default seed for that run.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With registered ports an entry lives the 32-cycle round trip plus about four engine cycles. At
       32 entries the copy rate is 32/36, and ``copy_rate_pct`` reads about 89.
     - The entry loop is counted exactly (k = 4). ``IN_FLIGHT`` is at least 32 + k, default 36, and is
       then set in [36, 48] nearest 48,000 cells.
     - ``+test=workload`` passes, ``FIGURE copy_rate_pct`` 100.00. The same run of the top-level
       bench at 35 and 34 entries (``make in-flight``, in CI) passes and copies 97.23% and 94.45%,
       which are 35/36 and 34/36 (run S9).
   * - DR-2
     - serious
     - Root gates are closed while disarmed, so no clock edge reaches the synchronous resets behind
       them. Port valids and ``dev_wr_hold`` keep their power-up values, and the CXL FIFO pointers start
       apart at ARM.
     - Each root enable is forced on while its own domain's reset is active. A gate closes only after
       its port valids and ``dev_wr_hold`` are low.
     - ``+test=rearm`` (reset while disarmed, ARM, first host writes checked) passes. The four-state
       reset testbench (``make reset-x``, ``tb/dte_reset_x_tb.sv``) starts the whole block from X and
       passes its five cases on the RTL in CI and on the routed netlist of each revision in
       ``make signoff`` (run S7). It found marker bit 49 unknown after a power-up with the core reset
       alone, and the integration notes require both resets at power-up.
   * - DR-3
     - serious
     - Final revision: headers rebuilt from a page queue and a running line count mislabel a restarted
       page, and its last lines go out as the first lines of the next page.
     - ``dte_issue`` pushes a header record at each page start, and ``dte_copy`` labels lines by slot.
       A restart is one more record.
     - Every bench run checks every header, and all twelve pass. Final revision (``eco/``): runs
       ``+final=copy`` and ``+final=random`` restart pages and check every header.
   * - DR-4
     - serious
     - Final revision: a restart recalls and reads line 0 again while the controller still holds the
       device write that caused it, so the copy gets the old data.
     - A pending restart allocates line 0 again no earlier than C cycles after ``dev_wr_hold`` falls
       and C cycles after the write that caused it.
     - Final revision: run ``+final=held`` (a write held in flight, restart after the hold falls)
       and ``+final=copy``, which fails without the wait after the write. Line model:
       ``line_final`` passes, ``line_plan_restart_wait`` fails without the wait after the write.
   * - DR-5
     - serious
     - A write observed while ``dev_wr_hold`` is high for another line is not yet committed when its
       page is claimed and read, so the copy is stale and the bit is clear.
     - The controller's side of the hold contract is stated (in-order commit, C-cycle bound). No line
       is allocated while the hold is high or for C cycles after it falls. A new line is matched
       against the device write of the cycle before it, and waits one cycle if the write of two
       cycles before hits it.
     - ``+test=hold`` with a memory that commits late passes. Line model: ``line_base`` passes,
       ``line_check_recall_wait`` fails without the wait after the hold.
   * - DR-6
     - serious
     - A page written at least once per page copy keeps its word dirty. The scan re-reads the word and
       finds the same page, so the pass never ends and no marker comes.
     - The scan position is a word and a bit, and the find-first is masked to the bits above the last
       claimed bit.
     - ``+test=hot_page`` (pass ends, marker appears) passes. Bank model: ``bank`` passes (claims
       rise within a pass, every pass ends).
   * - DR-7
     - serious
     - The buffer holds exactly the 512 data bits, so a read error leaves no trace and the line goes
       out as good data.
     - A 128-bit error flag beside the buffer, written and read with its slot, sets the error bit of the
       line's header and of the marker.
     - ``+test=read_error`` (errors on chosen lines, out of order) passes.
   * - DR-8
     - serious
     - With ``bank = word mod 12`` every page stride of 32 MB or more uses three banks. At full rate
       each needs 1.26 RAM slots a cycle, and the log rate falls to about 79%.
     - Skewed map, ``bank = (word mod 12 + word div 12) mod 12``. Strides from 32 MB to 2 GB reach at
       least nine banks.
     - ``+test=stride`` passes, ``FIGURE stride_log_rate_pct`` 100.00. ``+test=workload`` passes,
       ``FIGURE log_rate_pct`` 100.00.
   * - DR-9
     - serious
     - The SRAM views are typical only. A 10% derate understates read and setup at SS, and the
       set-merge-claim loop would miss by about 94 ps.
     - The SDC derates the macros' late arcs by 1.45 at SS. Figures on SRAM paths are estimates.
     - Runs P4, R1 and S7 in runs/: with the 1.45 derate the worst ``core_clk`` path is a bank's RAM
       read through the find-first, +45.2 ps placed (P4), and sign-off's slack check passes at every
       corner of both revisions (S7). Estimates, since the SRAM views are typical only.
   * - DR-10
     - minor
     - Observe pins at x 150 to 168 um sit against the last bank, with no room for a port register.
     - Observe pins at x 170 to 185 um.
     - The floorplan check (``make check_floorplan``) passes on the placement of every CI run (observe
       pins at x 170 to 185 um, last bank ends at 162.5 um), and ``make check_floorplan_bad`` shows
       that it fails on a layout with the pins moved.
   * - R2-1
     - serious
     - A device write to an unclaimed page is not held and may commit C cycles late. Its page is
       claimed and line 0 read before the commit, so the copy is stale and the bit is clear.
     - No line of a page is allocated until C cycles after its bit was cleared by a claim, or after the
       ARM clear for pass 0. The countdown runs in the two-page claim queue.
     - ``+test=hold`` (writes to first lines around their claim, late commits) passes. Line
       model: ``line_base`` passes, ``line_plan_countdown`` fails on the plan as written.
   * - R2-2
     - serious
     - Final revision: a device write hits a line of page A still in flight after the sequencer has
       moved to page B. The restart looks at the current page, so A is not restarted and the write is
       lost.
     - In the final pass of the ECO, a page stays current until its last read data is accepted, and
       any device write to it until then restarts it.
     - Final revision: run ``+final=tail`` (hits after the last allocation), which fails when the
       page is released at its last allocation. Line model: ``line_final`` passes,
       ``line_plan_page_release`` fails on the plan as written.
   * - R2-3
     - serious
     - Steady sets that rotate over words of one bank take every RAM slot, because sets have priority.
       The scan read is never granted and the pass never ends.
     - Starvation guard: a waiting scan read is granted after at most four set operations in a row.
       The set queue is sized for that delay.
     - ``+test=hot_page`` (one bank kept busy during a pass) passes. Bank model: ``bank`` passes,
       ``bank_plan_priority`` fails on the plan as written.
   * - R2-4
     - serious
     - A held device write sits ahead of the host write-back that the recall needs, in a controller
       with one ordered write queue. The recall never completes and the hold never falls.
     - Host writes, recall write-backs included, are never held and never wait behind device writes.
     - ``+test=hold`` (recall write-backs while the hold is up) passes. Line model: ``line_base``
       passes, ``line_plan_write_order`` deadlocks with one ordered write queue.
   * - R2-5
     - serious
     - ``dev_wr_hold`` gates commits only, so a controller may keep presenting writes. The set queue
       overflows and a set is lost without a flag.
     - ``dev_wr_valid`` is low from the third hold cycle until the hold falls (N = 2), and the queue
       keeps room for the writes that arrive before. The RTL asserts that the queue never overflows.
     - ``+test=stride`` (one bank's queue filled, hold must rise and fall) passes. Bank model:
       ``bank`` passes, ``bank_check_queue`` overflows at a depth one short of its bound.

Layout review
-------------

The routed layout of run S4 was read again as chip integration reads a block before it accepts it
(LR for this review). The fixes are in the constraints, the sign-off configurations and the flow's
reports, and run S7 covers them for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LR-1
     - serious
     - The sign-off power run has no window, so it averages the whole workload test (power-up, the
       ARM clear, the idle stretch and both passes). Its power and the static IR drop judged at it are
       not the full-load figures, and the project's own power check gives a second, different
       full-load figure (SS, cells only).
     - Both sign-off configurations set the power window to the workload test's full-load stretch
       (``load_start_ns`` to ``load_end_ns``). The power table gives full load and disarmed idle at TT
       and at SS from the same windows, split by group, and the run record explains the differences
       between the two sources.
     - Run S7: sign-off ``power`` and ``ir`` of both revisions in the window, and ``make power-table``
       on both layouts.
   * - LR-2
     - serious
     - ``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, so no sign-off mode
       times its tree to about 9,600 scan-enable pins or the test enables of the three root clock gates.
       A slow ``scan_en`` network would fail the first capture or shift cycle on the tester.
     - The shift mode leaves ``scan_en`` free, so the shift paths, the functional paths at 10 ns,
       the ``scan_en`` network and the gating checks of the root gates are all timed. ``scan_en``
       reaches the flops of both clocks, and a 2.5 ns budget against one clock cannot meet the 1.0 ns
       crossing bound into the other, so the pin is bounded at 1.0 ns to every scan-enable and
       test-enable pin, as the reset pins are. The tester changes it only with both clocks stopped,
       which the integration notes state. The layout flow times it free at the functional budget,
       which is tighter.
     - Sign-off slack, constrained and crossings in the shift mode, both revisions (S7). A first
       try with the budget against both clocks and false paths between the copies failed the
       constrained check on the S4 layout, and this form was then run there.
   * - LR-3
     - minor
     - The clock tree's insertion delay and skew appear only in stage logs, and the integration notes
       gave 183 to 232 ps from the timing models. The parent balances its interface registers against
       these figures, per branch and per corner.
     - ``make clock-table`` reads the routed database, one corner a session, and gives each clock and
       root-gated branch with sinks, buffers, levels, insertion delay, skew and the SRAM clock pins
       against their own registers. ``make clock-table-compare`` holds the final revision's tree to
       the base's.
     - Run S7: tables of both revisions, in the Integration document. ``make clock-table-bad``
       shows the comparison fails on a branch that lost sinks or moved.

Release 1.1 review
------------------

Release 1.0 was read again as chip integration reads it (RR for this review). Both items are taken
into release 1.1, whose fix is an ECO on each routed 1.0 database.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-1
     - serious
     - An out-of-range write taken by a port register in the last cycles before the log or host
       gate closes after the final marker waits there and is counted in the first marker after the
       next ARM, so the counts of all markers do not add up to the writes observed while armed. The
       marker edge case (``+test=rearm``, six rounds of writes on both ports in every cycle from two
       before to three after the final marker's transfer and the ARM transfer, host writes running
       on for eight more cycles after the final marker, past the host gate's last edge, and an
       out-of-range line on each idle port's address) reads ``FIGURE out_of_range_miscount 12`` on
       the 1.0 RTL of both revisions.
     - The port registers of ``dte_obs_dev`` and ``dte_obs_host`` take a write only while armed in
       their own domain (``eco/fix/rtl.patch``). The Interface document's Markers section gives,
       per port and cycle, which marker counts each write, and the reference model follows it with
       an exact count in the edge case.
     - ``make fix-case-bad`` and ``make eco_fix-case-bad`` (must fail on 1.0, in CI), and the
       benches of both 1.1 revisions (``ci-fix``), where the edge case reads a miscount of 0.
       ``make fix-mutants`` and ``make eco_fix-mutants`` (in CI): six mutants of the added logic
       (the armed term stuck at 1 or inverted, the AND made an OR, on each port), each caught by the
       edge case run. With the first edge case, which stopped the host writes at +3 and drove 0 on
       idle addresses, the host's stuck-at-1 and OR mutants survived; the host tail and the idle
       address were added to catch them. The sign-off command's mutant draw on both 1.1
       configurations passes its bars (28 of 30 and 18 of 20 in both, run S10); the two root gate enables stuck on, which
       1.0 caught, now survive because the fix hides them at the ports (Specification,
       Verification).
   * - RR-2a
     - serious
     - The idle figure came from the 2 us after power-up with both observe ports quiet. In the field
       both ports write at full rate while the engine is disarmed after a migration, and whatever
       that traffic toggles, or a migration leaves enabled, was left out.
     - The workload run ends with a disarmed window after the final pass, marker and disarm, with both
       ports at the load window's rate on 44 pages and the command port quiet
       (``eco/fix/workload.patch``). The power check judges that window against full load at SS,
       with TT and the quiet window beside it.
     - ``make power-idle`` on all four layouts (run W1 on the 1.0 layouts), and
       ``make power-idle-bad``.
   * - RR-2b
     - serious
     - The power table's activity was four-state: about 36,500 of 78,000 nets stayed unknown for
       more than half of the idle window, and 15,500 in the load window.
     - Registers without reset start from seeded values in the gate-level runs, and the SRAM
       models fill their contents and read ports from the same seed. The check gives the share of
       nets left unknown in each window and fails above 2%.
     - Run W1: 0 of 78,077 nets unknown in every window of the base. ``make power-idle-bad`` fails on
       a case with 6.4% unknown.

Release 1.2 hazards
-------------------

Release 1.2 changes cell masters on both routed 1.1 databases to recover leakage (Specification,
Release 1.2). The recovery's hazards are listed with the LP prefix, and the tests written for the
mutants that survived the 1.0 and 1.1 benches with the MT prefix.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LP-1
     - serious
     - A synchronizer flop moved to a higher threshold voltage resolves metastability more slowly,
       so the MTBF of every crossing that it serves falls, while timing still passes.
     - Both flops of every ``dte_sync`` (``meta_q`` and ``q``, 34 flops) are a kept class, with the
       clock tree and its gates.
     - ``make lp-recovery-check`` fails on any swap of a kept class and shows the class unchanged in
       leakage; ``make recovery-check-bad`` (in CI) shows it fail on a swapped clock cell. Runs L1
       and S13: 0 synchronizer and 0 clock cells resized.
   * - LP-2
     - serious
     - Swaps by slack leave many endpoints just above the band that the flow keeps. Where sign-off
       reads a path worse than the flow does, a whole wall of such paths fails at once.
     - The band is derived endpoint by endpoint from the flow's and sign-off's timing of the 1.1
       layouts (25 ps, the largest excess rounded up), and the recovery check counts the endpoints
       under 10 ps, under the band and within 10 ps above it.
     - ``make guard-band`` in make signoff (fails if the setting is under the derived band),
       ``make guard-band-bad`` in CI. Sign-off slack of both 1.2 revisions at SS (runs L1, S13).
   * - LP-3
     - moderate
     - A flop's clock pin capacitance differs by flavour, so swapped flops move the arrivals of
       their leaf although no cell of the tree changes, which can cost hold or skew.
     - Hold is judged at FF in its own session after the swaps; a failing path whose own cells
       were not swapped steps back the swapped flops on its launch and capture leaves. The clock
       table of each 1.2 revision must match its 1.1 tree within 3 ps.
     - ``make clock-table-compare`` on both 1.2 layouts (largest move at SS and FF 0.0 ps in
       ``dte_lp`` and 0.1 ps in ``dte_eco_lp``, runs L1 and S13), hold at FF in sign-off.
   * - LP-4
     - serious
     - The port registers and the buffers beside them carry the interface budgets, which follow the
       tree's mean arrival. A slower port register or buffer takes from a budget that the parent
       has already been given.
     - Port paths are endpoints like any other, with the same floors, and the guard band's largest
       excess lies on a port path, so it sets the band. Sign-off judges every port budget at the
       locked limits.
     - Sign-off ``slack`` on both 1.2 revisions (runs L1, S13).
   * - LP-5
     - moderate
     - The fill beside a swapped cell keeps its 1.1 implant, so a swapped cell can stand between
       fill of its old flavour and form a narrow implant region.
     - The DRC deck on the GDS judges the implant rules. Fill would be redone around swapped cells
       only for a class of error that a stock block does not have.
     - Sign-off ``drc`` on the GDS of both 1.2 revisions (runs L1, S13).
   * - MT-1
     - moderate
     - The log gate's enable stuck on survives the 1.1 bench: while disarmed the device port
       register takes no write, so the extra edges reach no port. Only power changes.
     - ``dte_gate_tb`` wraps the design's bench and binds a watch into each root clock gate cell,
       which fails when a gate passes an edge more than 8 cycles into a disarmed stretch.
     - ``make mutant-tests`` (in CI): caught on ``dte_fix`` and ``dte_eco_fix``. An extra bench of
       the 1.2 configurations, so the command's draw counts it, except in a release run, which
       counts the design's own bench alone (28 of 30 and 18 of 20 in run S14). It runs on the RTL and the mutant
       check's netlist, not on the routed netlists, whose gates are other cells.
   * - MT-2
     - moderate
     - ``host_enable`` stuck at 1 survives the 1.1 bench for the same reason on the host port.
     - The same gate watch, on the host gate.
     - As MT-1.
   * - MT-3
     - moderate
     - The address match of one bank entry stuck at 1 puts a set into the word being read, but only
       when sets to two words of one bank are queued during a read of a third.
     - ``dte_directed_tb +case=queue_merge`` queues such sets during a scan read of the same bank
       and checks every copied page against the region.
     - ``make mutant-tests`` (in CI): caught on all four 1.0 and 1.1 revisions.
   * - MT-4
     - minor
     - The claim grant counting the bank being taken delays the next take by a cycle. No request
       moves, since the page waits behind a copy of at least 1,024 cycles, but the claim order
       changes, which the Interface leaves free.
     - ``dte_directed_tb +case=claim_order`` holds the arbiter's own order for a set of finds one
       and two cycles apart.
     - ``make mutant-tests`` (in CI): caught on all four 1.0 and 1.1 revisions. The case pins the
       arbiter's cycle order, so a new arbiter that keeps the interface may need a new expected
       order.
   * - MT-5
     - minor
     - Bit 2 of the claim queue's wait count inverted on its move into slot 0 survives the draw of
       the ``dte_eco`` revisions; the command's proof of equivalence is undecided.
     - A written argument (Specification, Verification): the count ends long before the sequencer
       can take the next page, so no port can differ.
     - ``make mutant-tests`` (in CI): the ``claim_countdown`` case passes with the unmutated run's
       trace of every output on all four 1.0 and 1.1 revisions.

Release 1.3: the 1 GHz grade
----------------------------

The plan of the 1 GHz speed grade (Specification, Release 1.3) was reviewed before layout (SG for
its findings), and the hazards of laying the block out at a tighter clock are listed with the HZ
prefix, among them one found while the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - serious
     - The final revision's claim-queue paths close with +42.0 ps in sign-off and +14.4 ps in the
       flow at 900 MHz, so they are about 69 ps short at 1 GHz, inside an ECO of at most 400 cells
       with the tree frozen. A recovery before the ECO would leave their cells already swapped to
       RVT.
     - The budgets are derived first (Specification, Budgets at 1 GHz). The ECO runs on the routed
       ``1g`` database before its recovery, and may step base cells on failing paths one flavour
       faster in place; the recovery comes last on both revisions.
     - Runs G1 and G2: with base cells held the ECO left -82.0 ps; with flavour swaps in place it
       closed at +12.1 ps in the flow. Sign-off setup of ``dte_eco_1g`` and its ECO-size goal
       (run S15).
   * - SG-2
     - serious
     - Agents answer in ns: a pair that meets 32 cycles at 900 MHz takes 36 at 1 GHz, and 36
       entries then copy 36/40 = 90% of a line a cycle.
     - ``IN_FLIGHT`` = 40 in the grade (``grade/in_flight_40.patch``), and a workload run with
       36-cycle agents.
     - ``make agents-36`` (in CI): 100.00% at 40 entries; ``make agents-36-bad`` (in CI): 90.01%
       at 36 entries, which must fail the 95% rate.
   * - SG-3
     - serious
     - A die of 285.0 x 189.4 um passes the area goal yet misses the slot, and no limit holds a
       pin.
     - The grade's flow takes the 1.x outline as it stands and places every signal port from the
       slot's table (``grade/slot_pins.tsv``, written from the routed ``dte_fix`` layout), and
       ``[frozen]`` in ``signoff/dte_1g.toml`` keeps ports, pins, pin order and outline against
       that layout.
     - Sign-off ``frozen`` of ``dte_1g`` (run S15). A first layout placed its pins by the placer and
       failed that check with 1,270 pins moved (run G1); the table fixed it.
   * - SG-4
     - minor
     - ``scan_en`` timed free at 1 GHz reads 49 to 75 ps short on paths that sign-off never times at
       speed.
     - The grade's flow bounds ``scan_en`` as the shift mode does (``SCAN_EN_FREE=bound``).
     - The flow's stage guards in CI (``ci-1g-place``); sign-off ``slack`` in both modes on both
       revisions (run S15).
   * - SG-5
     - minor
     - SRAM loads of 3 and 4 mW are 900 MHz figures.
     - 3.33 and 4.44 mW in ``signoff/dte_1g.limits.toml``.
     - Sign-off ``power`` of both revisions at those loads (run S15).
   * - HZ-1
     - serious
     - The set-merge-claim loop through the bank RAMs has 576 ps for logic and wire at 1 GHz,
       against 687: a RAM's read data through merge, find-first and clear to its own write data.
     - Budgeted (Specification, Budgets at 1 GHz); synthesis at 1.000 ns and the flow's repair at
       every stage; the banks keep their channels and fences.
     - Synthesis estimate +4.1 ps on the worst bank loop; sign-off setup of both revisions, whose
       worst paths include RAM write data (run S15).
   * - HZ-2
     - moderate
     - The root clock-gate enables come from flops at the leaves of the ungated tree into gates at
       its root, so they lose the tree's insertion from a period that is 111 ps shorter.
     - The enables are timed as any path, with the ICG's setup, in both modes.
     - Sign-off ``slack`` and ``clocks`` of both revisions (run S15).
   * - HZ-3
     - moderate
     - More SLVT and LVT cells at 1 GHz shorten the fast corner's clock-to-output, so hold at FF
       has less room.
     - The flow repairs hold at FF with the same margin as at 900 MHz, and the recovery keeps hold
       above its floor at FF after its swaps.
     - Sign-off hold at FF of both revisions (run S15): +1.0 ps in the first full sign-off of the
       grade (run G3), the thinnest of any revision.
   * - HZ-4
     - serious
     - The recovery at a tighter clock finds more endpoints near its band, and a failing path that
       no swapped cell explains stops it. At 1 GHz it stopped: the swap record is keyed by the
       database's names, which escape brackets, and the timer's are not, so a swapped flop inside
       ``g_bank[5]`` never explained its own path.
     - The recovery escapes the names (``recover_db_names``) and looks three gates behind side
       inputs (``recover_side_depth``), at every grade since the set count change. The guard band is
       derived on the grade's own layouts and must be at least 10 ps.
     - ``make 1g_lp-recovery-check`` and ``make eco_1g_lp-recovery-check``, ``make guard-band-1g``
       (run S15).
   * - HZ-5
     - minor
     - The 1.2 recovery at 900 MHz has the same name look-up: a swapped cell whose name holds a
       bracket never explains a failing path there either, and the loop steps back other cells of
       the path instead.
     - Mended with the set count change: on the new 1.1 layout the 900 MHz recovery stopped at its
       first window with 165 endpoints below their floor and no swapped cell found on their paths,
       so both settings of HZ-4 now hold at every grade.
     - ``make lp-recovery-check`` and ``make eco_lp-recovery-check`` (run S22).
   * - HZ-6
     - serious
     - On the ``1g`` layout after the set count change, tens of paths from the hazard compare meet
       at ``u_issue.free_slots[7]`` of ``eco_1g``. The ECO's flavour passes took the worst path of
       each endpoint only and left -37.4 ps in the flow (-20.3 ps at sign-off); with those passes
       mended, the recovery's settling, also one path an endpoint a round, stopped after 40 rounds.
     - Each flavour pass takes every path under the margin to an endpoint, up to eight passes a
       round; from its 20th round a settling step of the recovery steps back every path under the
       floor to a failing endpoint (Specification, The ECO at 1 GHz and The plan of the recovery).
     - ``make eco_1g-final``, ``make eco_1g_lp-final`` and the sign-off of ``dte_eco_1g`` (run S23).
   * - HZ-7
     - serious
     - The netlist patcher walks sets of names in Python's hash order, which is drawn anew each run,
       so the same netlists gave patches of different sizes (371 and 373 cells at 900 MHz; 119
       against the recorded 177 at 1 GHz) and no recorded ECO layout was sure to rebuild. The port
       buffer step failed on the clock record of a new flop, hidden by the pipe into its report.
     - The patcher runs under one fixed hash seed; the port buffer step reads the record and its
       failure stops the target (Specification, The ECO at 1 GHz).
     - Seeded runs of every patch against its record, and ``eco_1g`` laid out and signed off again
       from the seeded patch (run S23); ``make frozen-bad`` for the port buffer step's bad input.
   * - HZ-8
     - serious
     - On the 900 MHz base laid out after the set count change, the proof found the same 83 points
       different in attempts 2 to 5: three mends in the logic of ``page_ready`` (its allocate and
       current-page terms) fitted the simulated patterns but not the proof. The rule for stubborn
       points then copied the input cones of about 95 claim and issue registers, and the
       final revision's ECO added 498 cells against at most 400 (run S23).
     - The final revision's patch takes two rules of the patcher: before points become stubborn,
       the mend that reached most of them is blocked, one an attempt; and a changed net of a copied
       cone is built from its old counterpart and one glue gate where that is cheaper than copying
       its gate (``--block-mends``, ``--local-mends``; Specification, Final revision).
       The other patches are made without them and come out as recorded.
     - ``make eco-final`` (278 cells added by the patch, proved in 8 attempts), the layouts of
       ``eco_fix`` and ``eco_lp`` on it, and the sign-offs of ``dte_eco``, ``dte_eco_fix`` and
       ``dte_eco_lp`` (run S24); the ``eco_1g`` patch without the rules equals its record.

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

The plan of one base-layer set with spare cells, and the final revision as a metal-only ECO on it
(Specification, Release 1.4), was reviewed before layout (SP for its findings), and the hazards of
this step continue the HZ rows.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - serious
     - The queue-head compare (19 XOR-type gates, seven new stages) drawn from a generic grid adds
       60 to 115 ps of wire delay, against the 14.4 ps that the 1.0 ECO reached in the flow only by
       resizing 22 cells and adding 13 buffers.
     - The cluster is sized from the mapped patch and placed at the base cells that read its logic,
       and the base-layer set is final only when the change closes.
     - Runs SP1 to SP3 and the sign-off of ``dte_eco_sp`` (S20). Not closed: the change misses setup
       at SS by 285.7 ps in the flow after three plans, and stands in ``signoff/pending``.
   * - SP-2
     - serious
     - The recovery takes every LVT spare (open output, slack 1e9), and either stops on
       ``dont_touch`` or swaps them to RVT, about 70 ps on the head path.
     - Spares are a kept class of the recovery, beside the paths of the change (``eco_path``), and
       the recovery check fails on a swapped spare by class and by name.
     - ``make sp_lp-recovery-check`` (S20) and its bad case in ``make recovery-check-bad`` (CI).
   * - SP-3
     - minor
     - Tied spare-flop data inputs stop the unconstrained-endpoint guard at placement and after the
       tree.
     - The guard counts spare flops' data inputs apart, and any other endpoint without a path still
       stops the run. The timer here reads a tie as a constant, so the flow's own runs list none.
     - CI's ``sp`` flow (``make ci-sp``) and ``make check_guards_spares_bad``, in which a spare flop
       and a register each lose their data input and only the register stops the guard.
   * - SP-4
     - minor
     - The kit has no 2:1 mux cell, so a change that needs one has no spare for it.
     - ``AO22x1`` in every group and in the cluster, a mux with an inverted select.
     - ``build/sp/pnr/spares.tsv`` against the placed layout; the change of record took 31 of the
       cluster's 42 ``AO22x1`` (S20).
   * - HZ-6
     - serious
     - The recovery runs before the change, so it can slow the base paths that the change will
       lengthen, after the plan was made on them.
     - Every gate on the paths into the changed registers and behind the base pins that the patch
       reads keeps its routed master (``flow/eco_keep.tcl``: 3,519 cells on ``sp``).
     - ``make sp_lp-recovery-check`` (S20): no ``eco_path`` cell swapped.
   * - HZ-7
     - serious
     - A router that reroutes beside held wires also moves its neighbours and the clock trunks, so
       the change would touch more than its own nets, and clock nets.
     - Every held net becomes special wiring in a scratch session, the touched nets alone are
       routed, and their wiring is spliced into the patched DEF. A clock net among the touched nets
       stops the change.
     - ``[frozen]`` of ``dte_eco_sp`` (``clock_tree``, ``base_layers``, M8, M9 and V8) and its
       bound on rerouted nets, the 496 touched nets (S20). The router left 5 markers between two
       touched nets and a held one in the cluster.
   * - HZ-8
     - moderate
     - 1,834 spares leak in every state, which raises the disarmed idle ratio.
     - Grid spares and spare flops are RVT, the cluster LVT; the leakage tables count the spares as
       a class of their own.
     - ``make power-table`` and the leakage table of ``dte_sp`` (S20).

Copy rate under logging load
----------------------------

The requirements ask for both rates at once: during a migration the engine copies while the tenant
writes. The bench's workload run measures the copy rate while both ports log at full rate on spread
pages (``load_copy_rate_pct``), and this fault (CR) was found by that figure.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - serious
     - Both ports write one line a cycle on 320 spread pages while pass 0 streams: the copy rate is
       85.73% at 900 MHz and 88.68% at 1 GHz. Each bank's count of queued sets took merged sets off
       one cycle late, so it reached the hold threshold with few sets queued, and each short hold
       stopped allocation for ``COMMIT_CYCLES`` after it (rule 9).
     - The count takes merged sets off in the cycle of their read and equals the queued sets
       (``dte_bank``, asserted). Queue depth, thresholds and the sizing argument stay.
     - The bench's ``load_copy_rate_pct`` goal of every sign-off configuration (at least 95%): 98.18%
       at 900 MHz; run W2 for three other loads at both grades.
