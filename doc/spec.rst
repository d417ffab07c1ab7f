Specification
=============

Design
------

The engine (level ``dte``, top module ``dte_top``) sits beside one HBM3E stack of the training
accelerator and supports live migration of a tenant's device memory. It observes every write to the
stack, from the device fabric and from the host over CXL.mem, and keeps one dirty bit for each 64 KB
page. When the migration DMA asks for it, the engine copies the dirty pages line by line onto a
576-bit stream. Before it reads a line, it recalls the line from the host with a back-invalidate, so
the copy is coherent. The accelerator carries eight instances, one per stack.

A migration runs in epochs. ARM clears the bitmap and copies the whole region once (pass 0), while
the tenant keeps running. Each EPOCH_CLOSE then copies the pages written since their last copy, and
the hypervisor repeats this until the dirty set is small. It then stops the tenant and sends
STOP_AND_COPY, which copies the last dirty pages and disarms the engine. Every pass ends with a
marker on the stream that carries its counts and flags.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Process and library
     - ASAP7, 7.5-track cells, LVT, RVT and SLVT (SLVT at most 28% of cells)
   * - Clocks
     - ``core_clk`` 900 MHz (1.111 ns), ``cxl_clk`` 800 MHz (1.25 ns), asynchronous
   * - Sign-off corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV, CRPR on
   * - Standard cells
     - 48,000 planned, 62,032 synthesized at ``IN_FLIGHT`` 36 (see `Cell count and IN_FLIGHT`_)
   * - Bitmap
     - 393,216 bits in 12 ``fakeram_256x128`` (single port)
   * - Copy buffer
     - 128 lines of 512 bits in 8 ``fakeregfile_128x64`` (one write and one read port)
   * - Lines in flight
     - ``IN_FLIGHT``, 36 by default
   * - Device commit bound
     - C = ``COMMIT_CYCLES`` = 24 core cycles

The ports, commands, stream formats and every rule that the testbench checks are in the Interface
document. This document explains how the design meets them and derives its sizes and margins.

Data flow
~~~~~~~~~

::

   dev_wr  --> dte_obs_dev --------------------> dte_filter --+
                                                              +--> dte_bank x 12 --> dte_claim
   host_wr --> dte_obs_host --> dte_async_fifo --> dte_filter --+                        |
                                                                                        v
   bi_req, AR  <-------------------------------------------------------------------- dte_issue
   bi_rsp, R   -------------------------------------------------------------------->     |
                                                                                        v
   cs          <-------------------------------------------------------------------- dte_copy

   cmd --> dte_ctrl (state, region, pass number, clock enables)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - Function
   * - ``dte_obs_dev``
     - 1
     - Device port register, range and region check (``dte_obs_check``), ``dev_wr_hold`` register
   * - ``dte_obs_host``
     - 1
     - Host port register on ``cxl_clk``, FIFO write
   * - ``dte_async_fifo``
     - 1
     - 16-entry Gray-pointer FIFO from ``cxl_clk`` to ``core_clk``, reset handling of both sides,
       overflow count
   * - ``dte_filter``
     - 2
     - 16-entry recent-page filter and split into bank, bank address and bit, one per port, both in the
       core domain
   * - ``dte_bank``
     - 12
     - Set queue, read-modify-write, set-merge-claim, scan position, ARM clear, starvation guard
   * - ``dte_claim``
     - 1
     - Page source of a pass (region walk or the banks' claims), claim queue of two pages with the
       C-cycle countdown, pass end
   * - ``dte_issue``
     - 1
     - Line sequencer, in-flight table, hazard match, recall and read ports, header and marker records
   * - ``dte_copy``
     - 1
     - Copy buffer, error flags, record queue, stream output
   * - ``dte_ctrl``
     - 1
     - Command port, engine state, pass number, region, marker counters, root clock enables
   * - wrappers
     - 
     - ``dte_clock_gate`` (ICG with test enable), ``dte_sync`` (two flops a bit), ``dte_reset_sync``,
       ``dte_bitmap_ram``, ``dte_buffer_ram``

Address map
-----------

A page is ``a[28:10]`` of the line address. The bitmap keeps one bit for each of the 393,216 pages
in 3,072 words of 128 bits, and the word of a page is ``page[18:7]`` with the bit ``page[6:0]``. One
word therefore covers 8 MB of neighbouring pages, and sets to those pages merge in one
read-modify-write.

Words are spread over the twelve banks with a skew by row:

- bank address ``r = word div 12`` (0 to 255)
- bank ``b = (word mod 12 + word div 12) mod 12``
- inverse: ``word = 12 * r + ((b - r) mod 12)``

For example, page 100,000 lies in word 781, bit 32. Word 781 is row 65, so it sits in bank (1 + 65)
mod 12 = 6 at bank address 65.

We skew the map because allocators and strided tensors write at power-of-two strides. With a plain
``word mod 12`` every stride of 32 MB or more reaches only three banks, and at full rate on both
ports each of those banks would need 1.26 RAM slots a cycle. The skewed map keeps consecutive words
in different banks and spreads such strides as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Page stride
     - Words touched
     - Banks, skewed map
     - Banks, ``word mod 12``
   * - 8 MB
     - 3,072
     - 12
     - 12
   * - 16 MB
     - 1,536
     - 12
     - 6
   * - 32 MB, 64 MB
     - 768, 384
     - 12
     - 3
   * - 128 MB to 2 GB
     - 192 to 12
     - 9
     - 3

A stride of 4 GB or more touches fewer than nine words in the whole stack.

Observe paths
-------------

A device write is captured in the port register at the end of the cycle in which it is observed
(cycle 0 below). The range and region check, the filter and the bank split are one register stage
each, and the set reaches all twelve banks at once, where the addressed bank puts it in its set
queue.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Device write
   * - 0
     - ``dev_wr_valid`` high at the port, sampled into the port register
   * - 1
     - Range and region check (``dte_obs_check``), hazard match in ``dte_issue``
   * - 2
     - Filter lookup, split into bank, bank address and bit. ``dev_wr_hold`` high at the port if the
       hazard match hit.
   * - 3
     - Set broadcast to the banks, entered in the bank's queue at the end of the cycle
   * - 4
     - Set visible to a read-modify-write of its word

A host write is captured on ``cxl_clk`` and written to the FIFO at the next ``cxl_clk`` edge. Its
Gray write pointer crosses in two core flops, and from there the write takes the same three core
stages as a device write, through its own filter. We keep the host filter in the core domain, after
the FIFO, so that a claim can flush both filters in the same cycle.

The host filter stage stalls while the addressed bank's queue holds three sets or more, because the
host port has no backpressure. The FIFO then absorbs the burst, and an overflow is reported in the
next marker.

The recent-page filters drop a write to a page that passed the filter lately, because its bit is set
already or its set is on the way. An entry may only exist while its page's bit is set or about to be
set, so every claim flushes both filters (see `Claim and countdown`_). A lookup in the flush cycle
never hits.

Bitmap bank
-----------

Each bank owns one ``fakeram_256x128``. Every change to a word is a read-modify-write of two RAM
cycles: the read, and in the next cycle the write of ``(read data | set mask) & ~claimed bit``. The
set mask holds every queued set to the word being read. We compute it from the queue during the read
cycle and register it, and the queued sets leave the queue in that same cycle. A set that arrives
after the read stays in the queue for a later read-modify-write.

For a claim this means that a set to the claimed bit that was queued by the read is taken into the
claim and cleared with it, and one that arrives later sets the bit again for the next pass. The
plan's text and its merge formula differed on this point, and the bank model follows the same
choice.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - RAM
     - Logic
   * - R
     - Read of the word (``ce_in`` high, ``we_in`` low)
     - Set mask of the queued sets to that word, registered. Those sets leave the queue.
   * - R + 1
     - Write of the merged word
     - ``merged = rd_out | mask``, find-first above the scan bit, clear of the found bit
   * - R + 2
     - Free for the next read
     - Claimed page and filter flush pulse registered (scan read only)

This is the set-merge-claim step. The path from ``rd_out`` through the OR, the 128-bit find-first
(four 32-bit groups with a group-any level) and the clear to ``wd_in`` must close in one cycle, and
its budget is derived in `Set-merge-claim timing`_.

Sets have priority over scan reads, but a waiting scan read is granted after at most four set
operations in a row (the starvation guard). Without it, steady writes that rotate over a few words
of one bank would keep the scan off that bank for as long as they last, and the pass would never
end. Sets to different words are picked round robin from the queue.

Merging every queued set to the word being read costs about 1,100 cells a bank. A bank that wrote
one set for each read-modify-write would need about 2,300 cells in all. It would have to drain a
word's queued sets before scanning it, though, so a scan read could wait for as many set operations
as the queue holds, instead of four.

During a scan pass each bank walks its bank addresses 0 to 255. For every word it claims the dirty
bits in ascending order, each one a read-modify-write, and the find-first is masked to the bits
above the last claimed one. A page that is written again at once therefore waits for the next pass,
and a hot page cannot hold the scan on its word. When nothing is left above the scan bit the bank
moves to the next address. A bank holds a claimed page in its output register until ``dte_claim``
takes it, and scans no further meanwhile.

ARM clears all twelve banks at once, one address a cycle for 256 cycles. The set queues are emptied
and take no sets during the clear.

Claim and countdown
~~~~~~~~~~~~~~~~~~~

A claim clears its page's bit with the RAM write in cycle W. The bank's claimed page and the filter
flush pulse are registered in W + 1, and both filters clear every entry at the end of W + 1.
``dte_claim`` takes the page into its two-page claim queue in W + 2 at the earliest, and from there
the page counts down C cycles before the sequencer may take it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Claim of page P
   * - W - 1
     - Read of P's word. Queued sets to the word are taken into the mask.
   * - W
     - Write of the word with P's bit cleared
   * - W + 1
     - Found page valid at the bank, flush pulse to both filters (a lookup in W + 1 misses)
   * - Q >= W + 2
     - P enters the claim queue with a countdown of C
   * - Q + C + 1
     - P offered to the sequencer
   * - Q + C + 2
     - Line 0 of P allocated at the earliest

The latest device write that a stale filter entry can drop is looked up in W, so it was observed in
W - 2. The latest device set that is merged into the clearing read was queued by W - 2, so its write
was observed in W - 5 or before. A host write reaches its lookup at least four core cycles after its
observation, later than a device write does. Every such write was therefore observed before the
cycle from which the countdown counts, and commits before the first recall of P. A write observed
later sets P's bit again after the clear and is copied in the next pass. The logging side's path
bench swept a device write across the claim and found this boundary exactly: writes observed up to W
- 2 leave P clean, and writes from W - 1 on leave it dirty for the next pass.

The claim queue holds two pages, so the countdown of the next page overlaps the copy of the current
one, and at one line a cycle a page takes 1,024 cycles against a countdown of 24.

Passes
------

``dte_ctrl`` keeps the engine state.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - State
     - Meaning
     - Leaves on
   * - DISARMED
     - After reset and after the final pass. Root gates closed once quiet.
     - ARM
   * - CLEARING
     - ARM clear, 256 cycles. Writes are dropped.
     - clear done, starting pass 0
   * - RUNNING
     - A pass is handing out pages and lines
     - its marker queued
   * - IDLE
     - Armed, no pass running. The previous pass may still stream.
     - EPOCH_CLOSE or STOP_AND_COPY
   * - FINAL
     - The final pass is running
     - its marker queued
   * - DRAINING
     - The final marker waits to leave on the stream
     - final marker transferred

Pass 0 walks the region from its first page to its last and pushes each page into the claim queue,
counting its C cycles from the end of the clear. A scan pass takes the banks' claimed pages round
robin through a registered ready, one page a cycle at most. A pass ends when every page has left the
claim queue and, for a scan pass, every bank has scanned its 256 words with no claimed page left.
The sequencer then queues the marker record.

A command is decoded from the command port register, so one accepted in cycle A while the engine is
idle starts its pass in A + 1 (T = A + 1), and the banks see ``scan_start`` in A + 2. A command that
must wait goes to a head register, with one skid entry behind it because ``cmd_ready`` is
registered.

Line issue
----------

The sequencer in ``dte_issue`` walks the lines of the page at the head of the claim queue. A line is
allocated when an in-flight entry and a buffer slot are free, the recall register can take it, the
record queue can take a header (for line 0), and none of the hold conditions below is present. A
page's line 0 pushes a header record (page, first line, slot, pass) to ``dte_copy``.

The recall request goes out from a port register with a skid entry behind it. A recall response
marks its entry ready for the AXI read, and the lowest ready entry loads the AR register. Read data
writes the entry's slot and frees the entry in the same cycle, and the sequencer can hand that entry
to a new line in that cycle.

Hold
~~~~

Each observed device write (the port register output) is compared with the line address of every
busy entry. A hit marks the entry and raises ``dev_wr_hold`` at the next edge, so the hold is at the
port two cycles after the observation. A new line is also compared with the device write of the
cycle before its allocation, which has passed the entry match already, and a hit raises the hold at
the same time. A line that the device write of two cycles before would hit waits one cycle instead,
because its hold would have had to be up already. Each write is therefore matched in the cycle after
its observation, and every hold for a hit is at the port two cycles after the write. The mark of an
entry clears when its read data is accepted, and the hold falls one cycle later unless another entry
or a full set queue keeps it up.

The sequencer allocates no line while ``dev_wr_hold`` is high, while a hit is about to raise it,
while any set queue is full enough for backpressure, and for C cycles after the hold falls. The last
rule covers a held write that the controller may still have queued (design review DR-5).

Entry loop
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Cycle
     - Step
     - Engine cycles
   * - A
     - Line allocated, entry busy, request register loaded
     - 1
   * - A + 1
     - ``bi_req`` at the port, transferred (``bi_req_ready`` high)
     -
   * - A + 1 + a
     - ``bi_rsp`` transferred at the port
     -
   * - A + 2 + a
     - Response in its port register, read queued, AR register loaded
     - 2
   * - A + 3 + a
     - AR at the port, transferred
     -
   * - A + 3 + a + b
     - R transferred at the port
     -
   * - A + 4 + a + b
     - Read data in its port register, slot written, entry freed and reallocated
     - 1
   * - total
     - entry life 4 + a + b cycles
     - k = 4

Here a and b are the agent's and the memory's own latencies, counted between transfers at the ports.
The entry life is a + b + k with k = 4, so one line a cycle needs ``IN_FLIGHT`` >= 32 + k = 36 when
a + b = 32. The workload run at smaller sizes shows the loop (``make in-flight``, run S9): 34 entries
copy 94.45% of a line a cycle and 35 entries 97.23%, which are 34/36 and 35/36.

Copy buffer and stream
----------------------

Eight ``fakeregfile_128x64`` behind ``dte_buffer_ram`` form one 128 x 512 RAM, written by the R
channel at the entry's slot and read in slot order, one line a cycle. Slots form a ring in
allocation order, so the stream keeps allocation order whatever order the data came in. A 128-bit
filled flag and a 128-bit error flag sit beside the buffer, written with the slot.

Headers are not stored per slot. ``dte_copy`` keeps a queue of two records and labels each line from
the record that starts at or before its slot, counting lines from the record's first line. A marker
record leaves once every slot before it has left. A restart of a page in the final revision is one
more header record, so the labels stay right without a change here (design review DR-3).

The buffer's read register holds a stalled beat, so a single 576-bit output register gives full rate
under ``cs_valid``/``cs_ready``. A marker leaves the record queue only when it moves into the output
register, which costs one idle cycle on the stream for each marker.

Commands and stream formats
---------------------------

The command encodings, the line header and the marker are defined in the Interface document
(sections Commands and Copy stream), and we do not repeat them here. ``dte_ctrl`` decodes the opcode
from ``cmd_data[63:60]`` and keeps the region, the pass number and the final flag. A line's header
is built in ``dte_copy`` from the record that covers its slot (page, first line, pass, final) and
the line count since that record, with the read error flag of the slot in bit 62.

A marker record carries a snapshot taken when it is queued: the lines and pages that ``dte_issue``
counted at allocation in this pass, and the out-of-range count, the host-lost flag and the command
error flag of ``dte_ctrl``, which restart from zero in the same cycle. The marker's read error bit
is collected in ``dte_copy`` from the error flags of the pass's lines as they leave.

Clocks and clock gating
-----------------------

``core_clk`` enters in the middle of the south edge and ``cxl_clk`` in the middle of the north edge.
Both have 35 ps of setup and 8 ps of hold uncertainty. Every crossing goes through ``dte_sync``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - Direction
     - Width
   * - FIFO write pointer (Gray)
     - cxl to core
     - 5
   * - FIFO read pointer (Gray)
     - core to cxl
     - 5
   * - Overflow count (Gray)
     - cxl to core
     - 2
   * - Armed
     - core to cxl
     - 1
   * - Core reset active
     - core to cxl
     - 1
   * - CXL reset active
     - cxl to core
     - 1

The FIFO's data is read on ``core_clk`` only after its pointer has crossed, so it needs no
synchronizer. Every crossing is bounded by ``set_max_delay`` of 1.0 ns, the specification's limit.

The disarmed engine must burn at most 15% of its full-load standard-cell power, so the gates sit at
the root of each branch, and each is a ``dte_clock_gate`` (``ICGx2_ASAP7_75t_R`` with ``SE`` on
``scan_en``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Branch
     - Clock
     - Contents
     - Enable
   * - logging
     - core
     - ``dte_obs_dev``, both ``dte_filter``, the host check stage, all ``dte_bank`` with their RAM
       clocks
     - core reset, or armed (now or next cycle), or ``dev_wr_hold`` high
   * - copying
     - core
     - ``dte_claim``, ``dte_issue``, ``dte_copy`` with the buffer RAM clocks
     - core reset, or armed (now or next cycle), or any port valid, entry, slot or record still busy
   * - free
     - core
     - ``dte_ctrl``, command port, reset synchronizers, FIFO read side and core synchronizers
     - ungated
   * - host
     - cxl
     - ``dte_obs_host``, FIFO write side
     - armed (synchronized into cxl), or cxl reset, or core reset (synchronized into cxl)

Each enable comes from a flop on the ungated clock beside its gate, so it has close to a full cycle
to reach the gate's ``ENA``. The cxl reset synchronizer and the two synchronizers into cxl run on
the ungated ``cxl_clk``.

We force every enable on while its own domain's reset is active (design review DR-2). Without that,
a gate that is closed at power-up would never let the synchronous resets behind it act, and the port
valids and the FIFO pointers would keep their power-up values. A gate closes only after its port
valids and ``dev_wr_hold`` are low and nothing is in flight, so no handshake is frozen half done.

Resets
------

``dte_reset_sync`` samples each reset pin with two plain flops of its own clock and gives an
active-high synchronous reset ``rst``. ASAP7's scan flops have no asynchronous reset, so no flop in
the design has one. Flops that hold only data (addresses, line data, queue contents) have no reset
at all, and their valid bits do.

The core reset returns the engine to DISARMED, empties every queue and entry, and lowers the port
valids, the readies and ``dev_wr_hold``. The bitmap RAM is not cleared, because ARM clears it before
it is read again. The CXL side sees the core reset through a synchronizer and holds the FIFO write
pointer at 0.

The CXL reset clears the host port register and the FIFO write side. The core side sees it through a
synchronizer, holds the FIFO read pointer at 0 and, if the engine is armed, sets the host-lost flag.
Both sides therefore restart empty, whichever side was reset, and device logging and copying go on.
After a CXL reset alone the write pointer drops to zero in one step, not in Gray order. The read
side takes no stale word: the reset reaches it no later than the pointer's jump, since the reset
changes one ``cxl_clk`` edge earlier and both crossings are bounded at 1.0 ns.

The exact cycles at the ports are given in the Interface document (section Resets).

Floorplan
---------

The outline is a rectangle with its long edges north and south. We size it from the area at 52%
starting utilization, which leaves room for scan, the clock tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Plan (um2)
     - First floorplan (um2)
   * - 12 x ``fakeram_256x128`` (16.72 x 84.0 um)
     - 16,854
     - 16,854
   * - 8 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,247
     - 2,247
   * - Standard cells
     - 6,200 (48,000 cells)
     - 7,790 (60,563 cells)
   * - Total
     - 25,300
     - 26,891
   * - Core at 52% utilization
     - 48,650
     - 51,718
   * - Core at about 1.5 to 1
     - 270 x 180 um
     - 276.8 x 186.8 um
   * - Die, with a 2.16 um margin
     -
     - 281.1 x 191.2 um

The first floorplan was made by the flow from the first flat synthesis of the whole block
(``IN_FLIGHT`` = 36). That netlist is an estimate before any repair, with the clock still missed by
433 ps, so its area will grow. The release 1.0 flow computed the outline from the netlist it read
in the same way; every layout now takes the slot's outline and pins (see The slot).

The height is rounded to whole rows of 0.27 um in the flow.

The banks fill the west of the core in two rows of six, the north row flush with the north edge and
the south row flush with the south edge. Two rows of 84 um leave a strip of about 19 um between them
for the set broadcast and the claimed pages. Each row is three mirrored pairs, whose pin edges face
a channel of about 20 um that holds the two banks' logic, so the set-merge-claim path stays inside
the channel. Three pairs of 2 x 16.72 um and three channels of 20 um take 160 um, and the last bank
ends at x = 162.5 um, clear of the observe pins.

The macros block M1 to M4 only. Their pins need about 50 ps of hold at every corner, and the
channels leave room for about five hold buffers for each RAM input. The east part, about 115 um
wide, holds the issue logic in the north, the copy buffer in the south, and the stream and command
registers along the east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 38

   * - Edge
     - Interfaces
     - Pins
     - Length at 0.096 um a pin
   * - south
     - ``dev_*``, ``m_axi_*``, ``core_clk``, ``core_rst_n``
     - 612
     - 59 um, east of the banks
   * - north
     - ``host_*``, ``bi_*``, ``cxl_clk``, ``cxl_rst_n``
     - 77
     - 7 um
   * - east
     - ``cs_*``, ``cmd_*``
     - 644
     - 62 um of 187 um
   * - west
     - ``scan_*``
     - 33
     - 3 um

A pin takes two M4 or M5 tracks (0.096 um). The device and host observe pins sit at x of 170 to 185
um, clear of the last bank, so that their port registers can sit at the pins (design review DR-10).
The AXI and recall pins lie east of them.

The power grid has M1 and M2 rails, M5 and M6 straps, and a mesh on M8 and M9 that the parent feeds
at its bump pitch. Macro grids on M5 reach the SRAMs' supply pins. Signals route on M1 to M7 only.

Sizes and margins
-----------------

Cell count and IN_FLIGHT
~~~~~~~~~~~~~~~~~~~~~~~~

From the entry loop above, one line a cycle needs ``IN_FLIGHT`` >= 32 + k = 36. A smaller value
gives ``IN_FLIGHT`` / 36 lines a cycle with 32-cycle agents, so ``copy_rate_pct`` reaches its target
of
95 only from 35 entries. More entries only help agents slower than 32 cycles. The default is 36, and
after synthesis ``IN_FLIGHT`` is set, at 36 or above, to the value that brings the block nearest
48,000 cells.

The copy side's smoke bench (recall 16 and read 16 cycles at the ports, ``cs_ready`` high, 4,096
lines) measured the rate below, which matches ``IN_FLIGHT`` / 36, and the top-level workload run gave
the last column. The cell counts come from the flat synthesis of the whole block.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 20 18

   * - ``IN_FLIGHT``
     - Cells, all
     - Cells without buffers and ties
     - Lines a cycle, smoke bench
     - ``copy_rate_pct``, workload run
   * - 34
     - not synthesized
     - not synthesized
     - 0.9446
     - not run
   * - 35
     - not synthesized
     - not synthesized
     - 0.9722
     - not run
   * - 36
     - 62,032
     - 61,949
     - 1.0000
     - 100.00
   * - 40
     - 61,778
     - 61,670
     - not run
     - not run yet
   * - 48
     - 63,617
     - 63,517
     - not run
     - not run yet

Synthesis of single modules at SS already pointed above the plan's estimate: about 3,400 cells for
one bank (the plan had 2,400), 8,600 for ``dte_issue`` at 36 entries (5,000), 3,900 for
``dte_copy``,
1,400 for one filter and 700 each for ``dte_claim`` and ``dte_ctrl``. The first flat synthesis gave
60,563 cells, 9,606 of them registers, before repair. The floorplan above is sized from it.

The counts in the table come from the build that reads arrays as plain registers and keeps every
register, and vary by about 1.5% from run to run, which is why 40 entries came out below 36. All three
are 29 to 33% above the plan's 48,000. About 9,600 of the cells are one inverter a flop, because the
scan-ready flop has only an inverted output and registers keep their RTL polarity, and the banks
merge every queued set into each read-modify-write (about 1,100 cells a bank). 36 is the value
nearest 48,000 and the smallest that sustains one line a cycle, so ``IN_FLIGHT`` stays at 36. The
block is neither padded nor cut to reach the estimate.

Set-merge-claim timing
~~~~~~~~~~~~~~~~~~~~~~

The RAM's read data goes through the merge, the find-first and the clear to the RAM's write data in
one cycle. Launch and capture are the same RAM clock pin, so CRPR removes the clock path entirely.

The SRAM views are typical only (0.7 V, 25 C), and the kit's own cells are 1.4 to 1.5 times slower
at SS than at TT. We therefore derate the macros' late arcs by 1.45 at the slow corner, which is
more than the 10% that sign-off asks for a typical-only view (design review DR-9).

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - -35
   * - RAM clock to ``rd_out``, 218 typical x 1.45
     - -316
   * - RAM setup at ``wd_in``, 50 typical x 1.45
     - -73
   * - Left for logic and wire, including the 5% late derate
     - 687

The logic in that window is one OR, the masked find-first (five prefix levels inside a 32-bit group,
one level across groups, one AND), one AND-NOT and a mux for the clear, plus the 128-bit fan-out of
``rd_out`` and the wire across the 20 um channel. A synthesis of one bank alone at SS with this
derate, before placement, mapped it to 13 logic levels and met the clock with 15 ps of slack. That
margin is thin, and the figures rest on the typical SRAM model and the 1.45 derate, so they are
estimates. The placed and routed slack of this path at SS goes into the run records, and no run
exists yet.

Visibility latency
~~~~~~~~~~~~~~~~~~

The interface requires a device write observed 6 cycles before the pass start T, and a host write
observed 10 core cycles (11.1 ns) before it, to be copied in that pass. A scan read of the first
word comes no earlier than T + 2, since ``scan_start`` is registered. A set must be in the queue
before that read.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Device (cycles)
     - Host (ns)
     - Host (core cycles)
   * - Observation cycle at the port
     - 1
     - 1.25
     - 1.13
   * - FIFO write and pointer register (cxl edge)
     -
     - 1.25
     - 1.13
   * - First core edge after the pointer changes, worst case
     -
     - 1.11
     - 1.00
   * - One more edge if the first stage resolves late
     -
     - 1.11
     - 1.00
   * - Second synchronizer stage
     -
     - 1.11
     - 1.00
   * - Range and region check, filter and split, queue entry
     - 3
     - 3.33
     - 3.00
   * - In the queue after the observation cycle begins
     - 4
     - 9.17
     - 8.25
   * - Bound
     - 6
     - 11.11
     - 10
   * - Margin before the first scan read at T + 2
     - 4
     -
     - 3.75

The observe-path bench of the logging side measured 4 cycles for the device path and 6.25 to 7.25
core cycles for the host path over 200 random clock phases. The worst case in the table needs a
metastable first stage as well.

The device bound holds at every load, because the device path never stalls after the port. The host
bound holds while the host filter stage is not stalled by a bank at its host threshold, which is the
case without bank conflicts. Under steady overload of one bank a host write can wait longer, and the
interface says so.

Set queue sizing
~~~~~~~~~~~~~~~~

A bank retires at most one read-modify-write every two cycles, which takes all queued sets to one
word. Sets arrive from the device at up to one a cycle and from the host at up to 0.89 a core cycle.
On spread pages each bank sees 1.89 / 12 = 0.16 sets a cycle, about a third of its slots.

The queue has 10 entries. ``dev_wr_hold`` rises when a bank's count of queued sets reaches 4
(``queue_high``), and a host set enters only while the count is below 3. The count is a register
that equals the number of queued sets: the sets that a read merges leave it in the cycle of that
read, as they leave the queue.

Every rise of ``dev_wr_hold``, however short, stops allocation for the hold and for C cycles after
it (rule 9 of the hold contract), about 25 cycles of copying. On spread pages the count reaches 4
seldom: with both ports writing one line a cycle on 320 pages of ten bitmap words while pass 0
streams, the copy rate is 98.18% at 900 MHz and 99.03% at 1 GHz (``load_copy_rate_pct``, workload
run), and 99.6% and 99.2% with 300 pages over all twelve banks (run W2). On the pages of one bank,
even of one word, the threshold counts sets while one read-modify-write takes them all, so the hold
is frequent and copying slows: with the device at one write a cycle and the host at 0.4 on 40 pages
of one word, 54% at 900 MHz and 60% at 1 GHz; with both ports at full rate on 32 pages of one word,
22% and 19% (run W2). The host path then waits on the host threshold, and the host FIFO can overflow: the
next marker reports a lost host observation. ``log_rate_pct`` and the host FIFO are specified on
spread pages.

A device write observed in cycle t is counted from cycle t + 4. The controller may present writes in
the first two cycles of a hold, so a write reaches the queue only if the count was below 4 in one of
the cycles t - 1 to t - 3. Take any cycle c with a count of 4 or more, and let s be the last cycle
before c with a count below 4. The device sets counted after s come from port cycles up to s + 3, so
there are at most seven of them. A host set can enter after s only at s + 1, and only from a count
below 3. Without any credit for sets written meanwhile, the count stays at most max(3 + 7, 2 + 1 +
7) = 10, and the same bound holds for the count plus the arrivals of the cycle. The RTL asserts that
the queue never overflows.

The threshold trades holds on spread traffic against queue entries. In the bank's unit bench, with
both ports at one write per own cycle on random pages, the log rate was 96.6% at a threshold of 2,
99.66% at 3, 99.95% at 4 and 99.999% at 6. We take 4, which saves two entries (about 250 cells a
bank) against 6.

With the starvation guard a scan read waits for at most four set operations (8 cycles). Under the
second review's stream (case R2-3 of the design review) the bank's unit bench granted a scan read at
least every 10 cycles, and a 256-word pass with 32 claims took 2,944 cycles. Without load the scan
of a bank takes two cycles a word and two a claim, 512 cycles at least for the 256 words.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Load at full rate
     - mW
     - Basis
   * - 12 bitmap SRAMs
     - 36
     - 3 mW each, specification's load
   * - 8 buffer SRAMs
     - 32
     - 4 mW each, specification's load
   * - Standard cells
     - about 29
     - estimate, 2 W/mm2 over the core less the SRAMs
   * - Total
     - about 97
     -

These were the plan's estimates. On the routed block (run S7) the standard cells take 18.2 mW at TT
in the workload run's full-load window, and the SRAMs' Liberty views add about 70.5 mW of their own
on top of the specification's load of 68 mW. Sign-off judges power and IR drop in that window. The
Integration document gives the table for both revisions, corners and windows. At 0.7 V the planned
97 mW is about 140 mA, or 2.9 A/mm2 over the core.

The specification limits the static drop to 2% of the supply on each rail, 14 mV at 0.7 V, measured
from the block's M9 pins. The grid has M5 and M6 straps 5.4 um apart, M7 straps and an M8 and M9
mesh
21.6 um apart. Most of the block's own drop lies in the M6 and M7 straps between their feeds. A strap
at pitch p, fed every L um and loaded evenly, drops ``J * p * R * L**2 / 8``, with J the current
density and R the strap's resistance per um. We take the sheet resistances from the platform's
extraction values (0.38 ohm a square on M6, 0.39 on M7).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Strap
     - Width (um)
     - R (ohm/um)
     - p (um)
     - L (um)
     - Drop (mV)
   * - M6, fed by M7
     - 0.288
     - 1.3
     - 5.4
     - 21.6
     - 1.2
   * - M7, fed by M8
     - 0.544
     - 0.72
     - 21.6
     - 21.6
     - 2.6
   * - Total (estimate)
     -
     -
     -
     -
     - about 4

The M1 and M2 rails between M5 straps add less than 1 uV, and the mesh is fed at every crossing. The
estimate is about 0.6% of the supply, under a third of the limit. Sign-off measured 0.81% on VDD and 0.86% on VSS at
full load (run S7), with the block fed at its M9 pins.

Idle power
~~~~~~~~~~

While disarmed, only the free branch and the root trunks toggle. The free branch holds the command
port, the state, the region, the marker counters, the enable flops, the reset synchronizers, the
FIFO read side and the core synchronizers, a few hundred flops against several thousand in the gated
branches. The host branch is closed, and only the reset synchronizer, the synchronizer of the armed
and core reset signals and the enable flop run on ``cxl_clk``. Leakage of every cell stays, and the
SRAMs' own leakage (about 0.13 mW each in their views) does not count against the 15%, which is set
on standard-cell power.

We therefore expect the disarmed standard-cell power to lie well below 15% of full load. The check
(``make power-idle``) compares a disarmed window of the workload run with its full-load window, on
the routed netlist with its extracted parasitics, at TT and at SS. The limit is judged at SS, where
the ratio is worst. Idle power there is mostly leakage, which at 100 C is about seven times that at
TT, while the switching power of full load falls with the lower supply.

In the field the engine spends most of its life disarmed after a migration, while the fabric and
the host go on writing. Since release 1.1 the judged window is therefore a disarmed window after a
completed migration (final pass, marker, disarm), with both observe ports at the full-load window's
rate on 44 pages and the command port quiet (``eco/fix/workload.patch``, Design review RR-2a). The
quiet window after power-up is reported beside it. Registers without reset start from seeded
values and the SRAM models from seeded contents, so that no figure rests on unknown nets; the check
gives the share of nets that stay unknown for more than half of each window and fails above 2%
(RR-2b). On all four layouts the ratio under traffic is 8.10% at SS and 3.85 to 3.86% at TT, the
quiet window 7.98 to 7.99% at SS, and no net is left unknown (runs W1 and F1). The observe ports'
gates stay closed while disarmed, so their traffic adds only about 0.02 mW, in the port registers
and the range check. Release 1.0 judged the quiet window alone, four-state: 7.8% at SS and 3.7% at
TT (run S7).

Final revision
--------------

The final revision is a functional ECO, delivered beside the base revision. During stop-and-copy no
pass follows, so a device write that hits a page of the final pass while it is being copied would be
lost. The final revision restarts the copy of that page from line 0 instead. The rules below come
from the design review (DR-3, DR-4 and R2-2) and from the line model.

- A page of the final pass counts as being copied from the clear of its bit until the read data of
  its last line has been accepted. A device write to any line of the page in that interval restarts
  it: with D the cycle in which that read data is transferred, a write observed up to D + 1
  restarts the page, and one observed from D + 2 does not. A write to a page that still waits in the claim queue restarts its countdown instead.
- The page stays current in ``dte_issue`` until its last read data is back, and the final pass ends
  only then. Otherwise a write to a line that is still in flight after the last allocation would
  restart nothing.
- A restart pushes a new header record (page, line 0, slot, pass) and allocates from line 0 again.
  Lines that are already in flight still leave under the old header, so ``dte_copy`` needs no change.
- The restart allocates line 0 no earlier than C cycles after the write that caused it, and no earlier
  than C cycles after ``dev_wr_hold`` falls. With only the second wait, the new line 0 can be allocated
  within two cycles of the write, held by the new-line match, and read before the write commits.

The plan estimated about 60 gates and two flops in ``dte_claim`` and ``dte_issue``. The change as
built (``eco/rtl.patch``) needs one flop, ``lines_done`` in ``dte_issue``, which stops allocation
after line 1,023 while the page waits for its last read data, and about 85 gates: two 19-bit page
compares (the head of the claim queue and the current page), the reload of the existing post-hold
wait, which gives both waits of a restart, and the release term. Only the head of the claim queue is
compared, because a page behind it is taken at least one whole page copy after any write to it. The
flow keeps room for about 400 added or moved cells beside the issue and header logic. On the 900 MHz
base laid out in the slot after the set count change the patch adds 278 cells and removes 83, and
the ECO's timing and slew repair brings the cells added to 344 (run S24). That patch takes two rules
of the netlist patcher that the other patches do not (``--block-mends``, ``--local-mends`` in
``eco/eco.mk``; Design review HZ-8). When the proof finds the same points different in two attempts
in a row, the mend that reached most of them is blocked, one an attempt, before the points count as
stubborn and their input cones are copied whole. And a changed net met while a cone is copied is
built from its old counterpart, the base net that equals it when the new registers and the
final-pass flag hold the base's function, and one glue gate, where that is cheaper than copying
its gate; the glue feeds only the copy. At 1 GHz the ECO adds 151.

Two consequences follow from the rules. With steady device writes to the page being copied, the
page restarts again and again and the final pass does not end, so the hypervisor must have stopped
the tenant's writes. A restarted page counts once in the marker's page count for each run that
starts from line 0, as its headers show.

The copy rate of the final pass is measured by the ``commands`` run with ``+rate=final``, with the
agents of the workload run (recall and read in 16 + 16 cycles, ``cs_ready`` high) over eight pages.
The base revision streams its final pass at full rate, as it does its scan passes. In the final
revision every page boundary costs 37 cycles, because line 0 of the next page is allocated only
once the entry table has drained (the 36-cycle entry life and one cycle to take the next page).
Eight pages give 96.94%, and a long pass tends to 1,024 / 1,061 or 96.5%, so the copy-rate target
of 95% holds in that pass too. Slower agents cost more at each boundary, and the target holds while
recall and read together take at most about 48 cycles.

With a device write into the page being copied about once in 2,048 cycles, each restart leaves a gap
of about C cycles on the stream and streams the lines already copied again. The stream rate then
stays near 96%, while distinct lines arrive at 75% to 86% of full rate over four seeds. The base
revision takes the same writes at 99.4%, but only because it never copies those lines again, so
they are stale at the destination.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (``commands`` run, seed 8, one write in about 2,048 cycles)
     - Base
     - Final revision
   * - ``final_copy_rate_pct``, quiet pass
     - 100.00
     - 96.94
   * - ``final_restart_copy_rate_pct``, lines streamed
     - 99.42
     - 96.18
   * - ``final_restart_net_rate_pct``, distinct lines
     - 99.42
     - 85.78

The final revision's sign-off holds ``final_copy_rate_pct`` to the target as a goal.

Release 1.1
-----------

Release 1.0 has one known fault, in both revisions: an out-of-range write taken by an observe port's
register at the last edge before its gate closes after the final marker waits there, behind the
closed gate, and is counted in the first marker after the next ARM (Design review RR-1). The
counts of all markers then do not add up to the out-of-range writes observed while armed. Release
1.1 fixes it in both revisions, without reopening the frozen RTL, as a functional ECO on each
revision's routed 1.0 database:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Revision
     - 1.0 database
     - Sources
   * - ``dte_fix``
     - base (``build/pnr``)
     - frozen RTL, ``eco/fix/rtl.patch``
   * - ``dte_eco_fix``
     - final (``build/eco/pnr``)
     - frozen RTL, ``eco/rtl.patch``, ``eco/fix/rtl.patch``

The change is one term in each port register: ``dte_obs_dev`` takes ``dev_wr_valid & armed`` and
``dte_obs_host`` takes ``host_wr_valid & armed``, where the host's armed flag is the one that
already crosses to ``cxl_clk`` (``armed_cxl``), so no new crossing is made. A write is then taken
only while armed in its own domain, and none waits behind a closed gate. The Interface document's
Markers section gives, per port and per cycle around each marker and ARM, which marker counts a
write; the reference model follows it and checks the counts exactly in the marker edge case of the
``rearm`` run.

On the layout the change is three cells (an AND2 at the device port register, an inverter and an
AND3 at the host's) and six cells removed (the hold cells between the 1.0 input buffers and the old
register inputs, and two gates of the old logic), with seven nets rerouted. The new gates take
the outputs of the 1.0 input buffers (``eco/port_buffers.py``). No register is added, so the clock
tree, the scan chains, placement, pins and outline stay as in 1.0, which each configuration's
``[frozen]`` table checks against its 1.0 database. The patch and the except lists are written by
``eco/netlist_patch.py`` and ``eco/frozen.py`` from the databases (run F1).

Release 1.2: leakage recovery
-----------------------------

While the engine is disarmed, most of its standard-cell power is leakage: at SS the traffic
window's 1.21 mW of cells is 61% leakage (run W1), and the engine idles on all eight stacks of an
accelerator. Setup at SS closes with +46.3 ps (``dte_fix``) and +42.0 ps (``dte_eco_fix``) in
sign-off, and most endpoints have far more. Release 1.2 takes back the leakage that timing does not
need, with no change of function, as one more ECO on each routed 1.1 database:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Revision
     - 1.1 database
     - What changes
   * - ``dte_lp``
     - ``dte_fix`` (``build/fix/pnr``)
     - cell masters only, each to a higher threshold voltage flavour
   * - ``dte_eco_lp``
     - ``dte_eco_fix`` (``build/eco_fix/pnr``)
     - the same

The three flavours of an ASAP7 cell share their outline, pins and obstructions on every routing
layer, and differ only in the implant layers. A swap therefore needs no placement and no routing,
and the netlist keeps every instance and net. At SS and 100 C an SLVT INVx1 leaks 38.8 nW, an LVT
one 6.2 nW and an RVT one 1.0 nW (kit Liberty), so a swap from SLVT to RVT takes back about 97% of a
cell's leakage, and one from LVT about 84%.

Where the leakage is
~~~~~~~~~~~~~~~~~~~~

``make lp-leakage`` (``checks/leakage.tcl``) sorts every cell of a routed layout into a class and
sums its leakage at SS (0.63 V, 100 C) and TT, with the worst setup slack at SS of the class's
cells. On the 1.1 layout of ``dte_fix`` (``dte_eco_fix`` is within 0.3% in every row):

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 14 12 14 12

   * - Class
     - Cells
     - SLVT / LVT / RVT
     - SS (uW)
     - TT (uW)
     - Worst setup at SS (ps)
     - Cells under 50 ps
   * - clock tree and clock gates
     - 357
     - 3 / 354 / 0
     - 14.55
     - 1.53
     - 40.3
     - 6
   * - synchronizer flops
     - 34
     - 4 / 7 / 23
     - 1.88
     - 0.27
     - 217.8
     - 0
   * - other flops
     - 9,573
     - 70 / 109 / 9,394
     - 52.27
     - 5.19
     - 77.5
     - 0
   * - inverter behind a flop
     - 8,589
     - 134 / 137 / 8,318
     - 5.95
     - 0.70
     - 85.2
     - 0
   * - hold buffers
     - 3,567
     - 0 / 0 / 3,567
     - 1.24
     - 0.09
     - 69.0
     - 0
   * - port buffers
     - 1,853
     - 968 / 223 / 662
     - 122.19
     - 19.84
     - 34.4
     - 27
   * - other logic
     - 46,270
     - 3,204 / 7,287 / 35,779
     - 286.16
     - 39.72
     - 34.4
     - 53
   * - total
     - 70,243
     - 4,383 / 8,117 / 57,743
     - 484.24
     - 67.34
     - 34.4
     - 86

The clock tree is the design's clock cells and everything that drives a clock net; the
synchronizers are both flops of each ``dte_sync`` (``meta_q`` and ``q``); port buffers are the
buffers on a port's net. SLVT cells are 6% of all cells and leak 65% of the total. Repair chose them
for paths that were short of time at the stage where it ran, and most now have far more slack than
they need: only 73 SLVT and LVT cells outside the clock tree lie on a path with less than 50 ps.

Three classes are kept as they are, 16.4 uW (3.4%) at SS. The clock tree and its gates are frozen,
and their delays set the tree's skew and the port budgets that follow it. The synchronizer flops
keep their flavour because a slower flop resolves metastability more slowly, so its MTBF would
fall. The SRAMs are not standard cells. Hold buffers are already all RVT. That leaves 12,132 cells
below RVT in ``dte_fix`` (12,149 in ``dte_eco_fix``), which hold 79% of the leakage. If all of them
went to RVT the total would fall by about 75%, so the 40% target can be met with a good part of
the critical cones left alone.

The plan of the recovery
~~~~~~~~~~~~~~~~~~~~~~~~

The recovery (``flow/recover.tcl``, ``make lp-final``) runs on the routed 1.1 database with the
1.1 SPEF, one corner a session as sign-off times. The flow's constraints leave ``scan_en`` free, so
shift paths are timed together with functional ones.

1. At SS, in slack windows of 400, 250, 160, 110, 80, 60, 45 and 35 ps: every candidate cell whose
   worst slack is at least the window goes to RVT. These cells give up slack that no endpoint
   needs, so they come first, the widest window first. After each window the pass settles: every
   endpoint under its floor steps back the swapped cells on its worst path by one flavour, and
   where none of that path's own cells was swapped, the swapped loads on its nets and the swapped
   flops on its launch and capture clock leaves. It repeats until no endpoint is under its floor.
   From the 20th round of a settling step (``recover_narrow_rounds``) every path under the floor
   to a failing endpoint steps back, not only the worst: where tens of paths meet near the worst
   at one endpoint, as at ``u_issue.free_slots[7]`` of ``eco_1g``, one path a round does not
   settle it within the 40 rounds a step may take. The other recoveries settle within 18 rounds.
2. Every cell still below RVT is then tried alone: it is swapped to RVT, the slack it uses is read
   at its output, and it is swapped back. The cells are taken in order of leakage saved per ps of
   slack used, each to RVT or else to LVT, and a swap stays only if the cell's paths keep the guard
   band. The pass settles as in step 1.
3. In a session at FF, the swaps are made again on the 1.1 database and hold is judged. A swap on a
   path under its hold floor would step back (none did).
4. The figures of each corner are taken in a session of their own, the SPEF is extracted again
   (the wires are those of 1.1), and the GDS is written with the 1.1 fill.

A setup floor is the guard band, or, for an endpoint that was already under the band in the 1.1
layout, its 1.1 slack less 0.5 ps. A hold floor is the smaller of the 20 ps repair margin and the
endpoint's 1.1 hold slack, less 1 ps, because a swapped flop loads the frozen tree's leaf a little
differently and moves arrivals by a fraction of a ps. Slew and capacitance limits step back the
swapped drivers of a net that breaks one. ``make lp-recovery-check`` checks the result: no cell of
a kept class swapped, every swap to a higher flavour of the same cell, every endpoint at or above
its floor, and leakage at SS at least 40% under the 1.1 figure.

Setup guard band
~~~~~~~~~~~~~~~~

The flow's timing and the sign-off command's differ, so the recovery keeps a band of setup slack
at SS that covers the largest amount by which the flow reads an endpoint better than sign-off
does. ``make guard-band`` compares them endpoint by endpoint on the 1.1 layouts of the same make
signoff run, taking sign-off's worse slack of its two modes, since the flow times both at once:

.. include:: generated/guard_band.rst

The band is the larger of 10 ps and the largest excess rounded up. On the 1.1 layouts before the
set count change the largest excess, 24.6 ps, lay on the device port's input path, whose budget
sign-off counts from its own mean clock arrival, and the band was set to 25 ps (``recover_guard``
in ``flow/settings.tcl``). On the layouts in the slot (table above, runs S23 and S24) the largest
excess is 9.7 ps, so the derived band is 10 ps and the recovery keeps 25 ps; ``make guard-band`` fails if the
setting is smaller than the band that the run derives. Elsewhere the flow reads worse than
sign-off, by up to 763 ps where the free ``scan_en`` joins paths that sign-off splits between its
two modes.

The risk of this step is a wall of paths just above the band. The recovery's tables give the
endpoints under 10 ps, under the band, and within 10 ps above it, before and after.

Implant at swapped cells
~~~~~~~~~~~~~~~~~~~~~~~~

The fill beside a swapped cell keeps the implant it had in 1.1, which the base flow chose to match
its neighbours at the time. A swapped cell can therefore sit beside fill of its old flavour. The
DRC deck on the GDS judges the implant rules; the recovery redoes no fill unless it shows a class
of error that a stock block does not have.

Results
~~~~~~~

``make lp-recovery-check`` writes the table of each revision (run S13):

.. include:: generated/leakage_lp.rst

.. include:: generated/leakage_eco_lp.rst

Most of what is left lies in cells the recovery may not take or did not need to: the RVT cells
already there (86 uW at SS, mostly flops and the inverters behind them), the kept classes (16.4 uW),
and about 700 SLVT and 1,700 LVT cells of logic on the paths that now sit at the band. Flops lose
less than logic, because 98% of them were RVT from synthesis.

Sign-off reads setup at SS of +30.1 ps in both 1.2 revisions, 5 ps above the flow's band, and hold
of +11.5 and +11.4 ps at FF, as in 1.1. No endpoint lies within 10 ps of zero in sign-off, and 35
lie within 35 ps, against none in 1.1: the wall is there, and sign-off reads it above the flow.
The disarmed-idle ratio under traffic falls from 8.10% to 4.97% (``dte_lp``) and 4.99%
(``dte_eco_lp``) at SS. Figures of every mode and corner are in the run records (runs L1 and S13).

Release 1.3: the 1 GHz speed grade
----------------------------------

Stacks with HBM3E at 8.0 Gb/s run their channel controller, and so ``core_clk``, at 1 GHz
(8.0 Gb/s / 8). Release 1.3 is a second speed grade of release 1.1's function, laid out anew at
1.000 ns in the same die and core outline with the same pins, so that chip integration can place
either grade in the same slot. The 900 MHz revisions stay as delivered and rebuild exactly.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Revision
     - Start
     - What it is
   * - ``1g`` (laid out, not handed off)
     - the 1.1 RTL with ``IN_FLIGHT`` = 40 (``grade/in_flight_40.patch``)
     - synthesized and laid out anew at 1.000 ns in the 1.x outline, by the committed flow with
       ``DTE_GRADE=1g``
   * - ``eco_1g`` (laid out, not handed off)
     - the routed ``1g`` database, before its recovery
     - the final revision with the 1.1 fix, as an ECO (``eco/rtl.patch``, ``eco/fix/rtl.patch``)
   * - ``dte_1g``
     - ``1g``
     - ``1g`` with its leakage recovered, as release 1.2 does (``build/1g_lp``)
   * - ``dte_eco_1g``
     - ``eco_1g``
     - ``eco_1g`` with its leakage recovered (``build/eco_1g_lp``)

The grade differs from 900 MHz in four files only: ``constraints/dte_1g_func.sdc`` sets the period
to 1000 ps and reads the functional constraints; ``grade/in_flight_40.patch`` sets ``IN_FLIGHT``;
``flow/settings.tcl`` holds the grade's settings under ``DTE_GRADE`` (the fixed outline, two closing
calls of the router, base-cell flavour swaps in the ECO, the recovery's band and name look-up); and
``grade/1g.mk`` names the revisions' sources, constraints and checks. The flow's scripts are the
same for both grades.

Budgets at 1 GHz
~~~~~~~~~~~~~~~~

The period falls by 111 ps. The budgets that move, beside their 900 MHz figures (SS, 5% late derate,
35 ps setup uncertainty):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - 900 MHz
     - 1 GHz
     - Note
   * - Set-merge-claim loop: period less uncertainty, RAM clock to ``rd_out`` (316) and RAM setup
       (73), both at the 1.45 derate (see Set-merge-claim timing)
     - 687 ps
     - 576 ps
     - synthesis at 1.000 ns estimates +4.1 ps on the worst bank loop (``wd_in`` of bank 4)
   * - Final revision's claim-queue paths (``u_claim.queue_wait``, ``queue_page``)
     - +42.0 ps sign-off, +14.4 ps in the flow
     - about -69 ps and -97 ps if nothing changes
     - inside an ECO of at most 400 cells with the tree frozen (Design review SG-1)
   * - Port paths inside the block, counted from the mean clock arrival: period less uncertainty
       less the outside budget (south 400, recall 500, east 450 ps)
     - 676, 576, 626 ps
     - 565, 465, 515 ps
     - ``host_*`` and scan port 15 stay on ``cxl_clk`` (1.25 ns)
   * - Root clock-gate enables: a flop on the ungated clock beside each gate, to the gate's ``ENA``
     - about one period
     - about one period, 111 ps less
     - the gates sit at the root, so the enable loses the tree's insertion (about 60 ps to the gate
       against 190 to 260 ps to a flop)
   * - Crossings, ``set_max_delay -ignore_clock_latency``
     - 1.0 ns
     - 1.0 ns
     - the Interface document's bound, the same at both grades; it is now one core period
   * - Host visibility, 10 core cycles
     - 11.11 ns, path 9.17 ns
     - 10.0 ns, path 8.50 ns
     - margin before the first scan read 3.75 and 3.5 core cycles (table below)
   * - ``IN_FLIGHT``: entry life 32 + 4 cycles at 900 MHz, 36 + 4 at 1 GHz (agents in ns)
     - 36
     - 40
     - see below

The host path in ns at 1 GHz: the observation cycle and the FIFO write are two ``cxl_clk`` cycles
(2.50 ns), the first core edge after the pointer changes and the one more edge for a late first
stage are 1.0 ns each, the second synchronizer stage 1.0 ns, and the range check, filter and queue
entry three core cycles (3.0 ns): 8.50 ns, or 8.5 core cycles, against the bound of 10 (10.0 ns).
A scan read of the first word comes at T + 2, so the margin is 3.5 core cycles, against 3.75 at
900 MHz. The bench runs the grade at ``+period_ns=1.0``, so the host crossing and the visibility
bounds are simulated at the real clock ratio (1.25 : 1.0).

Agents answer in ns. A recall and read pair that just meets 32 cycles at 900 MHz takes 35.6 ns, 36
cycles at 1 GHz, so an entry lives 36 + 4 = 40 cycles, and 36 entries would copy 36 / 40 = 90% of a
line a cycle (Design review SG-2). ``IN_FLIGHT`` is therefore 40 in this grade. It is a parameter of
``dte_top`` whose 900 MHz value the released RTL keeps, and the grade sets it by a patch that make
applies to its own copy of the RTL. The workload run with agents at 18 + 18 cycles
(``make agents-36``, in CI) copies 100.00% of a line a cycle at 40 entries; the same run on the
900 MHz RTL (36 entries) gives 90.01% and must fail the 95% rate (``make agents-36-bad``). The
four extra entries add about 1.4% of cells (61,741 synthesized at 1.000 ns, against 62,032 for the
900 MHz RTL at 1.111 ns, whose synthesis mapped more of the logic to larger cells).

Hold at FF, SLVT and leakage move the other way. A faster clock needs more low-threshold cells,
whose clock-to-output at FF is shorter, so hold at FF has less room; the hold margin of the flow is
the same at both grades. Synthesis at 1.000 ns mapped 4.1% of cells to SLVT and 6.3% to LVT
(3.9% and 4.9% at 1.111 ns), well inside the 28% cap. Leakage depends on the cells and not on the
clock, while switching power grows with it, so the disarmed-idle ratio, leakage over full-load
power, falls a little at 1 GHz for the same cells. The SRAM loads of the specification scale with
the clock: 3.33 and 4.44 mW at 1 GHz (``signoff/dte_1g.limits.toml``; Design review SG-5).

The slot
~~~~~~~~

Every layout takes the 1.x outline as it stands (core 278.100 x 186.840 um at a margin of 2.16 um,
die 282.42 x 191.16 um), which holds the macros on whole rows and sites, and places its signal
ports from the slot's table (``grade/slot_pins.tsv``, written from the routed ``dte_fix`` of
release 1.3). ``signoff/dte_1g.toml`` and ``signoff/dte_sp.toml`` keep ``ports``, ``pins``,
``pin_order`` and ``outline`` with ``[frozen]`` against the routed ``dte_fix`` layout, the slot that
both grades share (Design review SG-3). Until the set count change the 900 MHz flow sized its core
from the netlist; with the merged-set registers gone, that gave a die 1.2 um narrower, which broke
the slot, and a base that the router left with 1,589 markers (run S22), so the 900 MHz grade takes
the slot as well. The starting utilization in that outline is about 52%, within the floorplan
check's band.

Scan enable at speed
~~~~~~~~~~~~~~~~~~~~

The 900 MHz flow times ``scan_en`` as a free core input, so that shift paths get hold repair. At
1 GHz that reads ``scan_en`` paths 49 to 75 ps short (Design review SG-4), paths that sign-off never
times at speed: it holds ``scan_en`` at 0 in ``func`` and bounds it at 1.0 ns in ``shift``. The 1 GHz
flow therefore times ``scan_en`` as the shift mode does (``SCAN_EN_FREE=bound`` in
``constraints/dte_func.sdc``: ``set_max_delay 1000`` from the pin with no hold relation), and repair
spends nothing on shift paths at speed. Hold on the shift paths is still repaired, since the scan
data inputs keep their port budgets, and sign-off times both modes.

Paths read at placement
~~~~~~~~~~~~~~~~~~~~~~~

The ``1g`` netlist placed in the 1.x outline, at SS with scan flops, clock gates, 5% late derate and
35 ps uncertainty, ideal clocks (``build/1g/pnr/reports/place.rpt``, run G1): 34 endpoints fail,
worst -51.4 ps, total -414 ps, all on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Cone
     - Endpoints
     - Worst (ps)
     - Decision
   * - ``u_copy.queue_count`` (copy buffer's queue count)
     - 1
     - -51.4
     - drive and flavour in the flow's repair; no fence (the cone lies beside the buffer macros)
   * - ``u_issue.free_slots`` (slot count of the issue unit)
     - 3
     - -48.8
     - the same
   * - ``u_claim.queue_wait``, ``queue_page``, ``found_ready`` (claim queue)
     - 29
     - -24.8
     - the same; room kept beside the claim logic for the final revision's ECO
   * - ``g_bank[1].u_bank.found_page`` (bank find-first)
     - 1
     - -2.3
     - the same; the banks keep their channels

The 900 MHz base missed by 54.0 ps at the same stage (2 endpoints) and closed after the tree, so none of these
needed a fence, a macro move or an RTL change. The final revision's patched RTL, synthesized at
1.000 ns and placed in the same outline as a trial (``build/eco_1g/place_probe``), met setup at
placement with +15.9 ps; its cost lies in the ECO, where the tree and the placement are frozen.
The routed ``1g`` closed setup at SS with +21.6 ps in the flow's timing, and sign-off's timing of
the layout before recovery read +34.8 ps setup and +0.9 ps hold (run G1). Three markers of the
router at the pin edge of buffer macro 4 (M5 end of line) stayed after the reroute rounds; the
grade's closing calls take out the nets of the markers alone and route them again, which left none.

The ECO at 1 GHz
~~~~~~~~~~~~~~~~

``eco_1g`` is the final revision with the 1.1 fix as an ECO on the routed ``1g`` database, taken
before its recovery, so that the claim-queue paths find the base cells at their routed flavours
(Design review SG-1). The first attempt, on an early ``1g`` layout whose database was later lost
(run G2), held base cells as at 900 MHz, repaired the new cells only and left -82.0 ps on 22
endpoints (``u_claim.queue_wait``, through RVT base cells of ``u_issue.record_page``). The second
lets the ECO change the flavour of base cells on the failing paths in place (same footprint and
pins, no move): flops, the inverters behind them, port buffers and logic on every path under the
10 ps margin step one flavour faster, a pass at a time, up to eight passes a round, while clock,
synchronizer and hold cells keep their masters. On the ``1g`` layout of record (run S22) the
patcher's first patch (177 cells) mended the allocate net with an OR and copied three full adders
of the free-slot count behind it, so tens of paths from the hazard compare met at
``u_issue.free_slots[7]``, and passes that took only the worst path of each endpoint left -37.4 ps
there. The patch of record comes from the patcher under its fixed hash seed (Design review HZ-7):
119 cells added and 18 removed. The ECO added 151 cells (119 from the patch, the rest repair),
moved none, swapped 1,109 base cells in place, and closed setup at SS with +12.7 ps in the flow's
timing and +16.6 ps in sign-off's, before the recovery (run S23). Equivalence with the patched RTL, the clock tree and ``[frozen]``
against the ``1g`` database are checked as for the 900 MHz final revisions.

Recovery at 1 GHz
~~~~~~~~~~~~~~~~~

The 1.2 leakage recovery is the last stage of both revisions. Its guard band is derived on this
grade's own layouts before recovery: the flow's endpoint slack at SS against sign-off's of the same
layouts (``make guard-band-1g``) reads up to 11.0 ps more in the flow on the layouts of record (run
S15) and up to 10.3 ps on the first layouts (run G3), so the band must be at least 11 ps; the grade
keeps 25 ps (``recover_guard_1g``), as at 900 MHz. At 1 GHz the first attempt of the recovery, on
the first ``1g`` layout (run G3), stopped at the 60 ps window with 29 endpoints below their floor
and no swapped cell found on their paths (``g_bank[5]`` RAM write data at -6.1 ps). The swap record
is keyed by the database's names, which escape brackets, and the timer's names are not: a swapped
flop such as ``g_bank[5].u_bank.scan_bit_valid_q`` never explained its own path. The grade escapes
the names (``recover_db_names``) and, where nothing else explains a path, looks three gates behind
the side inputs of its gates (``recover_side_depth``). Both now hold at every grade: the 900 MHz
recovery of the layouts after the set count change stopped without them in the same way (run S22).
With both, the recovery of the layouts of record swapped 7,480 cells of ``1g`` and
7,565 of ``eco_1g`` and took leakage at SS from 335.70 to 179.78 uW and from 342.42 to 181.20 uW,
46.4% and 47.1% less (runs G3 and S15). On the first layouts it had swapped 7,260 and 7,290 cells
and taken leakage at SS from 311.04 to 159.58 uW and from 314.35 to 161.55 uW, 48.7% and 48.6% less
(run G3).

Results at 1 GHz
~~~~~~~~~~~~~~~~

Sign-off of the layouts of record (run S15, the clean ``make signoff``; release runs S16; run S17,
one uninterrupted ``make signoff``, and its release runs S18 gave the same figures): setup at
SS +25.5 ps in both 1.3 revisions (+24.3 ps on the first layouts, run G3), hold +13.4 and +13.9 ps
at FF, shift setup +99.4 ps, no endpoint within 10 ps of zero at SS and 156 and 157 within 35 ps
(none in 1.1 at 900 MHz, 35 in 1.2). The cells did not outgrow the slot: 70,120 and 70,234 routed,
55.0% of the core at the end, against 70,243 and 70,351 in 1.1. SLVT is 1.32% and 1.34% of cells
after recovery (4.1% from synthesis), leakage at SS 179.8 and 181.2 uW against 165.5 and 168.4 in
1.2, and cell power at full load 19.65 mW at TT (17.95 in 1.2), so the disarmed-idle ratio under
traffic is 5.06% at SS, near the 1.2 figure of 4.97%. The README's targets table gives every
figure beside those of the 1.2 pair. The five worst setup paths at SS, the same in both revisions,
run through the set-merge-claim loop of banks 1 and 4, and ``runs/s19_paths_1g.rst`` (run S19) names
each by its cone.

Leakage by class of both 1.3 revisions and the grade's guard band (run S15, ``make doc-tables``):

.. include:: generated/leakage_1g_lp.rst

.. include:: generated/leakage_eco_1g_lp.rst

.. include:: generated/guard_band_1g.rst

Release 1.4: one base-layer set with spare cells
------------------------------------------------

The final-epoch protocol still waits for the hypervisor team's approval, and every 900 MHz revision
so far has base layers of its own. Release 1.4 gives chip integration one base-layer set for both
900 MHz revisions: ``dte_sp`` carries spare cells, and ``dte_eco_sp`` is the final revision as a
metal-only ECO on it, which can be taken before or after wafers start by changing metal and via
masks alone. Both revisions have the function of release 1.1 and the locked limits of
``signoff/dte.limits.toml``. Releases 1.0 to 1.3 stay as delivered and rebuild exactly.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Revision
     - Start
     - What it is
   * - ``sp`` (laid out, not handed off)
     - the 1.1 netlist (``build/fix/syn``), synthesized at 1.111 ns
     - laid out anew in the 1.x outline with the slot's pins (``grade/slot_pins.tsv``), by the
       committed flow with ``PNR_SPARES=1``, which places the spares after the first global placement
   * - ``dte_sp``
     - ``sp``
     - ``sp`` with its leakage recovered as release 1.2 does, spares and the ECO's paths kept
       (``build/sp_lp``)
   * - ``dte_eco_sp``
     - the routed ``dte_sp`` database
     - the final revision with the 1.1 fix (``eco/rtl.patch``, ``eco/fix/rtl.patch``), mapped onto
       spares and routed in metal alone (``build/eco_sp``)

The release adds one flow variable and its settings (``PNR_SPARES``, ``spare_*`` in
``flow/settings.tcl``), the spare placement (``flow/spares.tcl``), the metal-only recipe
(``flow/eco_metal.tcl``, ``flow/eco_route.tcl``, ``flow/eco_metal_final.tcl``), the list of kept
paths (``flow/eco_keep.tcl``) and ``spare/``, which holds the cluster plan, its generator and the
revisions' make include. The other scripts are those of the earlier releases.

Spare groups
~~~~~~~~~~~~

The grid spares are for fixes that nobody can name yet, so each group holds the gates that any
small change is made of. Synthesis of the 1.1 RTL gives inverters for 21% of its cells and builds
most of the rest from AND-OR and OR-AND gates of three to eight inputs (AO32 alone is 14.5%),
whose functions any change can rebuild from two-input NAND and NOR gates, AOI21 and OAI21. XOR
stands for comparators and parity, and ``AO22`` for a 2:1 mux, because the kit has no mux cell. One
group, side by side in one row (6.0 um):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell (RVT)
     - Count
     - Use
   * - ``INVx1``, ``INVx2``
     - 1, 1
     - inversions, and a pair as a short delay for hold
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - buffering a new long net, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - general logic, the commonest gates of a mapped change
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - AND-OR and OR-AND terms in one stage
   * - ``XOR2x1``
     - 1
     - compares and parity
   * - ``AO22x1``
     - 1
     - 2:1 mux with an inverted select
   * - ``SDFHx1``
     - 1
     - a new register, already clocked and in a scan chain
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - the group's gate inputs, a removed gate's inputs, and new constants

The grid holds about 2% of the standard cells (``spare_share``), in groups of 15. The flow counts the
cells after the first global placement and lays a square lattice over the core, finer until enough
of its points lie clear of the macros and their 4 um keep-out. Each group takes the free row
segment nearest its point, within half a pitch, and is fixed there (FIRM), so that the timed
placement and the legalizer move the logic around it and never the spares.

Gate inputs sit on the group's ``TIELO``, 24 loads, which stays under the flow's fanout limit, and
the flop's data input on its ``TIEHI``. Outputs stay open. Gates and ties are ``dont_touch``; the
flops are not, because a ``dont_touch`` flop stops the tree builder. Each spare flop takes the clock
net and scan enable of the nearest register of the ``core_clk`` domain at that point, where every
gated clock (``gclk_log``, ``gclk_copy``, ``gclk_host``) is still the single net of its clock gate,
so the tree builder balances the spares with the registers around them. The chains are stitched
after that, with the spare flops in them, so a flop that a change takes alters neither the tree
nor a chain.

The cluster of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's new queue-head compare, its AND tree and the ``head_wait`` mux add stages to
the claim-queue paths, and one grid pitch of detour costs 17 to 33 ps a stage at SS (Design review
SP-1). Its gates therefore get a cluster of their own, sized from the patch itself:

#. The changed cones are found as in the all-layer ECOs (``eco/netlist_patch.py``), against the full
   synthesis of the final revision's RTL: 112 gates on the ``sp`` layout of record, and 25 base gates
   left without a load.
#. ``spare/map_patch.py`` writes the patch's new logic out as a module of its own, and
   ``flow/eco_times.tcl`` gives each of its inputs the arrival and each output the required time of
   its base pin at SS. Synthesis maps the module with every master but the spare types barred
   (``SYN_USE_ONLY``), so that late inputs land next to the outputs. Mapped with every input at zero,
   the same logic built chains of six stages behind the latest base nets.
#. ``spare/plan.py`` writes ``spare/cluster.tsv`` (``make spare-plan``): the mapped count of each
   type with half as many again, the base cells that read the new logic, which place the cluster,
   and the clock peer of the new flop. It also writes ``spare/budget.tsv``, the base pins on the
   patch's paths (see below).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Type (LVT, flop RVT)
     - Mapped patch (plan)
     - Cluster
     - Taken by the change of record
   * - ``NAND2x1``
     - 70
     - 105
     - 77
   * - ``NOR2x1``
     - 50
     - 75
     - 44
   * - ``INVx1``
     - 44
     - 66
     - 47
   * - ``AO22x1``
     - 28
     - 42
     - 31
   * - ``AOI21x1``, ``OAI21x1``
     - 10, 5
     - 15, 8
     - 13, 5
   * - ``XOR2x1``
     - 1
     - 2
     - 1
   * - ``SDFHx1``
     - 1
     - 2
     - 1
   * - total
     - 209
     - 315, with 79 ``TIELO``
     - 219

The mapping needs no XOR for the queue-head compare: synthesis builds it from NAND and NOR trees. The
plan was made on the second ``sp`` layout (run SP2), and the patch on the layout of record took 219
cells, all from the cluster. The cluster is LVT at x1, the flavour and drive that its timing was
planned with. It sits at the mean place, after the first global placement, of the 25 base cells that
read the new logic: the ``u_claim.queue_wait`` registers and the ``u_issue`` record and hold
registers, 10 to 25 um apart. Its blocks of four gates with a ``TIELO`` each lie on every other row,
with a block's width free beside each, so that the logic among them moves little. Its two flops
take the clock net of the patch's clock peer (``u_issue.ar_line[0]``).

Flavours and leakage
~~~~~~~~~~~~~~~~~~~~

Grid spares and all spare flops are RVT, the flavour that the recovery leaves on most cells, so the
spares cost little leakage while nobody uses them. The cluster is LVT, because its cells are the
final revision's new paths. The leakage tables count the spares as a class of their own (``spare``),
and the recovery cannot change them. They stay in the disarmed idle ratio as every other cell does:
their inputs are tied, so they draw leakage and no switching power.

Recovery before the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change cannot change a master, so the recovery of release 1.2 runs on ``sp`` as its
last stage with two kept classes beside the clock and synchronizer cells. ``spare`` holds every
spare cell, since which ones a change takes is known only after it, and an LVT spare with an open
output and no timed path would otherwise be swapped to RVT (about 70 ps on the head path, Design
review SP-2). ``eco_path`` holds every gate on the paths into the registers and ports that the final
revision changes and behind every base pin that its patch reads, written by ``flow/eco_keep.tcl``
from the patch against the routed ``sp`` netlist. The recovery check fails on any swapped spare, by
class and by name (``make recovery-check-bad``). The guard band is derived on ``sp``'s own layout,
as the 1 GHz grade does, and must be at least 10 ps. The goal is that of release 1.2: at least 40%
less standard-cell leakage at SS than ``sp``.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``make eco_sp-final`` applies the patch to the routed ``dte_sp`` database in three sessions:

#. ``flow/eco_metal.tcl`` gives each patch gate the nearest free spare of its type to the mean of
   the base pins and spares that it meets, in passes from the base outwards. A used spare leaves its
   tie, and a base gate that the change leaves without a load keeps its place, with its inputs on
   the nearest spare ``TIELO`` and its output open. The patch's flop takes a spare flop on the same
   clock as its peer, checked through the tree's buffers, and its data input leaves the tie; its
   output net is the scan chain's net, which keeps its driver. No cell is added, removed, moved or
   resized, no filler is touched, and no detailed placement runs. Every net whose pins change loses
   its wiring, and the session stops if one of them is a clock net.
#. ``flow/eco_route.tcl`` reads the patched DEF in a scratch session, turns every other net's
   wiring into special wiring, which the router treats as fixed, and routes the touched nets alone.
#. ``spare/splice_def.py`` takes the touched nets' wiring into the patched DEF, and
   ``flow/eco_metal_final.tcl`` reads it back and writes the final database, netlist and parasitics.

The sign-off configuration keeps ``base_layers``, ``clock_tree``, the ports, pins and outline, and
the power grid's M8, M9 and V8, against the ``dte_sp`` database. Its bound on rerouted nets is the
count of touched nets, written into it by ``spare/rerouted.py`` (``make eco_sp-rerouted``) and
checked in ``make signoff``. ``checks/masks.py`` lists the GDS layers that differ between the two
layouts, and fails if any base layer differs; the all-layer pair of release 1.1 is its bad case.

Budgets of the change
~~~~~~~~~~~~~~~~~~~~~

A metal-only change can add no buffer and resize no cell, so the budget must be in the base layout.
The spare layout times every path through the pins of ``spare/budget.tsv`` 200 ps short of the
clock (``spare_eco_budget``, a ``set_max_delay`` of 911 ps that the flow alone reads; sign-off
times the revision at its own clock). The figure is the patch's cost on its worst path on the
second layout (run SP2). The other budgets:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Budget
     - Value
   * - Claim-queue paths after the change
     - +42.0 ps at sign-off in 1.0 with base cells held (all-layer ECO, run E1); the metal-only change
       must keep the flow's 10 ps margin after the recovery, with no resize
   * - Hold at FF
     - the flow's 20 ps margin on ``sp``; the change may repair hold with spare buffers and
       inverters only
   * - Group pitch as wire
     - 17.4 x 17.0 um: up to half a pitch diagonally, about 17 um of wire, from any point to a group
   * - Disarmed idle ratio
     - at most 15% at SS; the spares add leakage and no switching
   * - SLVT share
     - at most 28%; no spare is SLVT

Results
~~~~~~~

The base-layer set is final only when the metal-only change closes on it at the flow's 10 ps
margin. Three spare plans were tried, each on a new ``sp`` layout after reading the paths of the
one before (``runs/sp1_spare_plans.rst``):

.. list-table::
   :header-rows: 1
   :widths: 8 44 18 18 12

   * - Run
     - Plan
     - ``sp`` in the flow: setup at SS, route markers
     - Change in the flow: setup at SS, TNS
     - Endpoints the change fails
   * - SP1
     - cluster at the mean of every base cell that the patch meets (182, 92 um), sized from a patch
       with spare glue gates
     - -11.2 ps, 3
     - -120.7 ps, -2,440 ps
     - 27
   * - SP2
     - cluster at the base cells that read the new logic (186, 110 um), sized from the mapped patch
     - -18.3 ps, 6
     - -168.2 ps, -5,228 ps
     - 85
   * - SP3 (record)
     - SP2, and the patch's base paths laid out 200 ps short of the clock
     - +31.9 ps, 0
     - -376.8 ps, -9,672 ps; after the recovery -285.7 ps, -4,347 ps
     - 75; 37

The flow's worst setup on SP1 and SP2 is the ``scan_en`` network into the host FIFO (about 310
endpoints), which the 900 MHz flow times as a functional input and sign-off bounds at 1.0 ns in
the shift mode; the spare flops' scan enables lengthened it. The last column counts the endpoints
that the change makes fail, beside those.

The budget of SP3 took the base part of the worst path from 1,026 ps to 845 ps, but the patch that
the netlist patcher found on that layout mends other base nets than on SP2, and its mapped logic is
up to ten spare stages deep where SP2's was four. The change therefore missed setup at SS by
285.7 ps in the flow on SP3. On the current layout, ``sp`` of the 1.1 RTL after the set count change
with the seeded patcher's patch of 107 cells, it misses by 429.4 ps in the flow (run S25), and
``dte_eco_sp`` is not signed off: its slack check stands in ``signoff/pending``. It is not closed by adding or resizing a cell, which would make it an
all-layer change.

Sign-off of both (run S20): ``dte_sp`` passed, +24.4 ps setup at SS and +11.4 ps hold at FF, with
leakage at SS 67.8% under ``sp``'s start and the spares 3.47 of its 198.92 uW. ``dte_eco_sp`` passed
every check but slack, slew on two pins and five router markers, which stand in
``signoff/pending``; its ``[frozen]`` check of the base layers, the clock tree and the power grid's
layers passed. Leakage by class and the guard band of the recovery (run S20):

.. include:: generated/leakage_sp_lp.rst

.. include:: generated/guard_band_sp.rst

The fallback is to carry the final revision's logic in the base layers behind a
metal-programmable tie: synthesize the final revision's RTL with each new function behind a select
that a tie cell drives, lay out that netlist as ``sp``, and let the metal-only change move the
tie's output from low to high. Its cost: about 110 gates and the new flop in the base (the
all-layer patch), their leakage while unused, and the 1.1 paths through the selects, which must
meet timing in both positions. It is not built in this release.

Verification
------------

Two Murphi models cover the protocol before the RTL: the messages of one line, and one bank's
set-merge-claim pipeline, cycle by cycle (see Protocol models). The reference model and the
self-checking testbench follow the Interface document, and the Design review table names the test or
run that covers each finding.

The sign-off command draws 30 mutants over all modules and 20 in control logic, and the testbench
catches 29 and 19 of them (run S5). The checks below were added for the
mutants that first survived, and each was seen to fail on its mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - What changes at the ports
     - Test that catches it
   * - Host FIFO overflow pulse stuck at 0
     - No host-lost flag after an overflow
     - ``hot_page``: a host burst overflows the FIFO, and the marker must flag it
   * - Log gate enable stuck on
     - A device out-of-range write in the cycle after ARM is counted
     - ``region``: out-of-range writes around ARM
   * - Host gate enable stuck on
     - Host writes from before ARM are counted
     - ``region``: out-of-range writes around ARM
   * - Bank entry cleared in every cycle
     - Sets are lost and ``dev_wr_hold`` stays high
     - ``stride``: a burst into each bank
   * - Starvation guard never reaches 4
     - A scan is starved and the pass never ends under load
     - ``stride``: one word of bank 8 kept busy through a scan pass
   * - Bank reads in every free cycle
     - ``dev_wr_hold`` rises in cycle 8 of a burst instead of 9
     - ``stride``: bursts on both cycle parities
   * - Claim grant counts the bank being taken
     - The next claim take is one cycle later while the queue is empty. The page still waits behind
       the current page's copy, so no request moves, but a bank after the taken one in the round
       robin can be served first, which changes the order of claims. The Interface leaves that
       order free, and the design's bench accepts any.
     - ``claim_order`` in ``tests/bench/dte_directed_tb.sv`` (release 1.2): banks 3 and 4 find in one
       cycle and bank 6 two cycles later, and the pages must stream from banks 4, 3 and 6 in that
       order; the mutant gives 4, 6, 3. The case holds the arbiter's own cycle order, not an
       interface rule.
   * - Address match of one bank entry stuck at 1
     - A set goes into the word being read, but only when sets to two words of one bank are queued
       during a read of a third
     - ``queue_merge`` in ``tests/bench/dte_directed_tb.sv`` (release 1.2): the scan reads all 256
       words of a bank, so sets to words of a small region meet scan reads outside it, and the
       copied pages are checked against the region

On the 1.1 revisions the command's draw (run S10) is caught 28 of 30 and 18 of 20 times in both
``dte_fix`` and ``dte_eco_fix``. Besides the two survivors of the table above (in ``dte_eco_fix`` one
bit of a claim-queue wait takes the place of the claim grant, a draw of its own), two mutants that
the 1.0 benches caught now survive, because the fix made them invisible at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant (release 1.1)
     - What changes at the ports
     - Test that catches it
   * - Log gate enable stuck on (``u_log_gate``, pin ENA)
     - Nothing: while disarmed the device port register now takes no write, so the log branch's
       extra edges change no state that reaches a port. Only power changes.
     - ``dte_gate_tb`` (release 1.2), which runs the design's bench and binds a watch into each root
       gate cell: a gate that passes an edge more than 8 cycles into a disarmed stretch fails it
   * - Host gate enable stuck at 1 (``host_enable``)
     - Nothing, for the same reason on the host port register; only power changes
     - ``dte_gate_tb`` (release 1.2), on the host gate

The two directed cases and the gate watch are extra benches of the 1.2 sign-off configurations, so
the command's mutant draw counts them there, except in a release run, where only the design's own
bench binds: the release runs of both 1.2 revisions (run S14) count 28 of 30 and 18 of 20, the same
survivors as in 1.1. ``make mutant-tests`` (in CI) shows each test fail on
its mutant on every 1.0 and 1.1 revision where the mutant survived. The gate watch runs on the RTL
and on the netlist of the mutant check, which keep the clock gate cell of the RTL. It cannot run on
the routed netlists, whose root gates are other cells, and the sign-off command runs extra benches
on no netlist. The 1.0 and 1.1 configurations are left as released, so their draws still count the
survivors.

The draw of the ``dte_eco`` revisions also leaves bit 2 of the claim queue's wait count inverted as
it moves into slot 0 (``u_claim.queue_wait``). No port can show it. The count is loaded into slot 0
only on a pop, which hands the sequencer a page of 1,024 line allocations, so ``page_ready`` stays
low for at least 1,024 cycles, while the loaded count is at most 28 and reaches zero long before.
``page_valid`` is therefore the same in every cycle in which ``page_ready`` is high, and nothing
else reads the count; in the final pass a write to the head page reloads the commit count in both
designs alike, and a pop that empties the queue leaves a count that the next push overwrites. The
sign-off command's proof stays undecided within its time limit, so the draw counts a survivor. The
``claim_countdown`` case of ``tests/bench/dte_directed_tb.sv`` moves counts with bit 2 both clear and
set into slot 0, and ``make mutant-tests`` (in CI) shows the mutant run passing with exactly the
unmutated run's trace of every output, in every cycle, on all four 1.0 and 1.1 revisions. The same
bench prints that trace in every case, and a one-cycle change of the countdown on the push path was
seen to change it.

Besides the sign-off command, the project runs its own short checks on the layout: a scan shift
simulation through all 16 chains (``checks/scan_shift.py``), a four-state reset run of the RTL and of
the routed netlist (``tb/dte_reset_x_tb.sv``), the SLVT share, the outline and the disarmed-idle
power on the final database, and the clock tree table, whose final revision must match the base's.
The block is one flat level, so there is no timing across a hierarchy to check, and the sign-off
command's timing is the block's whole timing.

These checks have known limits:

- The power table's gate-level run starts its registers without reset and its SRAM contents from
  a seed. Two seeds have run on the 1.1 and 1.2 layouts (``make power-table-second-seed``), and
  their idle ratios agree within 0.01 point; the 1.0 layouts ran on one. The seeded SRAM models
  also hide the unknowns that the bench models drive on a disabled edge. In release 1.0 the run was four-state, with about 15,500 of
  78,000 nets unknown for more than half of the full-load window (36,500 in the idle window). The
  SRAM columns at SS use the typical views, since the SRAMs have no others.
- Release 1.1: the marker edge case checks counts exactly only in its own rounds; other markers keep
  the reference model's early and late window. Two host cells (two cycles before the final marker
  and six after ARM) depend on the phase of ``cxl_clk``, and the model accepts either outcome there.
  The bound of three cycles before a marker on the host side rests on the measured minimum host
  delay. The mutants of the change (``make fix-mutants``) are six, written by hand over the added
  logic, each run in the ``rearm`` run alone.
- The restart figures of the final pass rest on three to six device writes in one seeded run. Over
  four seeds and shorter intervals the streamed rate ranged from 94.95% (one write in about 1,536
  cycles) to 96.8%, so the 95% goal is held only for the quiet pass.
- The bench's image check prints 0 for the lines that it skipped, whatever their number. The
  comparison itself is made, and mismatches are reported.
- ``scan_en`` has no hold check in the shift mode, since the tester changes it with both clocks
  stopped. Against ``core_clk`` its shortest path would still hold by about 120 ps at SS.
- The clock table knows the kit's cell names, and its handling of falling-edge registers and
  inverting tree cells has not run, because the block has neither. Its skew is the spread of late
  arrivals, without pessimism removal.

RTL freeze
----------

The RTL is frozen at commit b10dbaa, the RTL of sign-off runs S2 and S3. Coverage over all testbench
runs is 99.7% of lines and 99.4% of branches against a target of 90%, and it is checked in CI. From
here on an RTL change needs a reason from a report, a review finding or a failing test, and the
commit that makes it gives that reason. The final revision's change (see Final revision) is made as
an ECO on the frozen design, with the RTL patch kept in ``eco/``.
