Run S4: recorded sign-off from a clean checkout, SIGNOFF PASS
=============================================================

A clean checkout of commit dc3d5d1 ran ``make signoff SIGNOFF_OPTIONS=--record`` with four layout
threads and eight sign-off jobs: synthesis, the layout to GDS, the routed picture, the whole sign-off
command and the project's own checks, in 25 minutes. The command gave SIGNOFF PASS and wrote
``runs/signoff.csv``. Every figure equals run S3, so the flow repeats exactly from the same netlist.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that stands alone; CI and the working tree compare it.

Worst slack by mode and corner (ns). Every check passed, so the total negative slack is 0 throughout.

===== ====== ======== ======== ===============================================================
Mode  Corner Setup    Hold     Worst setup path
===== ====== ======== ======== ===============================================================
func  SS     +0.0463  +0.0427  bank 9 RAM read into ``found_page`` (the find-first)
func  TT     +0.2748  +0.0240  ``cs_ready`` into ``u_copy.queue_count``
func  FF     +0.3499  +0.0114  ``cs_ready`` into ``u_copy.s1_addr``
shift SS     +0.1945  +0.0427  host FIFO entry into ``u_host_check.out_valid``
shift TT     +0.4469  +0.0240  as at SS
shift FF     +0.5809  +0.0114  as at SS
===== ====== ======== ======== ===============================================================

The worst hold at every corner is ``m_axi_rdata[344]`` into its read-data register, a port path whose
budget the specification fixes.

Project checks, from the same make call:

.. code-block:: text

   scan shift: PASS (16 of 16 chains, 616 and 617 flops on core_clk, 353 on cxl_clk)
   RESET_X end: 0 errors in 6536 core cycles
   PASS idle_ratio: disarmed idle 1.172 mW is 7.78% of full load 15.061 mW, limit 15%
   PASS slvt_share: 6.24% of standard cells are SLVT, limit 28%
   PASS outline_aspect: 1.477 to 1, allowed 1.4 to 1.6
   utilization: 54.6% of the core (cells and macros; floorplan target 52%)

Stage reports of the layout (``build/pnr/reports``):

.. code-block:: text

   floorplan  core_um 278.100 x 186.840, die_um 282.420 x 191.160, utilization 0.5200
   place      cells 74478 cell_area_um2 9107.4, utilization 0.5429, slvt_share 0.0536
              clock core_clk wns -54.0 tns -59.1 failing 2   (bank 3 RAM read, before the tree)
   cts        slow setup wns 1.2, slow hold 43.1, fast hold 20.0
   grt        slow setup wns 5.2, slow hold 44.6, fast hold 20.0; 8 tracks over adjusted capacity on M6
   route      markers 0
   final      slow setup wns 36.7, slow hold 44.1, fast hold 12.0 (flow extraction)

The two placement misses are the bank RAM read into the find-first, which the repair after the clock
tree closes. The DRC deck judged 116 of the die's 580 windows, drawn by the command's seed. Three
more runs of the drc check alone on the same layout, with ``--seed 2``, ``3`` and ``4``, drew 116
windows each and passed with no marker (about 15 minutes each with four to six jobs).
