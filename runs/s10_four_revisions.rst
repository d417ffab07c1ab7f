Run S10: all four revisions from one clean make signoff, SIGNOFF PASS
=====================================================================

A clean clone of commit 5a0de89, with an empty build folder, ran
``make signoff RUN_NAME=S10 SIGNOFF_JOBS=10`` (four layout threads). One make call synthesized the
frozen RTL, laid the base out to GDS, drew the routed picture, wrote the base's views, ran the whole
sign-off command and the project's checks on the base; built the final revision's ECO on that layout
and did the same for it; then built each 1.1 ECO on its 1.0 layout (``dte_fix`` on the base,
``dte_eco_fix`` on the final revision), checked its ``[frozen]`` except list against the patch,
wrote its views, ran the whole sign-off command and the project's checks on it, with the
equivalence of its routed netlist to its patched RTL. It took 6,411 s (107 minutes) and exited 0.
The checkout held no changed file afterwards.

.. code-block:: text

   SIGNOFF PASS dte: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dte_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_fix: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dte_eco_fix: 30 passed; not applicable: lock, antenna, levels, faults
   MAKE SIGNOFF rc=0 seconds=6411

The lock check is not applicable in a checkout that stands alone; CI and the working tree compare it.
The record check passed on all four: the 1.0 figures lie within the record of S7, and the 1.1
figures within the record of D1.

Timing
------

Worst slack in ps of each mode and corner. No endpoint has negative slack, so the total negative
slack is 0 in every mode and corner of every revision.

=========== ======================== ====================== ======================== ======================
Revision    Setup func SS / TT / FF  Hold func SS / TT / FF Setup shift SS / TT / FF Hold shift SS / TT / FF
=========== ======================== ====================== ======================== ======================
dte         +46.3 / +274.8 / +349.9  +42.7 / +24.0 / +11.4  +194.5 / +446.9 / +580.9 +42.7 / +24.0 / +11.4
dte_eco     +42.0 / +274.8 / +349.9  +41.7 / +23.4 / +11.4  +194.5 / +446.9 / +580.9 +41.7 / +23.4 / +11.4
dte_fix     +46.3 / +274.6 / +349.9  +41.9 / +23.7 / +11.4  +194.5 / +446.9 / +580.9 +41.9 / +23.7 / +11.4
dte_eco_fix +42.0 / +275.2 / +350.0  +43.0 / +23.7 / +11.4  +194.5 / +446.9 / +580.9 +43.0 / +23.7 / +11.4
=========== ======================== ====================== ======================== ======================

The 1.1 ECOs
------------

Both patches came out as in runs F1 and D1, and the views rebuilt equal to the committed ones.

============================ ========================== ==========================
Figure                       dte_fix                    dte_eco_fix
============================ ========================== ==========================
1.0 database                 base                       final
Cells added (sign-off)       3                          4 (3 of the patch, 1 repair buffer)
Cells removed                6                          6
Cells moved / resized        0 / 0                      0 / 0
Nets rerouted                7                          7, and 9 in the repair round
Cells                        70,243                     70,351
Cell area (um2)              9,282.2                    9,293.5
Mutants caught (draw)        28 of 30, 18 of 20         28 of 30, 18 of 20
============================ ========================== ==========================

In run D1, ``dte_eco_fix`` caught 19 of 20 in control logic. That run's bench runs took 41 s in all
beside another sign-off run, over the command's 40 s, and the ``host_enable`` mutant, which S10 and
both runs of ``dte_fix`` leave as a survivor, was most likely counted as caught by its time limit.
S10's 18 of 20 is the figure of record.

Project checks
--------------

Every check passed on all four layouts:

============================ ============ ============ ============ ============
Check                        dte          dte_eco      dte_fix      dte_eco_fix
============================ ============ ============ ============ ============
Scan shift, 16 chains        pass         pass         pass         pass
Four-state reset, 5 cases    pass         pass         pass         pass
Idle under traffic, SS (TT)  8.10% (3.86) 8.10% (3.85) 8.10% (3.86) 8.10% (3.85)
Idle quiet, SS (TT)          7.99% (3.75) 7.98% (3.75) 7.99% (3.75) 7.98% (3.75)
Nets unknown, every window   0            0            0            0
SLVT share                   6.24%        6.24%        6.24%        6.24%
Outline (die)                1.477:1      1.477:1      1.477:1      1.477:1
Clock tree against the base  (the base)   +1 sink,     +0 sinks,    +1 sink,
                                          0.7 ps       0.1 ps       0.7 ps
Equivalence, routed netlist  sign-off     patched RTL  patched RTL  patched RTL
============================ ============ ============ ============ ============

The power check's bad cases (``power-idle-bad``) and the clock table's (``clock-table-bad``) ran
after the base, and failed on each bad input as they must. ``make doc-tables`` then copied the clock
and power tables of this run into ``doc/generated``.

The layout pictures of the 1.1 revisions (``doc/figures/layout_fix.png`` and
``layout_eco_fix.png``) were drawn from the working build of run D1, whose layouts are the same.
