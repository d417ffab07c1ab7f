Run S15: all eight revisions from one clean make signoff
========================================================

A clean clone of commit 2731daa, with an empty build folder, ran ``make signoff RUN_NAME=S15
SIGNOFF_STREAMS=3 SIGNOFF_JOBS=4 1g_lp_SIGNOFF_OPTIONS=--record eco_1g_lp_SIGNOFF_OPTIONS=--record``:
three make jobs side by side, four sign-off jobs a run, and the first sign-off of the two 1.3
configurations writing their records. A clean clone of the same commit ran ``make ci`` beside it
for the first 26 minutes (rc 0, 1,547 s).

Layouts
-------

Nine layouts were built in the first 50 minutes (``build/signoff/logs``): ``dte`` 2 min 54 s,
``1g`` 3 min 33 s, the 1.1 fix 1 min 39 s, the final revision's ECO 11 min 10 s, ``eco_1g`` 7 min
13 s, the 1.1 final revision 1 min 50 s, the recoveries 3 to 5 minutes each. The tenth, ``eco_lp``, was
built after the make was stopped (``make eco_lp-final`` and its clock table), in 4 minutes. Each layout equals, byte
for byte in its DEF, the one built in the development checkout (runs G1 to G3 for the 1 GHz grade),
and the 900 MHz sign-off figures equal those of S13.

Memory
------

Three sign-off runs side by side exceeded the machine's 47 GB: the kernel killed the sign-off
command of ``dte_eco`` (at 990 s, while ``make ci`` also ran) and of ``dte_1g`` (after 1,200 s). Each
sign-off command holds about 10 GB of its own at its peak, besides its timing runs. In both steps
every project check had run and passed; only the command's verdict was missing. The top make was
then stopped (SIGSTOP) so that it started no more steps, and the rest ran in the same checkout as
make targets and sign-off commands from the same commit, at most three sign-off runs at a time, with
a watcher that paused the youngest sign-off run while less than 7 GB was free (it paused runs for
1.5, 3 and 22 minutes):

- the sign-off command of ``dte_1g`` again, with ``--record`` (``signoff run signoff/dte_1g.toml
  -j 4 --record``): PASS, 29 figures recorded;
- ``make eco_1g_lp-checks`` with ``--record``: every project check passed, and the sign-off command
  failed ``mutants`` and ``rtl`` only, on read times of over 15 minutes while the watcher held it
  22 minutes; its 29 figures were recorded, none of them from those two checks, and its release
  run (S16) runs both checks again;
- ``make lp-checks``: every project check passed, and the sign-off command ran out of memory
  (a third time, with the watcher on); it was run again, two at a time: PASS;
- ``make eco_lp-checks``: every project check passed, PASS; the sign-off command of ``dte_eco``
  again: PASS;
- ``make guard-band`` (derived 25 ps, the recovery uses 25) and ``make guard-band-1g`` (derived
  11 ps from up to 11.0 ps of excess, the grade uses 25).

``make signoff`` therefore did not end as one call. ``SIGNOFF_STREAMS`` should be 2 on this machine;
the README says so.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dte: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dte_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_lp: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_1g: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF FAIL dte_eco_1g (not signed off): 27 passed; failed: mutants, rtl; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS dte_eco_lp: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco: 30 passed; not applicable: lock, antenna, levels, faults (second run)

Every project check passed on every layout that it reached: scan shift through all 16 chains,
four-state reset in 5 cases, equivalence with the patched RTL (and with the start netlist for the
recoveries), the recovery's rules, power and idle on two seeds, SLVT share, outline, and the clock
table of each revision against its start.

1 GHz figures
-------------

============================================ ============================ ============================
Figure                                       ``dte_1g``                   ``dte_eco_1g``
============================================ ============================ ============================
Setup WNS func SS / TT / FF (TNS 0)          +25.5 / +177.9 / +249.5 ps   +25.5 / +179.1 / +249.2 ps
Hold WNS func SS / TT / FF                   +42.2 / +23.6 / +13.4 ps     +41.8 / +24.1 / +13.9 ps
Setup / hold WNS shift SS                    +99.4 / +42.2 ps             +99.4 / +41.8 ps
Endpoints within 10 / 35 ps, setup func SS   0 / 156 of 22,497            0 / 157 of 22,499
Cells synthesized / routed                   61,741 / 70,120              63,129 / 70,234
ECO size (added or moved)                    -                            120 (on ``1g``)
Cells resized by the recovery                7,480                        7,565
SLVT / LVT / RVT after recovery              1.32% / 4.40% / 94.28%       1.34% / 4.46% / 94.20%
Leakage SS (TT), before and after            335.70 to 179.78 uW (42.09   342.42 to 181.20 uW (43.17
                                             to 18.48)                    to 18.65)
Cells at full load TT / SS                   19.65 / 15.72 mW             19.67 / 15.75 mW
Sign-off power at TT                         173.55 mW                    173.57 mW
Idle under traffic / quiet, SS (TT)          5.06% / 4.95% (3.60% /       5.07% / 4.96% (3.60% /
                                             3.50%); seed 2 the same      3.49%); seed 2 the same
Nets unknown over half a window              0                            0
IR drop, worst rail                          0.83%                        0.83%
core_clk insertion at SS, skew               241.3 to 261.0 ps, 19.7 ps   241.3 to 261.0 ps, 19.7 ps
Mutants (all / control)                      30 of 30, 20 of 20           28 of 30, 18 of 20 (S16,
                                                                          bench alone)
============================================ ============================ ============================

The 900 MHz revisions' sign-off figures equal those of S13, and so do their clock, power and
leakage tables (``make doc-tables`` from S15 left the committed tables unchanged).
