Run S1: first whole sign-off run
================================

The sign-off command ran every check on the R1 layout (``signoff run signoff/dte.toml -D
layout=<R1 folder> -j 8``, 31 minutes). 23 checks passed, five failed and the run record could not be
compared because ``runs/signoff.csv`` did not exist yet.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 32 constant outputs not listed under [[allow]]
         fail unread_input: 33 unread inputs not listed under [[allow]]
   FAIL  lvs          6 of 7 items passed
         fail wells: 243 n-wells reach no tap (fill every row): 241.893,52.11 um ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.5276 % (at most 2), 31.7 mV at u_copy.u_buffer.g_macro[2].u_regfile
         fail drop/VSS: 4.673 % (at most 2), 32.7 mV at u_copy.u_buffer.g_macro[6].u_regfile
   FAIL  rtl          4 of 6 items passed
         fail registers: 246 of 9598 registers' next states differ from the RTL: u_copy...
   ERROR record       runs/signoff.csv has no row for dte
   figures: synth_cells=62032 core_area_um2=51960 cell_area_um2=9230.8 power_mw=151.82
            setup_slack_ns=0.10835 hold_slack_ns=0.011145

Diagnosis and what followed:

- structure: the constant outputs are the reserved header bits, ``araddr``'s byte offset and the fixed
  AXI burst fields, and the unread inputs are the reserved command bits, the host port's line bits and
  ``rlast``. All are fixed by the interface's definition, so they are listed under ``[[allow]]`` with
  their reasons.
- rtl: the four one-bit unpacked arrays of the copy unit's record queue were numbered from opposite ends
  by synthesis and by the sign-off reader, so the register pairing by name crossed entries 0 and 1.
  The fields are now packed vectors. A module-level comparison on 4,096 random states went from 103
  differing registers to none. The layout has to be rebuilt from the new RTL before the check can pass.
- lvs wells: the rows beside the copy-buffer pin edges, where the clock-tree stage keeps a 4 um strip
  free of cells, end up without fill, so their n-wells reach no tap. Open.
- ir: the drop concentrates on the copy-buffer macros (4 mW each, an estimate) at the south-east
  corner, far from the densest part of the grid. Open.
- electrical: the last flop of scan chain 6 drives ``scan_out[6]`` and functional logic. A buffer there
  broke routing at the copy-buffer pin edge (R1). Open.

Passed on this layout, among others: bench, coverage (99.7% lines), mutants, gatesim from random
starts (24 of 24), equiv, crossings, slack at every mode and corner (setup +108.4 ps, hold +11.1 ps),
clocks, drc and routing with no marker, grid and power (151.8 mW with the SRAM loads, an estimate).
