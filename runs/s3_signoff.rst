Run S3: whole sign-off run after the pin-access fix
===================================================

The layout of run R3 (the RTL of b10dbaa, the flow of 547b6a6 with the tie nets renamed in 3840ee7)
went through the whole sign-off command with eight jobs in 19.5 minutes. Every check of the design
passed: the routing, DRC and LVS items that failed at the copy buffers' pin edges in S2, the IR drop
and the n-well taps that the R2 flow had fixed, and the port buffers of the scan outputs. The run was
not recorded, so it still failed on the pending rows under which nothing failed any more, and on the
wire length, which moved by 2.7% from the recorded S2.

.. code-block:: text

   PASS  routing      0 violations, 0 shorts, 0 of 73157 signal nets open
   PASS  drc          ran 258 rules; 0 markers (116 of 580 windows drawn)
   PASS  lvs          0 shorts, 0 of 73159 nets open, 0 n-wells reach no tap
   PASS  ir           drop/VDD 0.778 % (at most 2), drop/VSS 0.83086 % (at most 2)
   PASS  electrical   port_buffers included
   PASS  slack        setup/func/SS 0.046298 ns, hold/func/SS 0.042692 ns, worst hold 0.011399 ns
   PASS  mutants      27 of 30 caught, and 15 of 20 in control logic
   FAIL  record       wire_length_um: 6.3546e+05, recorded as 6.5334e+05 (within 1.31e+04)
   figures: cell_area_um2=9282.4 wire_length_um=6.3546e+05 power_mw=152.24
            setup_slack_ns=0.046298 hold_slack_ns=0.011399

The project's own checks on the same layout, with the commands of ``make signoff``:

=================================== ======================================= ==========
Check                               Result                                  Limit
=================================== ======================================= ==========
Scan shift, 16 chains               16 of 16 shift with length and parity   all
Four-state reset, routed netlist    5 of 5 cases, no unknown control output all
SLVT share                          6.24% (4,383 of 70,246 cells)           28%
Outline                             278.1 x 186.8 um core, 1.49:1, die      1.4 to 1.6
                                    53,987 um2, utilization 54.6%
=================================== ======================================= ==========

The DRC deck samples windows of the die, so a pass covers the windows drawn, which the command
chooses by its seed. The worst setup path is still a bank's RAM read into the find-first
(``g_bank[9]``, +46.3 ps), and the worst hold is at the fast corner (+11.4 ps). The mutants check drew
the same eight survivors as in S2 (three over all modules, five in control logic).
