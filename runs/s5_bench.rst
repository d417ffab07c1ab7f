Run S5: function checks of the extended bench
=============================================

Commit 43337e7 added bench checks for six mutants that had survived S4. The sign-off command's
function checks ran on it with ``--record``, on the layout of S4 (``--only
design,bench,coverage,mutants,gatesim``, eight jobs, 5 minutes). No recorded figure moved, so
``runs/signoff.csv`` is unchanged.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     764 of 764 lines, 343 of 344 branches (not rtl/dte_ctrl.sv:278)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      29 of 30 caught, and 19 of 20 in control logic (1 proved equivalent)

================================ ========== ==========
Figure                           S4         S5
================================ ========== ==========
Mutants caught, all modules      27 of 30   29 of 30
Mutants caught, control logic    15 of 20   19 of 20
Line coverage                    99.7%      100%
Branch coverage                  99.4%      99.7%
================================ ========== ==========

The two survivors change no port in any run; the specification's Verification section gives the
reason for each. The branch left is the saturation of the out-of-range counter at 2**32 - 1.
