Run S13: all six revisions from one clean make signoff, SIGNOFF PASS
====================================================================

A clean clone of commit 0831c72, with an empty build folder, ran
``make signoff RUN_NAME=S13 SIGNOFF_JOBS=12`` (four layout threads). One make call built and signed
off the two 1.0 revisions and the two 1.1 revisions as in run S10, with the second seed of the power
check on the 1.1 layouts, then the two 1.2 revisions: the leakage recovery on each 1.1 database, its
views, the whole sign-off command, and the project's checks, among them the leakage tables, the
recovery's rules and both equivalence checks. Last, ``make guard-band`` derived the band from the
1.1 layouts of the same run. It took 11,328 s (189 minutes) and exited 0. The checkout held no changed file
afterwards.

.. code-block:: text

   SIGNOFF PASS dte: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dte_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_lp: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_lp: 30 passed; not applicable: lock, antenna, levels, faults
   guard band: derived 25 ps, the recovery uses 25 ps
   MAKE SIGNOFF rc=0 seconds=11328

The lock check is not applicable in a checkout that stands alone; CI compares it (CI passed on a
clean clone of 0831c72 in 775 s, beside S13). The record check passed on all six. Every figure of the sign-off
command equals that of S10 for the 1.0 and 1.1 revisions and that of L1 for the 1.2 revisions, and
the recovery resized the same number of cells in each class as in L1 (10,192 and 10,135 in all).
The views it wrote equal those committed from L1 (the ``rebuilt`` check of S13 and of the release
runs of S14).

Timing
------

Worst slack in ps of each mode and corner. No endpoint has negative slack, so the total negative
slack is 0 in every mode and corner of every revision. Hold in shift mode equals hold in the
functional mode.

=========== ======================== ====================== ========================
Revision    Setup func SS / TT / FF  Hold func SS / TT / FF Setup shift SS / TT / FF
=========== ======================== ====================== ========================
dte         +46.3 / +274.8 / +349.9  +42.7 / +24.0 / +11.4  +194.5 / +446.9 / +580.9
dte_eco     +42.0 / +274.8 / +349.9  +41.7 / +23.4 / +11.4  +194.5 / +446.9 / +580.9
dte_fix     +46.3 / +274.6 / +349.9  +41.9 / +23.7 / +11.4  +194.5 / +446.9 / +580.9
dte_eco_fix +42.0 / +275.2 / +350.0  +43.0 / +23.7 / +11.4  +194.5 / +446.9 / +580.9
dte_lp      +30.1 / +229.3 / +325.5  +43.2 / +23.8 / +11.5  +169.5 / +432.8 / +574.0
dte_eco_lp  +30.1 / +226.4 / +325.5  +42.5 / +23.7 / +11.4  +169.4 / +432.7 / +574.0
=========== ======================== ====================== ========================

The recovery
------------

================================= ======================== ========================
Figure                            dte_lp                   dte_eco_lp
================================= ======================== ========================
1.1 database                      dte_fix                  dte_eco_fix
Cells resized (sign-off)          10,192                   10,135
Cells added / removed / moved     0 / 0 / 0                0 / 0 / 0
Resized: flops / inverters behind 176 / 247 / 1,126 /      176 / 242 / 1,121 /
flops / port buffers / logic      8,643                    8,596
Leakage SS, before and after (uW) 484.24, 165.49 (-65.8%)  485.01, 168.43 (-65.3%)
Leakage TT, before and after (uW) 67.34, 16.38 (-75.7%)    67.46, 16.84 (-75.0%)
SLVT / LVT / RVT share after      1.09% / 3.0% / 95.9%     1.15% / 3.1% / 95.7%
Setup at SS, flow's timing        +25.0 ps (band 25)       +14.5 ps (4 endpoints
                                                           kept at their 1.1 slack)
Endpoints under 10 ps, sign-off   0                        0
Full load TT / SS, cells (mW)     17.954 / 14.383          17.985 / 14.411
Sign-off power at TT (mW)         156.81                   156.84
Mutants caught (draw)             30 of 30, 20 of 20       29 of 30, 20 of 20
Mutants, design's bench alone     28 of 30, 18 of 20       28 of 30, 18 of 20
================================= ======================== ========================

The SLVT, LVT and RVT shares before were 6.24%, 11.6% and 82.2% in both. No clock or synchronizer
cell and no hold buffer was resized.

Idle ratio on two seeds
-----------------------

Disarmed standard-cell power against full load, seed 1 / seed 2. No net is unknown for more than
half of any window on either seed.

=========== ===================== ===================== ===================== =====================
Revision    Traffic SS            Traffic TT            Quiet SS              Quiet TT
=========== ===================== ===================== ===================== =====================
dte_fix     8.10% / 8.10%         3.86% / 3.86%         7.99% / 7.99%         3.75% / 3.75%
dte_eco_fix 8.10% / 8.10%         3.85% / 3.85%         7.98% / 7.99%         3.75% / 3.75%
dte_lp      4.97% / 4.97%         3.46% / 3.46%         4.88% / 4.88%         3.35% / 3.35%
dte_eco_lp  4.99% / 4.99%         3.46% / 3.46%         4.89% / 4.90%         3.35% / 3.35%
=========== ===================== ===================== ===================== =====================

The 1.0 layouts ran on one seed, with the figures of S10.

Project checks
--------------

Every check passed on all six layouts: scan shift through 16 chains, the four-state reset run
(5 cases), the idle power with its bad cases on the base, the SLVT share, the outline, and the clock
table (the base's own, the final revision's against the base, each 1.1 revision's against the base,
each 1.2 revision's against its 1.1 tree, within 0.0 and 0.1 ps with no sink more). Equivalence
passed for every ECO netlist against its patched RTL, and for each 1.2 netlist against its 1.1
netlist, register by register. The recovery check and the guard band check passed.
