Runs
====

One row a run that decided something. Slacks are at the slow corner with 5% OCV; "ideal" means before
the clock tree. Area is standard-cell area without the 19,100.9 um2 of macros.

=== ============== ========================= ============ ============ ============ ======== ========== ============ ============
Run Commit         Stage reached             WNS (ps)     TNS (ps)     Hold (ps)    Overflow DRC        Cells        Area (um2)
=== ============== ========================= ============ ============ ============ ======== ========== ============ ============
P1  before 286ebdd placement, trial netlist  -2,305.7     -3,758,775   not run      not run  not run    128,518      15,353.3
P2  before 286ebdd placement, bank fences    not recorded -447         not run      not run  not run    not recorded not recorded
P3  before 286ebdd placement, SLVT in repair -18.4        not recorded not run      not run  not run    not recorded not recorded
P4  dc07aad        placement of record       +45.2        0            -4.9 (ideal) 0        not run    74,721       9,129.8
R1  c7f4cde        final, GDS                +105.7       0            +12.0 (FF)   0        0 markers  70,184       9,230.8
S1  c7f4cde        sign-off of R1            +108.4       0            +11.1        0        0          70,184       9,230.8
S2  b10dbaa        final and sign-off        +28.9        0            +8.3         0        38 markers 71,272       9,294.3
R2  2625fbe        final (grid, fill)        +25.4        0            +9.4 (FF)    0        24 markers not recorded not recorded
R3  547b6a6        final (pin access)        +36.7        0            +12.0 (FF)   8 (M6)   0 markers  70,246       9,282.4
S3  3840ee7        sign-off of R3            +46.3        0            +11.4        8 (M6)   0          70,246       9,282.4
S4  dc3d5d1        clean make signoff, PASS  +46.3        0            +11.4        8 (M6)   0          70,246       9,282.4
S5  43337e7        function checks of S4     not run      not run      not run      not run  not run    70,246       9,282.4
S6  7659eca        release run of S4, PASS   +46.3        0            +11.4        8 (M6)   0          70,246       9,282.4
E1  6a277d1        final revision ECO on S4  +42.0        0            +11.4        none     0          70,353       9,293.7
S7  935a59b        clean make signoff, base  +46.3        0            +11.4        8 (M6)   0          70,246       9,282.4
S7  935a59b        same call, final revision +42.0        0            +11.4        none     0          70,353       9,293.7
S8  7becce2        release 1.0, base, PASS   +46.3        0            +11.4        8 (M6)   0          70,246       9,282.4
S8  7becce2        release 1.0, final, PASS  +42.0        0            +11.4        none     0          70,353       9,293.7
S9  2f61113        bench at 34, 35 entries   not run      not run      not run      not run  not run    not run      not run
W1  97df69c        idle power under traffic  not run      not run      not run      not run  not run    not run      not run
F1  066c0ce        1.1 ECO, base + fix       +46.3        0            +11.4        none     0          70,243       9,282.2
F1  066c0ce        1.1 ECO, final + fix      +42.0        0            +11.4        none     0          70,351       9,293.5
D1  77bd71c        1.1 full sign-off, fix    +46.3        0            +11.4        none     0          70,243       9,282.2
D1  77bd71c        same, final + fix         +42.0        0            +11.4        none     0          70,351       9,293.5
S10 5a0de89        clean make signoff, base  +46.3        0            +11.4        8 (M6)   0          70,246       9,282.4
S10 5a0de89        same call, final          +42.0        0            +11.4        none     0          70,353       9,293.7
S10 5a0de89        same call, base + fix     +46.3        0            +11.4        none     0          70,243       9,282.2
S10 5a0de89        same call, final + fix    +42.0        0            +11.4        none     0          70,351       9,293.5
S11 5a0de89        release 1.1, fix PASS     +46.3        0            +11.4        none     0          70,243       9,282.2
S11 5a0de89        release 1.1, eco_fix PASS +42.0        0            +11.4        none     0          70,351       9,293.5
L1  b759f7c        1.2 recovery, fix + lp    +30.1        0            +11.5        none     0          70,243       9,282.2
L1  b759f7c        same, eco_fix + lp        +30.1        0            +11.4        none     0          70,351       9,293.5
S12 ae999df        make signoff, stopped     +30.1 (lp)   0            +11.4        none     0          70,243       9,282.2
S13 0831c72        clean make signoff, six   +30.1 (lp)   0            +11.4        none     0          70,243       9,282.2
S14 0831c72        release 1.2, lp PASS      +30.1        0            +11.5        none     0          70,243       9,282.2
S14 0831c72        release 1.2, eco_lp PASS  +30.1        0            +11.4        none     0          70,351       9,293.5
G1  52d8d08        1g place, own pins, ideal -51.4        -414.1       not run      not run  not run    74,275       9,133.2
G1  52d8d08        1g final (own pins)       +21.6 (flow) 0            +4.0 (FF)    none     0 markers  69,683       9,248.9
G1  ecdc925        1g final (slot pins)      +26.5 (flow) 0            +13.0 (FF)   none     0 markers  70,120       9,261.1
G2  ecdc925        eco_1g ECO, swaps         +26.4 (flow) 0            +13.4 (FF)   none     0 markers  70,234       9,272.9
G3  17df553        sign-off, dte_eco_1g      +24.3        0            +1.0         none     0          69,787       9,260.1
G3  17df553        sign-off, dte_1g (FAIL)   +24.3        0            +1.0         none     0          69,683       9,248.9
S15 2731daa        make signoff, 8, PASS 7   +25.5 (1g)   0            +11.4        none     0          70,120       9,261.1
S15 2731daa        make signoff, dte_1g      +25.5        0            +13.4        none     0          70,120       9,261.1
S15 2731daa        same, dte_eco_1g          +25.5        0            +13.9        none     0          70,234       9,272.9
S16 94d6e06        release 1.3, dte_1g PASS  +25.5        0            +13.4        none     0          70,120       9,261.1
S16 94d6e06        release 1.3, eco_1g PASS  +25.5        0            +13.9        none     0          70,234       9,272.9
S17 9aad44a        make signoff, 8 PASS      +25.5 (1g)   0            +11.4        none     0          70,120       9,261.1
S17 9aad44a        same call, dte_1g         +25.5        0            +13.4        none     0          70,120       9,261.1
S17 9aad44a        same call, dte_eco_1g     +25.5        0            +13.9        none     0          70,234       9,272.9
S18 9aad44a        release 1.3, dte_1g PASS  +25.5        0            +13.4        none     0          70,120       9,261.1
S18 9aad44a        release 1.3, eco_1g PASS  +25.5        0            +13.9        none     0          70,234       9,272.9
S19 77a6492        timing of 1.3 layouts     +25.5        0            +13.4 (FF)   not run  not run    70,120       not recorded
SP1 before 35fb596 ``sp``, first spare plan  -120.7 (ECO) -2,440       +28.1 (SS)   not run  3 markers  70,620       9,340.6
SP2 before 35fb596 ``sp``, second plan       -168.2 (ECO) -5,228       +44.1 (SS)   not run  6 markers  71,165       9,379.8
SP3 before 35fb596 ``sp``, budget, record    -285.7 (ECO) -4,347       +43.4 (SS)   not run  0 / 5      70,867       9,371.5
S20 da82499        release 1.4, dte_sp PASS  +24.4        0            +11.4        none     0          70,867       9,371.5
S20 da82499        dte_eco_sp OPEN           -255.2       -3,423       +10.4        none     5 markers  70,867       9,371.5
S21 1e12320        release 1.4, dte_sp PASS  +24.4        0            +11.4        none     0          70,867       9,371.5
W2  1791e5e        copy rate under load      not run      not run      not run      not run  not run    not run      not run
S22 4ba29fc        dte_lp PASS               +27.0        0            +9.9         none     0          69,587       9,135.0
S22 4ba29fc        dte_eco_lp PASS           +27.4        0            +10.2        none     0          69,877       9,166.4
S22 dd67304        dte_1g PASS               +17.1        0            +5.9         none     0          69,356       9,133.5
S22 e4a0d37        dte_eco_1g, route timing  -20.7        not recorded +5.7         none     0          not recorded not recorded
S22 e4a0d37        dte_sp PASS               +26.8        0            +15.3        none     0          70,638       9,256.5
S23 c72056d        eco_1g first, route tim.  +16.6        0            +5.3         none     0          69,511       9,149.7
S23 a790edf        dte_eco_1g first, PASS    +17.1        0            +5.5         none     0          69,511       9,149.7
S23 ebffe84        eco_1g seeded, route tim. +16.6        0            +6.9         none     0          69,489       9,147.4
S23 ebffe84        dte_eco_1g seeded, PASS   +17.1        0            +5.9         none     0          69,489       9,147.4
S23 4ba29fc        dte_fix PASS              +93.3        0            +10.3        none     0          69,587       9,135.0
S23 4ba29fc        dte_eco_fix PASS          +93.3        0            +9.8         none     0          69,877       9,166.4
S23 4ba29fc        dte_eco FAIL (498 cells)  +93.3        0            +9.9         none     0          69,877       9,166.4
S23 4ba29fc        dte PASS                  +93.3        0            +10.1        none     0          69,587       9,135.0
S24 4989060        dte_eco PASS (344 cells)  +68.2        0            +10.0        none     0          69,848       9,162.5
S24 4989060        dte_eco_fix PASS          +68.1        0            +10.0        none     0          69,848       9,162.5
S24 4989060        dte_eco_lp PASS           +25.7        0            +10.0        none     0          69,848       9,162.5
S25 7f8e4d1        make signoff, fix PASS    +93.3        0            +10.3        none     0          69,587       9,135.0
S25 7f8e4d1        same call, dte PASS       +93.3        0            +10.1        none     0          69,587       9,135.0
S25 7f8e4d1        same call, dte_eco PASS   +68.2        0            +10.0        none     0          69,848       9,162.5
S25 7f8e4d1        same call, dte_1g PASS    +17.1        0            +5.9         none     0          69,356       9,133.5
S25 7f8e4d1        same call, dte_eco_1g     +17.1        0            +5.9         none     0          69,489       9,147.4
S25 7f8e4d1        eco_sp layout, flow only  -429.4       -20,520.5    +15.3 (FF)   none     not run    70,638       9,256.5
=== ============== ========================= ============ ============ ============ ======== ========== ============ ============

Records: ``p1_trial_memories.rst``, ``p2_bank_fences.rst``, ``p3_repair_flavors.rst``,
``p4_place.rst``, ``r1_route.rst``, ``s1_signoff.rst``, ``s2_signoff.rst``, ``r2_grid.rst``,
``r3_pin_access.rst``, ``s3_signoff.rst``, ``s4_signoff.rst``, ``s5_bench.rst``, ``s6_release.rst``, ``e1_eco.rst``, ``s7_closing.rst``, ``s8_release.rst``, ``s9_in_flight.rst``, ``w1_idle_traffic.rst``, ``f1_fix_layouts.rst``, ``d1_fix_record.rst``, ``s10_four_revisions.rst``, ``s11_release.rst``, ``l1_recovery.rst``,
``s12_stopped.rst``, ``s13_six_revisions.rst``, ``s14_release.rst``, ``g1_layout_1g.rst``,
``g2_eco_1g.rst``, ``g3_recovery_1g.rst``, ``s15_eight_revisions.rst``, ``s16_release.rst``, ``s17_eight_revisions.rst``, ``s18_release.rst``, ``s19_paths_1g.rst``, ``sp1_spare_plans.rst``,
``s20_spare_signoff.rst``, ``w2_load_copy.rst``, ``s22_repair_layouts.rst``, ``s23_eco_1g_closing.rst``, ``s24_eco_patch.rst``, ``s25_signoff_call.rst``. The commit is the one whose RTL and
flow made the run (P1 to P3 ran on scripts under development, P4 on the RTL of dc07aad with the flow of b33c68e). R1's WNS is ``core_clk`` after extraction; the one flow-only
path from ``scan_en`` into ``cxl_clk`` misses by 0.4 ps there, and sign-off, which holds ``scan_en``
at 0 in the functional mode, reads +108.4 ps. Overflow counts tracks over the global router's
adjusted capacity; R3's eight lie on M6, with free tracks beside them, and no edge is short of
tracks.
