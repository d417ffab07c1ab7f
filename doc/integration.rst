Integration
===========

The accelerator carries eight instances of ``dte_top``, one beside each HBM3E stack. Each instance
connects to its stack's channel controller on the south edge, to the coherence agent and the CXL.mem
write path on the north edge, and to the migration DMA on the east edge. Each instance has its own
clocks, resets and ports. The rules that a partner must keep at the ports are in the Interface
document, and this document adds what the parent design needs to know.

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

The port budgets are counted from the mean arrival of the block's own clock at its registers. The
parent therefore balances its registers at each interface against the block's clock insertion delay,
which the block's timing views give. Budgets at the ports are 400 ps on the south edge, 500 ps for
the recall port and 450 ps for the host port on the north edge, and 450 ps on the east edge. In scan
shift both clocks run at 10 ns with ``scan_en`` high.

Resets
------

``core_rst_n`` and ``cxl_rst_n`` are active low and may be asserted and released at any time,
because each is synchronized inside the block. Every flop resets synchronously, so the clock of a
domain must run while its reset is low. The reset takes effect at the third rising edge after the
pin falls. A pin must stay low for at least 10 ns (eight cycles of ``cxl_clk``) with both clocks
running, so that the other domain sees the reset through its synchronizer and the host FIFO restarts
empty on both sides. Either domain may be reset alone, and the Interface document says what the
other domain then does.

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

A hold lasts as long as the recall and read of the line that caused it, so about 32 cycles with the
agents at full speed. Holds on spread traffic are rare, because they need a device write to one of
the
36 lines in flight.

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

Each instance is estimated at about 97 mW at full load, 68 mW of it in the SRAMs, and the disarmed
standard-cell power is at most 15% of the full-load figure. Eight instances therefore need about 0.8
W while a migration copies and a small fraction of that while disarmed. These figures are estimates
until the sign-off power analysis on the workload run exists.

The block's own static drop is limited to 2% of the supply on each rail, measured from its M9 pins,
and the estimate in the Specification is near 0.6%. The parent's drop from its bumps to those pins
adds to it, so the parent's budget for each rail is the chip's budget less 2%. Once the block's
figure is signed off, the parent may count the measured drop instead of the limit.

The block's supplies are on an M8 and M9 mesh, which the parent feeds from its bumps at their own
pitch. The block's signals use M1 to M7 only, and M8 and M9 over the block carry its mesh, so the
parent routes no signals across the block.

Placement
---------

The die is about 281 x 191 um in the first floorplan (to be fixed at RTL freeze), with the long
edges north and south. Each instance is placed with its south edge toward its stack's channel
controller and PHY, in orientation R0 or MY. MY mirrors the block about its vertical axis, which
moves the copy stream and command pins to the west edge and the scan pins to the east edge. MX and
R180 would put the device and AXI pins on the north side, away from the channel controller, and are
not used.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Edge (R0)
     - Pins
     - Partner
   * - south
     - ``dev_*``, ``m_axi_*`` (612 pins in about 59 um), ``core_clk``, ``core_rst_n``
     - channel controller of the stack
   * - north
     - ``host_*``, ``bi_*`` (77 pins), ``cxl_clk``, ``cxl_rst_n``
     - coherence agent and CXL.mem write path
   * - east
     - ``cs_*``, ``cmd_*`` (644 pins in about 62 um)
     - migration DMA
   * - west
     - ``scan_*`` (33 pins)
     - scan chains of the parent

The observe pins sit at x of 170 to 185 um in R0, and the AXI and recall pins east of them. The
576-bit stream is the widest bus, so the DMA's input registers for each instance should sit close to
its east edge.

Hand-off views
--------------

``make views`` writes the block's views from its final layout into ``build/views``: the abstract
(``dte_top.lef``), timing models at SS, TT and FF (``dte_top_SS.lib`` and so on), the netlist, the
SPEF, the functional and shift SDC, and the GDS. The LEF and the Liberty files are also committed in
``views/``, and ``views/README.rst`` gives the caveats of each view. The models carry the SRAMs'
typical-only timing, so paths through an SRAM are estimates, and the GDS leaves the SRAM cells empty,
since the kit has no layout for them. Core clock insertion at SS is 183 to 232 ps in the models.
