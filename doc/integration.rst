Integration
===========

The accelerator carries eight instances of ``dte_top``, one beside each HBM3E stack. Each instance
connects to its stack's channel controller on the south edge, to the coherence agent and the CXL.mem
write path on the north edge, and to the migration DMA on the east edge. Each instance has its own
clocks, resets and ports. The rules that a partner must keep at the ports are in the Interface
document, and this document adds what the parent design needs to know.

Choosing a revision
-------------------

The block comes in two revisions with the same outline, pins and supply mesh, so the parent can swap
one for the other without a change of floorplan or routing. The base revision is the frozen RTL.
The final revision adds the final-epoch protocol of the Specification (section Final revision). In
the stop-and-copy pass a device write to the page being copied restarts that page from line 0, so
no write is lost even if the tenant has not quite stopped. It is built as an ECO on the base
layout, with one flop and about 100 gates more and the clock tree, placement and pins unchanged.

We recommend the base revision until the final-epoch protocol is approved, and the final revision
after that. The final pass of the final revision is slower, because the next page waits for the
entry table to drain (96.9% of full rate over eight pages, against 100% in the base, run S7). Scan
passes are the same in both. Both revisions are signed off and each has its own set of views (see
`Hand-off views`_).

Release 1.1 adds one revision beside each of these, with the out-of-range count fault fixed (see
`Known fault of the frozen RTL`_ and the Specification's Release 1.1 section). Each is a functional
ECO on its 1.0 routed database, with the same outline, pins, supply mesh, clock tree and placement,
so all four revisions are interchangeable in the parent's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Revision
     - Release
     - Database to take
     - Views
   * - base (``dte``)
     - 1.0
     - ``build/pnr/6_final.odb``
     - ``views/``, or ``build/views``
   * - final (``dte_eco``)
     - 1.0
     - ``build/eco/pnr/6_final.odb``
     - ``views/final/``, or ``build/eco/views``
   * - ``dte_fix``
     - 1.1
     - ``build/fix/pnr/6_final.odb``
     - ``views/fix/``, or ``build/fix/views``
   * - ``dte_eco_fix``
     - 1.1
     - ``build/eco_fix/pnr/6_final.odb``
     - ``views/final_fix/``, or ``build/eco_fix/views``
   * - ``dte_lp``
     - 1.2
     - ``build/lp/pnr/6_final.odb``
     - ``views/lp/``, or ``build/lp/views``
   * - ``dte_eco_lp``
     - 1.2
     - ``build/eco_lp/pnr/6_final.odb``
     - ``views/final_lp/``, or ``build/eco_lp/views``

Release 1.2 adds one revision beside each 1.1 revision, with the same function and about two thirds
less standard-cell leakage (Specification, Release 1.2). Only cell flavours change: the netlist's
connections, placement, wiring, clock tree, pins and outline are those of 1.1.

Take a 1.2 revision: ``dte_lp`` in place of ``dte_fix`` and the base, ``dte_eco_lp`` in place of
``dte_eco_fix`` and the final revision. The interface budgets are the same and hold at the
specification's port loads, but the timing models differ from 1.1 wherever a path runs through a
recovered cell. Most port buffers are now RVT, so an output's delay and transition grow faster with
load than in 1.1 (by up to about 200 ps at the largest load of the tables), and the shift paths,
which had the most slack, are the slowest. Read the 1.2 views, not the 1.1 ones. ``make signoff`` builds all
six databases; ``make fix-final`` and ``make eco_fix-final`` build a 1.1 database alone, on a 1.0
database that must have been built, and ``make lp-final`` and ``make eco_lp-final`` build a 1.2
database on its 1.1 database.

Release 1.3 adds a 1 GHz speed grade of release 1.1's function, for stacks whose channel controller
runs at 1 GHz (HBM3E at 8.0 Gb/s). Both of its revisions are laid out anew at 1.000 ns in the same
die and core outline with the same pins as the 900 MHz revisions, so either grade fits one slot
(Specification, Release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Revision
     - Release
     - Database to take
     - Views
   * - ``dte_1g``
     - 1.3
     - ``build/1g_lp/pnr/6_final.odb``
     - ``views/1g/``, or ``build/1g_lp/views``
   * - ``dte_eco_1g``
     - 1.3
     - ``build/eco_1g_lp/pnr/6_final.odb``
     - ``views/final_1g/``, or ``build/eco_1g_lp/views``

Take the grade of the stack's ``core_clk``: a 900 MHz stack takes ``dte_lp`` or ``dte_eco_lp``, a
1 GHz stack ``dte_1g`` or ``dte_eco_1g``; within a grade, the base function until the final-epoch
protocol is approved, and the final revision after that. Every revision is built from the RTL in which
each bank's set count drops merged sets in the cycle of their read, so copying keeps up while both
ports log at full rate (Interface, Throughput, ``load_copy_rate_pct``), and every layout takes the
slot's outline and pins (runs S22 and S23). The ECO that made the 900 MHz final revision's layout from the base adds
344 cells (run S24), the 1 GHz one 151, both within the specification's 400. A
900 MHz revision must not be clocked at 1 GHz. Both grades have the same die (282.42 x 191.16 um), core, pins, pin order and supply mesh
(``[frozen]`` of ``signoff/dte_1g.toml`` against ``dte_fix``), so the parent's floorplan and
routing need no change. They differ in these points:

- ``IN_FLIGHT`` is 40 in the 1 GHz grade, so the recall agent and the memory may take 36 core cycles
  together (36.0 ns) at full rate, against 32 cycles (35.6 ns) at 900 MHz (Interface document,
  Agent bounds of each speed grade). The host visibility bound is 10 core cycles in both, 10.0 ns
  at 1 GHz.
- The port budgets outside the block are the same in ps (400, 450 and 500 ps from the mean clock
  arrival), so the block keeps 111 ps less inside on every port path; the timing models of each
  grade give its own arcs. Read the grade's own views.
- The SRAM loads of the specification are 3.33 and 4.44 mW at 1 GHz, against 3 and 4 mW.
- Power and leakage of both grades are in the README's targets table (run S15): the 1 GHz cells
  switch about 11% more at full load, and leak about as much as the 1.2 revisions after the grade's
  own recovery.

The clock tree and power tables of both 1.3 revisions (run S15):

.. include:: generated/clock_1g_lp.rst

.. include:: generated/clock_eco_1g_lp.rst

.. include:: generated/power_1g_lp.rst

.. include:: generated/power_eco_1g_lp.rst

``make 1g-final`` and ``make eco_1g-final`` build the grade's databases before recovery (the second
on the first), and ``make 1g_lp-final`` and ``make eco_1g_lp-final`` the recovered ones.

Release 1.4 adds ``dte_sp``, the 1.1 function at 900 MHz laid out anew in the same slot with 1,834
spare cells, so that the final revision could later be taken as a metal-only change on the same
base layers (Specification, Release 1.4). That change, ``dte_eco_sp``, does not close: it misses
setup at SS by 285.7 ps in the flow, and it is not signed off. Until it does, a 900 MHz stack takes
``dte_lp`` or ``dte_eco_lp`` as before, and each of them needs base layers of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Revision
     - Release
     - Database to take
     - Views
   * - ``dte_sp``
     - 1.4
     - ``build/sp_lp/pnr/6_final.odb``
     - ``views/sp/``, or ``build/sp_lp/views``
   * - ``dte_eco_sp`` (not signed off)
     - 1.4
     - ``build/eco_sp/pnr/6_final.odb``
     - ``views/final_sp/``, or ``build/eco_sp/views``

``dte_sp`` has the die, core, pins, pin order and supply mesh of ``dte_fix`` (``[frozen]`` of
``signoff/dte_sp.toml``), and its timing models are its own. ``dte_eco_sp`` keeps every base layer
of ``dte_sp``: ``checks/masks.py`` (``make masks``) finds these layers changed between the two GDS
files, which are the masks that the final revision would cost:

.. include:: generated/masks_eco_sp.rst

The spares that the change of record takes, and those left for later fixes, by type and region:

.. include:: generated/spares_eco_sp.rst

``make sp-final`` lays ``sp`` out, ``make sp-keep sp_lp-final`` recovers it, and
``make eco_sp-final`` applies the change to the recovered database.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Pin
     - Source
   * - ``core_clk``
     - middle of the south edge
     - The stack's channel controller clock, 900 MHz (the HBM3E data rate of 7.2 Gb/s divided by 8)
   * - ``cxl_clk``
     - middle of the north edge
     - The CXL controller's clock, 800 MHz, with no phase or frequency relation to ``core_clk``

The port budgets are counted from the mean arrival of the block's own clock at its registers. Budgets
at the ports are 400 ps on the south edge, 500 ps for the recall port and 450 ps for the host port on
the north edge, and 450 ps on the east edge. The parent therefore places the clock of its interface
registers so that it arrives at the block's clock pin plus the insertion delay below, and then has
the whole budget for its own side.

The clock tree of the base revision is given below (the base laid out in the slot in run S22,
``make clock-table``, late arrivals in ps
from the clock pin, with the block's 5% derates). Insertion delay and skew cover the register clock
pins, each root clock gate heads a branch, and the rest of each clock is the ungated branch. The
SRAM clock pins are hung on the register tree after it is built, so they sit inside the register
spread. The copy buffers' clock pins arrive up to 11 ps after the latest of their own registers at SS,
which the block's timing already covers.

.. include:: generated/clock_base.rst

The mean register arrival, from which the budgets count, lies within each clock's register range
(for ``core_clk`` 247.9 to 269.9 ps at SS). The timing models carry the same tree delays
(``min_clock_tree_path`` and ``max_clock_tree_path``), so a parent that is timed with the models
balances itself against them without these figures. The final revision's tree is the base's with
one more register on a ``u_copy_gate`` leaf, and ``make clock-table-compare`` holds every figure
within 3 ps of the base (largest move 0.8 ps in S24).

In scan shift both clocks run at 10 ns. The tester changes ``scan_en`` only while both clocks are
stopped, after the last shift pulse and after the capture pulse, and the block's ``scan_en`` network
settles within 1.0 ns of the pin (see `Scan test`_).

Resets
------

``core_rst_n`` and ``cxl_rst_n`` are active low and may be asserted and released at any time,
because each is synchronized inside the block. Every flop resets synchronously, so the clock of a
domain must run while its reset is low. The reset takes effect at the third rising edge after the
pin falls. A pin must stay low for at least 10 ns (eight cycles of ``cxl_clk``) with both clocks
running, so that the other domain sees the reset through its synchronizer and the host FIFO restarts
empty on both sides. Either domain may be reset alone:

- A core reset alone disarms the block, resets its region, empties every queue and lowers the port
  valids and ``dev_wr_hold``. The cxl side sees it through a synchronizer and holds the host FIFO's
  write pointer at 0 until it ends.
- A cxl reset alone empties the host port register and the FIFO, and the core side sets the
  host-lost flag if the block is armed. Device logging and copying go on.

The Interface document (section Resets) gives the exact cycles.

At power-up both pins must be asserted, each for the same 10 ns with both clocks running. A core
reset alone does not clear the host FIFO's overflow count in the ``cxl_clk`` domain, so after a
power-up without a cxl reset that count holds a random value, and the first pass marker can report
lost host writes (header bit 49) that never happened. The four-state reset testbench
(``tb/dte_reset_x_tb.sv``) shows this bit unknown in that case, on the RTL and on the routed netlist.

Recalls and reads that the block issued before a core reset may still be answered afterwards. The
block ignores those late answers, and the agent and the memory must drain them on their side. The
DMA must treat a core reset as the end of the migration, because the block comes back disarmed with
its region reset.

Channel controller
------------------

The controller keeps rules 1 to 5 of the hold contract in the Interface document. In practice this
means the following:

- The controller keeps every device write uncommitted for at least two cycles after its observation,
  so that it sees ``dev_wr_hold`` in cycle t + 2 before it commits the write observed in cycle t.
- It commits device writes in observation order, within C = 24 core cycles of their observation. A
  write that ``dev_wr_hold`` stopped commits within C cycles after the hold falls. The simplest
  controller stops all device commits while ``dev_wr_hold`` is high, which the hold contract allows.
- A controller with a longer commit latency needs a larger ``COMMIT_CYCLES``, which delays every page
  start and every restart after a hold by the same number of cycles.
- It stops presenting device writes from the third cycle of ``dev_wr_hold``, and buffers them until
  the hold falls.
- Host writes, recall write-backs included, never wait behind a held device write, and they commit
  within C cycles as well. With one ordered write queue for both sources, a held write that waits
  for a recall that waits for a write-back behind it deadlocks.

A hold for a line in flight lasts as long as the recall and read of that line, so about 32 cycles
with the agents at full speed, and needs a device write to one of the 36 lines in flight. A hold
also rises, for a cycle or two, when a bank's queue reaches four sets; each hold, however short,
stops allocation for C cycles after it. On spread pages both kinds are seldom: with both ports
writing one line a cycle on spread pages the block still copies 98.18% of a line a cycle at 900 MHz
and 99.03% at 1 GHz (Interface, Throughput, ``load_copy_rate_pct``). Writes concentrated on the pages
of one bitmap word hold often and slow copying to about half or less (Specification, Set queue
sizing), and at full rate on both ports can overflow the host FIFO.

Coherence agent
---------------

The agent answers a recall request with a response of the same tag once the host holds no modified
copy of the line and every host write to the line that was observed before the request has
committed. Responses may come in any order, and ``bi_rsp_ready`` is always high outside reset. Two
recalls of one line can be outstanding at once under different tags, and each gets its own response.
The block copies one line a cycle when the recall and the read of a line take 32 cycles together,
counted between transfers at the ports. Slower answers cut the copy rate to ``IN_FLIGHT`` / (answer
time + 4) lines a cycle, and they never stall the write observe paths.

The memory side (``m_axi_*``) is an AXI4 read-only master with single-beat reads of 64 bytes, IDs
equal to the recall tags, and read data in any order. A nonzero ``m_axi_rresp`` marks the line as a
read error in its header and in the pass's marker, and the line's data is streamed as returned.

Migration DMA
-------------

The DMA drives the command port and takes the copy stream. A migration goes as follows:

1. While the block is disarmed, REGION sets the pages to track, then ARM starts the migration. Pass 0
   streams every page of the region and ends with marker 0.
2. Each EPOCH_CLOSE streams the pages written since their last copy and ends with a marker of the
   next pass number. The DMA can send EPOCH_CLOSE at any time. The block holds it until the previous
   pass has handed out all its lines, so the DMA need not wait for the previous marker.
3. When the marker's page count is small enough, the hypervisor stops the tenant and the DMA sends
   STOP_AND_COPY. The final pass ends with a marker whose final bit is set, and the block disarms once
   that marker has been transferred. The DMA must not send REGION or ARM before then, or they are
   ignored as command errors.

The DMA writes each line to the destination at the address in its header, so it needs no state of
its own per page. It should keep ``cs_ready`` high as far as it can. A low ``cs_ready`` fills the
block's
128-line buffer and then stops new recalls, but never loses a line.

A marker flag needs software's attention:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Flag
     - Action
   * - host-lost
     - Host writes since the previous marker may be missing from the bitmap. The pages they wrote are
       unknown, so the migration must copy the whole region again: STOP_AND_COPY (with the tenant
       still running, its final bit is then meaningless) followed by a new ARM.
   * - read error
     - The marked lines went out with the data that the memory returned with an error. Their pages'
       bits are already clear, so they must be copied again the same way as for host-lost, or by a
       path outside the block.
   * - command error
     - A command was ignored. It points to a fault of the DMA's own sequence.

The block has no command that disarms without a final pass, so a migration that is cancelled ends
with STOP_AND_COPY or a core reset.

Power and IR drop
-----------------

Power comes from the project's power check (``make power-table``) on each revision's routed netlist
and extracted parasitics, with the activity of the testbench's workload run, whose registers and
SRAM contents start from seeded values. Full load is the stretch in which both observe ports and
the copy stream run at full rate (``load_start_ns`` to ``load_end_ns``). Disarmed idle is taken in
two windows: quiet, the stretch before the first ARM, and under traffic, a disarmed stretch after a
completed migration with both observe ports writing at the full-load rate; the idle limit is judged
on the second. The SRAMs appear twice: their Liberty views give about 70.5 mW at full load, and the
specification adds an estimated load of 3 mW for each bitmap SRAM and 4 mW for each copy buffer
(68 mW in all). Both are estimates, since the views are placeholders with typical-only figures.
Standard-cell figures in mW, run S10 for releases 1.0 and 1.1 (the 1.1 revisions equal their 1.0
revisions to 0.001 mW) and runs L1 and S13 (equal) for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 11 11

   * - Revision, standard cells
     - Full load TT
     - Full load SS
     - Traffic TT
     - Traffic SS
     - Quiet TT
     - Quiet SS
   * - Base and ``dte_fix``
     - 18.080
     - 14.943
     - 0.697
     - 1.211
     - 0.678
     - 1.193
   * - Final and ``dte_eco_fix``
     - 18.109
     - 14.967
     - 0.698
     - 1.212
     - 0.678
     - 1.194
   * - ``dte_lp``
     - 17.954
     - 14.383
     - 0.621
     - 0.715
     - 0.602
     - 0.701
   * - ``dte_eco_lp``
     - 17.985
     - 14.411
     - 0.622
     - 0.720
     - 0.603
     - 0.705
   * - SRAMs, Liberty (estimate)
     - 70.456
     - 70.456
     - 2.578
     - 2.578
     - 2.578
     - 2.578
   * - SRAMs, specification's load (estimate)
     - 68.000
     - 68.000
     - 68.000
     - 68.000
     - 68.000
     - 68.000

The disarmed standard-cell power under traffic is 8.10% of full load at SS and 3.85 to 3.86% at TT in
the four 1.0 and 1.1 revisions (quiet: 7.98 to 7.99% and 3.75%), and 4.97 to 4.99% at SS and 3.46% at
TT in the 1.2 revisions (quiet: 4.88 to 4.89% and 3.35%). No net stays unknown for more than half of
any window. A second seed, which draws other register start values and SRAM contents, gives the
same ratios to 0.01 point on the 1.1 and 1.2 layouts (``power_*_seed_2.rst``).

Standard-cell leakage, summed by the layout tool's timing engine over the routed netlist with the
kit's Liberty of each corner (``make lp-leakage``, runs L1 and S13, equal), is where release 1.2
differs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Revision
     - Leakage SS (uW)
     - Leakage TT (uW)
     - Against 1.1
   * - ``dte_fix`` (and base)
     - 484.24
     - 67.34
     -
   * - ``dte_eco_fix`` (and final)
     - 485.01
     - 67.46
     -
   * - ``dte_lp``
     - 165.49
     - 16.38
     - 65.8% less at SS
   * - ``dte_eco_lp``
     - 168.43
     - 16.84
     - 65.3% less at SS

The SRAMs' own leakage, about 2.6 mW in their views, is not part of these figures and does not
change. The tables by group are in ``doc/generated`` (``power_base.rst`` and the others,
written by ``make doc-tables``). Release 1.0 gave 7.8% at SS and 3.7% at TT from the quiet window
alone, with four-state activity (run S7). The sign-off command's own power figure covers the same
full-load window at TT, cells and SRAMs together, and gives the figure that its IR-drop check uses.

The block's static drop is limited to 2% of the supply on each rail, measured from its M9 pins,
and sign-off measured 0.81% on VDD and 0.86% on VSS at full load in every revision (S10). The parent's drop from its bumps to those pins
adds to it, so the parent's budget for each rail is the chip's budget less the block's measured
drop.

The block's supplies ``VDD`` and ``VSS`` are an M8 and M9 mesh, with the vertical M9 straps as the
block's pins (the abstract also shows the M8 straps below them). The parent feeds that mesh from its
bumps and connects its own grid on M9, in line with the block's straps. The block uses M1 to M7 for
signals and obstructs them, and its mesh takes M8 and M9, so the parent routes no signal over the
block on any layer.

Placement and pins
------------------

The die is 282.42 x 191.16 um (core 278.10 x 186.84 um), with the long edges north and south. Each
instance is placed with its south edge toward its stack's channel controller and PHY, in
orientation R0 or MY. MY mirrors the block about its vertical axis, which moves the copy stream and
command pins to the west edge and the scan pins to the east edge. MX and R180 would put the device
and AXI pins on the north side, away from the channel controller, and are not used.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Edge (R0)
     - Layer
     - Pins
     - Partner
   * - south
     - M5
     - ``dev_*``, ``m_axi_*`` (612 pins in about 59 um), ``core_clk``, ``core_rst_n``
     - channel controller of the stack
   * - north
     - M5
     - ``host_*``, ``bi_*`` (77 pins), ``cxl_clk``, ``cxl_rst_n``
     - coherence agent and CXL.mem write path
   * - east
     - M4
     - ``cs_*``, ``cmd_*`` (644 pins in about 62 um)
     - migration DMA
   * - west
     - M4
     - ``scan_*`` (33 pins)
     - scan chains of the parent

Each pin is two tracks wide. The observe pins sit at x of 170 to 185 um in R0, and the AXI and
recall pins east of them. The 576-bit stream is the widest bus, so the DMA's input registers for
each instance should sit close to its east edge.

Scan test
---------

The block has 16 scan chains, stitched by the layout flow: chains 0 to 14 hold the ``core_clk``
flops and chain 15 the ``cxl_clk`` flops. The chains invert, since the scan flops have only an
inverted output, and ``scan_chains.txt`` beside each layout gives each chain's length and order.
In shift both clocks run at 10 ns, with 2.5 ns for the tester at every scan port. ``scan_en`` opens
the three root clock gates as well as selecting the scan inputs.

The tester changes ``scan_en`` only while both clocks are stopped, after the last shift pulse and
after the capture pulse. The block's shift constraints bound its network from the pin to every scan
flop and root gate at 1.0 ns, as for the reset pins, and time no hold against either clock. In
mission mode the parent ties ``scan_en`` low, which the functional constraints assume.

SRAM views
----------

The 12 bitmap SRAMs (``fakeram_256x128``) and 8 copy buffers (``fakeregfile_128x64``) are the kit's
placeholder macros. Their Liberty views are typical only, their GDS cells are empty, and the
register file's shipped simulation model has other ports, so the block's benches use models of
their own (``tb/models``). What rests on these views:

- Timing through an SRAM. The block's constraints derate the macros' late arcs by 1.45 at SS and
  1.10 at TT and FF, and early arcs by 0.90. The worst setup path of the block (a bank's RAM read
  into the find-first) is one of these, so its slack is an estimate.
- SRAM power, in both the Liberty part and the specification's load.
- The GDS. The parent must merge real SRAM layouts and check the merged design.

The macros' pins and outlines are the placeholders', so a real SRAM of another size or pin order
needs a new floorplan of the block.

Known fault of the frozen RTL
-----------------------------

A device write observed exactly two cycles after the transfer of the final marker, or a host write
observed just after it, waits in its port register behind the closed log or host gate. If that
write is out of range, it is counted in the first marker after the next ARM, not in the final
marker. Software then sees an out-of-range count that is one higher than the writes that it saw
in that armed period, and the count of the previous period one lower. The count is a diagnostic
figure. No page is lost and no bit is wrong, because an out-of-range write is never logged. Both
1.0 revisions have the fault, and the Interface document (section Markers, Release 1.0) describes
it. Release 1.1 fixes it in ``dte_fix`` and ``dte_eco_fix``: a port register takes a write only
while armed in its own clock domain, so the counts of all markers add up to the out-of-range writes
observed while armed.

Hand-off views
--------------

``make views-all`` writes each revision's views from its own final layout, after ``make signoff``
or the layouts have been built: the base's into ``build/views`` and the final revision's into
``build/eco/views``. Each set holds the abstract (``dte_top.lef``), timing models at SS, TT and FF
(``dte_top_SS.lib`` and so on), the netlist, the SPEF, the functional and shift SDC standing alone,
the GDS, and ``manifest.tsv``, which gives each file's hash, revision, commit and run. The LEF and
the Liberty files are also committed, the base's in ``views/`` and the final revision's in
``views/final/``, and ``views/README.rst`` gives the caveats of each view. The 1.1 revisions' views
are written by their sign-off targets (``make fix-signoff``, ``make eco_fix-signoff``, both part of
``make signoff``) into ``build/fix/views`` and ``build/eco_fix/views``, and committed in
``views/fix/`` and ``views/final_fix/``. The two abstracts are
equal, and the timing models differ by a few picoseconds where the ECO changed or rerouted nets.
The 1.2 revisions' views are written by ``make lp-signoff`` and ``make eco_lp-signoff`` into
``build/lp/views`` and ``build/eco_lp/views``, and committed in ``views/lp/`` and ``views/final_lp/``.
Their abstracts equal the 1.1 ones, since only implant layers change, and their timing models are
their own (see `Choosing a revision`_).
