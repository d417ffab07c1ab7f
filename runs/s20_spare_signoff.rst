Run S20: sign-off of the release 1.4 revisions
==============================================

The layouts of run SP3 (``sp``, its recovery ``sp_lp`` and the metal-only change ``eco_sp``) went
through the sign-off command with ``--record`` and four jobs each, and through every project check
of their make targets (``make sp_lp-scripts``, ``make eco_sp-scripts``, ``make guard-band-sp``,
``make masks``). Commit da82499 holds the flow that made them; the change's rerouted bound and its
removed-net list came in the commit that adds this record, and ``make eco_sp-layout`` on that
commit wrote the same ``6_final.def`` (``sha256sum`` 3007a7d36160...).

The first sign-off of ``dte_sp`` was killed for memory twice (at 18 and 24 minutes), while the
other revision's sign-off, the project checks and a CI run on a clean clone ran beside it; it ran
again beside ``dte_eco_sp`` alone. The first sign-off of ``dte_eco_sp`` failed its rerouted-net
goal (522 against a bound of 496): the 26 nets that the change leaves without a pin lose their
wiring, and the bound now counts them (``removed_nets.txt``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dte_sp: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN dte_eco_sp (not signed off): 27 passed; open: routing, slack, electrical; not applicable: antenna, levels, faults, record

   dte_eco_sp, pending rows: slack (-0.25519 ns at SS, 34 of 21612 endpoints, 3.423 ns in all),
   electrical (spare_c6_3/B and _076407_/Y at 0.407 ns against 0.32), routing (5 markers on M2
   between _000960_, net1411 and net278 at 185.17, 108.62 um)

Recovery and guard band
-----------------------

The recovery of ``sp`` swapped 12,180 cells and kept 1,834 spares and 3,519 ``eco_path`` cells at
their masters. Leakage at SS fell from 616.85 to 198.92 uW (67.8% less), at TT from 88.69 to
21.70 uW. ``sp`` leaks more than ``dte_fix`` did at its start (about 484 uW), because its layout
met the change's 200 ps budget with more LVT and SLVT cells (5.9% SLVT at placement).

.. code-block:: text

   guard band dte_sp_route: 31975 endpoints, the flow reads up to 11.3 ps more slack than sign-off
     (g_bank[7].u_bank.scan_address_q[0]$_DFFE_PP_/SI: 381.1 against 369.8)
   guard band: derived 12 ps, the recovery uses 25 ps

Project checks
--------------

================================ =================================== ===================================
Check                            ``dte_sp``                          ``dte_eco_sp``
================================ =================================== ===================================
Scan shift, 16 chains            16 of 16, spare flops in the chains 16 of 16
Four-state reset, 5 cases        5 of 5                              5 of 5
Equivalence with the RTL         proved (and with ``sp``'s netlist)  inconclusive: the search used its
                                                                     3,600 s budget (sign-off's own
                                                                     ``equiv`` passed)
Recovery rules                   passed, no kept cell swapped        not run (no recovery)
Power and idle, two seeds        5.64% traffic, 5.54% quiet at SS    5.63%, 5.53% at SS
SLVT share                       1.75%                               1.75%
Outline                          passed                              passed
Clock table against the start    matches ``sp`` at SS and FF         matches ``dte_sp`` at SS and FF
Masks (``make masks``)           not run                             12 metal and via layers, no base
                                                                     layer
Rerouted bound                   not run                             522 nets
================================ =================================== ===================================

The equivalence of ``dte_eco_sp`` is a listed miss: the project's check, guided by the stages of
the final revision's full synthesis, found no register relation within its budget and ended
undecided. It is not counted as passed.

Figures
-------

================================ ============================ ============================
Figure (sign-off, S20)           ``dte_sp``                   ``dte_eco_sp``
================================ ============================ ============================
Setup WNS func SS / TT / FF      +24.4 / +233.9 / +326.8 ps   -255.2 / +158.3 / +325.5 ps
Hold WNS func SS / TT / FF       +40.4 / +19.7 / +11.4 ps     +37.9 / +21.3 / +10.4 ps
Shift setup / hold at SS         +163.1 / +40.4 ps            +163.1 / +37.9 ps
Endpoints within 10 / 35 ps, SS  0 / 43                       37 / 82
Cells placed; spares             70,867; 1,834                70,867; 1,615 left
Cells added, moved, resized      not applicable               0, 0, 0
Nets rerouted (bound)            not applicable               522 (522)
Sign-off power at TT             157.00 mW                    157.05 mW
IR drop                          1.11%                        1.11%
Clock latency, skew at SS        233.8 ps, 22.6 ps            233.9 ps, 22.6 ps
Mutants (all / control)          30 of 30, 20 of 20           29 of 30, 20 of 20
Final-pass copy rate             100.00%                      96.94%
================================ ============================ ============================

The five worst setup paths at SS of ``dte_sp`` run through the set-merge-claim loop of the banks:
``g_bank[5]`` RAM read to ``scan_bit_q[4]`` (+24.4 ps), ``g_bank[11]`` RAM read to its write
(+27.5 ps), ``scan_bit_q`` to ``found_page`` in banks 2 and 8 (+27.6, +28.0 ps) and ``g_bank[5]`` RAM
read to ``found_page[4]`` (+28.1 ps). Those of ``dte_eco_sp`` all start at the device observe port's address register
and end at the claim queue, through the hazard compare, the change's spare gates and the base
claim logic:

.. code-block:: text

   u_obs_dev.dev_seen_addr[25] -> u_claim.found_ready[0]    -255.2 ps
   u_obs_dev.dev_seen_addr[25] -> u_claim.found_ready[10]   -253.5 ps
   u_obs_dev.dev_seen_addr[25] -> u_claim.found_ready[11]   -251.3 ps
   u_obs_dev.dev_seen_addr[25] -> u_claim.found_ready[1]    -246.3 ps
   u_obs_dev.dev_seen_addr[25] -> u_claim.found_ready[2]    -239.8 ps

Run S21 was the release run of ``dte_sp`` on a clean clone of commit 1e12320 with ``build`` linked to
this run's build folder (``signoff run signoff/dte_sp.toml --release -j 4 --out
build/signoff/release_dte_sp``): SIGNOFF PASS ``dte_sp``, 30 passed, in 43 min, beside a CI run of
commit b541016 that passed in 1,646 s. ``dte_eco_sp`` has no release run, since its open rows bar
one. Not run: ``make signoff`` of all ten revisions.
