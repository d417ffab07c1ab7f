Run S2: whole sign-off run of the current RTL, recorded
=======================================================

A clean checkout of commit b10dbaa (the copy unit's packed record fields) was synthesized, laid out to
GDS and signed off with ``--record``, so ``runs/signoff.csv`` holds its figures. 23 checks passed and
five failed. The rtl check, which failed in S1, now passes (6 of 6), and so does structure (7 of 7)
with the ports listed under ``[[allow]]``.

.. code-block:: text

   FAIL  routing      4 of 17 items passed
   FAIL  drc          3 of 5 items passed
         fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (207.18, 56.37) ...
         fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (247.91, 53.52) ...
   FAIL  lvs          5 of 7 items passed
         fail wells: 241 n-wells reach no tap (fill every row)
         fail shorts: 3 shorts: VSS to net30443, _009653_ to _009654_, _010066_ to _010067_
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[6], scan_out[7]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.5259 % (at most 2), 31.7 mV at u_copy.u_buffer.g_macro[2].u_regfile
         fail drop/VSS: 4.6763 % (at most 2), 32.7 mV at u_copy.u_buffer.g_macro[6].u_regfile
   figures: synth_cells=62032 core_area_um2=51960 cell_area_um2=9294.3 power_mw=152.08
            setup_slack_ns=0.028878 hold_slack_ns=0.008258

The new netlist differs from R1's only in the copy unit's register names and a few gates, yet the
router left 38 markers at the copy buffers' pin edges where R1 had none. Together with the spread of
21 to 47 markers seen in R2's trials, this shows that the routing margin at those edges is too thin:
the M4 pins of the register files stand end to end with their own supply stripes, and the 512
write-mask ties and the hold buffers crowd the channel. The drc and lvs shorts items fail on the same
spots. Pin access there (a wider channel, fewer ties, a keep-out set at placement) is the next fix.

The wells and IR misses are those of S1. Their flow fixes (run R2) came after this checkout, so a
whole run has yet to confirm them. ``scan_out[7]`` joined ``scan_out[6]`` among the chain ends that
also feed logic.

Setup slack fell from +108.4 ps (S1) to +28.9 ps, on the same kind of path (a bank's RAM read through
the find-first), and hold from +11.1 to +8.3 ps. Both still pass at every mode and corner.
