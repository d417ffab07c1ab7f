Run F1: the 1.1 ECO layouts of both revisions
=============================================

Both 1.0 layouts were rebuilt from commit 7becce2's scripts (``make final eco-final``), and the 1.1
fix was laid out on each as a functional ECO (``make fix-final eco_fix-final``, four threads). The
patch is taken between the 1.0 layout's netlist and the synthesis of the patched RTL, and its proof
passed at the first attempt (1,446 points for ``dte_fix``, 1,447 for ``dte_eco_fix``, none differ).
The sign-off command then ran the logic, layout, timing and decks groups on each layout, each with
its own output folder. The function groups ran in CI (``ci-fix``), and the rest of the sign-off was
not run in F1 (see below).

First try, commit 2f5d3a1
-------------------------

The patch tied the new gates of both port registers straight to ``dev_wr_valid`` and
``host_wr_valid``, because synthesis drives logic from the ports directly, and it removed the 1.0
input buffers of both ports together with the hold cells behind them. Sign-off failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: dev_wr_valid, host_wr_valid

Fix, commit 066c0ce: ``eco/port_buffers.py`` rewrites the patch so that the new gates take the
output of the 1.0 input buffer (``input_buffer_7``, ``input_buffer_8``), which stays in place.
The except lists of ``[frozen]`` were written again from the new patch by ``eco/frozen.py``.

Second try, commit 066c0ce
--------------------------

.. code-block:: text

   SIGNOFF PARTIAL dte_fix (not signed off): 22 passed; not applicable: antenna
   SIGNOFF PARTIAL dte_eco_fix (not signed off): 22 passed; not applicable: antenna

============================ ========================== ==========================
Figure                       dte_fix                    dte_eco_fix
============================ ========================== ==========================
1.0 database                 base                       final
Cells added by the patch     3                          3
Cells added by repair        0                          1 buffer
Cells removed                6                          6
Cells added (sign-off)       3                          4
Cells moved                  0                          0
Cells resized                0                          0
Nets rerouted                7                          7, and 9 in repair
Cells                        70,243                     70,351
Cell area (um2)              9,282.2                    9,293.5
Setup func SS / TT / FF (ps) +46.3 / +274.6 / +349.9    +42.0 / +275.2 / +350.0
Hold func SS / TT / FF (ps)  +41.9 / +23.7 / +11.4      +43.0 / +23.7 / +11.4
Setup shift SS / TT / FF     +194.5 / +446.9 / +580.9   +194.5 / +446.9 / +580.9
Hold shift SS / TT / FF      +41.9 / +23.7 / +11.4      +43.0 / +23.7 / +11.4
TNS, every mode and corner   0                          0
============================ ========================== ==========================

The three new cells are one AND2 for the device port register's input, and one inverter and one
AND3 for the host's, whose armed flag comes from ``u_to_cxl``. Six gates of the 1.0 layout lose
their load: the hold cells between the input buffers and the old register inputs, and two gates of
the old logic. The change needs no register, so the clock tree and scan chains are untouched.

Not run in F1: the sign-off command's function groups on the layout (gate-level simulation), the
equivalence of the routed netlists with the patched RTL through the project's target, the goals,
the hand-off views and their ``rebuilt`` check, and the project's checks other than the power
check. The power check under traffic ran on both layouts (``make power-table``) and gave the same
ratios as run W1: 8.10% at SS (TT 3.86% and 3.85%), no net unknown in any window.
