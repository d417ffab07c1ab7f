Run S19: sign-off paths of the 1 GHz revisions
==============================================

Development checkout at commit 77a6492, four layout threads and four sign-off jobs. ``make
1g-final``, ``eco_1g-final``, ``1g_lp-final`` and ``eco_1g_lp-final`` (``PNR_THREADS=4``) rebuilt
the four 1 GHz layouts in 3 min 56 s, 6 min 50 s, 4 min 16 s and 4 min 44 s, the first two beside
the 900 MHz layouts. Each ended with status 0 and its GDS. The records give no DEF checksum, but
every figure they give came out again: 70,120 and 70,234 cells, 120 cells added and 112 base cells
swapped by the ECO, 7,480 and 7,565 cells swapped by the recoveries, setup at SS in the flow +26.5,
+26.4, +25.0 and +25.0 ps. The ``6_final.def`` checksums begin 32deecc5566a, c25f0e86318b,
3d1b4b4db982 and 702cb785f434. Two uncommitted files of other work (``flow/recover.tcl``,
``flow/cell_classes.tcl``) changed while the recoveries ran, and the cell classes they add match no
cell of these layouts.

Then the command's timing groups alone, one revision after the other:

.. code-block:: text

   signoff run signoff/dte_1g.toml -D layout=build/1g_lp/pnr --only corners,parasitics,slack \
     --out build/signoff/paths_1g -j 4                      SIGNOFF PARTIAL, 3 passed, 6 min 32 s
   signoff run signoff/dte_eco_1g.toml -D layout=build/eco_1g_lp/pnr --only corners,parasitics,slack \
     --out build/signoff/paths_eco_1g -j 4                  SIGNOFF PARTIAL, 3 passed, 6 min 5 s

The first ran beside the ``eco_1g_lp`` layout for 3 minutes. Setup WNS at SS in ``func`` is +25.476
and +25.475 ps, equal to the committed +25.5 ps of both (``runs/signoff.csv``), as are hold at FF
(+13.4, +13.9 ps), shift setup (+99.4 ps) and the endpoints within 35 ps (156, 157).

Paths
-----

``timing/func/SS/sta.tsv`` gives every endpoint with its slack and startpoint, and ``setup.rpt``
the worst five of each clock group in full, with the data arrival from the clock edge. Both
revisions have the same five, since the ECO leaves the banks alone. Start and end lie in
``g_bank[N].u_bank``, and slack and arrival are given for ``dte_1g`` / ``dte_eco_1g``:

= ==== ======================== ======================= =========================== =============== ===============
# Bank Start                    End                     Through                     Slack (ps)      Arrival (ps)
= ==== ======================== ======================= =========================== =============== ===============
1 1    ``scan_bit_valid_q``     ``u_ram`` ``wd_in[97]`` ``u_first_one`` (``first``) +25.48 / +25.48 1107.5 / 1107.5
2 4    ``u_ram`` ``rd_out[97]`` ``found_page[14]``      ``u_first_one`` (``any``)   +25.77 / +25.72 1143.9 / 1144.0
3 4    ``u_ram`` ``rd_out[97]`` ``found_page[15]``      the same                    +26.09 / +26.04 1143.4 / 1143.4
4 4    ``u_ram`` ``rd_out[97]`` ``found_page[18]``      the same                    +26.16 / +26.11 1143.8 / 1143.8
5 4    ``u_ram`` ``rd_out[97]`` ``found_page[9]``       the same                    +26.25 / +26.20 1143.6 / 1143.6
= ==== ======================== ======================= =========================== =============== ===============

Synthesis numbers the gates between registers, so we took the modules from the bank's RTL and a walk
of the fan-in in ``6_final.v``: every register and macro behind every gate of these paths lies in
the path's own bank. All run through the one-cycle set-merge-claim loop: RAM read data ORed with
``set_mask_q``, the scan bound, the find-first, then the cleared write data back into the RAM, or
the claim enable that loads ``found_page`` bits 7 to 18 (``scan_word_q``). Path 1 ends in a hold
buffer (``hold13627``, HB1xp67, 83.2 ps) at ``wd_in[97]``. Every path touches a RAM, whose timing
views are typical only, so the command notes these slacks as estimates.

Of the 156 endpoints within 35 ps, 148 lie in these loops across all twelve banks (72
``found_page``, 29 ``scan_bit_q``, 21 RAM write data, 11 ``scan_address_q``, 9 ``scan_word_q``, 6
others), and 8 elsewhere (``u_issue.free_slots``, ``u_claim.queue_wait``, ``set_bank`` of both
filters, ``u_host_check.out_valid``, the read enable of a ``u_copy`` register file). ``dte_eco_1g``
has the same 148 and 9 elsewhere, four of them ``u_copy`` registers from ``cs_ready``. The other
checks of the command, the views and the project's checks were not run.
