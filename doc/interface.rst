Interface
=========

This document defines what the engine does as seen at its ports and in the formats that software
reads. A testbench and a reference model can be written from it alone. How the design meets these
rules is in the Specification.

The engine observes two write streams, one from the device fabric on ``core_clk`` and one from the
host on ``cxl_clk``, and keeps a dirty bit for every 64 KB page of the stack. On command it copies
pages line by line: it recalls each line from the host, reads it over AXI and sends it with a header
on the copy stream. Every port is registered at the boundary, so there is no combinational path from
an input to an output.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Name
     - Default
     - Meaning
   * - ``IN_FLIGHT``
     - 36
     - Lines between allocation and read data. Legal 24 to 48. The testbench never overrides it.
   * - ``COMMIT_CYCLES``
     - 24
     - C, the commit bound of the channel controller in core cycles (see `Device write hold`_).

The observation stall N of the hold contract is fixed at 2 cycles.

Ports
-----

Inputs are sampled at the rising edge of the clock named in the table. ``core`` means ``core_clk``
and ``cxl`` means ``cxl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``cxl_clk``
     - in
     - 1
     -
     - Host interface clock, 800 MHz (1.25 ns), asynchronous to ``core_clk``
   * - ``cxl_rst_n``
     - in
     - 1
     - async
     - Host interface domain reset, active low
   * - ``dev_wr_valid``
     - in
     - 1
     - core
     - A device write is observed in this cycle
   * - ``dev_wr_addr``
     - in
     - 29
     - core
     - Line address of the device write
   * - ``dev_wr_hold``
     - out
     - 1
     - core
     - Hold of device write commits and observations (registered)
   * - ``host_wr_valid``
     - in
     - 1
     - cxl
     - A host write is observed in this cycle
   * - ``host_wr_addr``
     - in
     - 29
     - cxl
     - Line address of the host write
   * - ``bi_req_valid``
     - out
     - 1
     - core
     - Recall (back-invalidate) request
   * - ``bi_req_ready``
     - in
     - 1
     - core
     -
   * - ``bi_req_addr``
     - out
     - 29
     - core
     - Line address to recall
   * - ``bi_req_tag``
     - out
     - 6
     - core
     - In-flight entry index, 0 to ``IN_FLIGHT`` - 1
   * - ``bi_rsp_valid``
     - in
     - 1
     - core
     - Recall response
   * - ``bi_rsp_ready``
     - out
     - 1
     - core
     - High whenever the core domain is out of reset
   * - ``bi_rsp_tag``
     - in
     - 6
     - core
     - Tag of the request being answered
   * - ``m_axi_arvalid``
     - out
     - 1
     - core
     - AXI4 read address
   * - ``m_axi_arready``
     - in
     - 1
     - core
     -
   * - ``m_axi_araddr``
     - out
     - 35
     - core
     - Byte address, ``{line address, 6'b0}``
   * - ``m_axi_arid``
     - out
     - 6
     - core
     - In-flight entry index
   * - ``m_axi_arlen``
     - out
     - 8
     - core
     - Constant 0 (one beat)
   * - ``m_axi_arsize``
     - out
     - 3
     - core
     - Constant 6 (64 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - core
     - Constant 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - core
     - AXI4 read data
   * - ``m_axi_rready``
     - out
     - 1
     - core
     - High whenever the core domain is out of reset
   * - ``m_axi_rdata``
     - in
     - 512
     - core
     - Line data
   * - ``m_axi_rid``
     - in
     - 6
     - core
     - ID of the read being answered
   * - ``m_axi_rresp``
     - in
     - 2
     - core
     - Nonzero marks a read error for this line
   * - ``m_axi_rlast``
     - in
     - 1
     - core
     - Always 1 for single-beat reads. Not used by the engine.
   * - ``cs_valid``
     - out
     - 1
     - core
     - Copy stream beat
   * - ``cs_ready``
     - in
     - 1
     - core
     -
   * - ``cs_data``
     - out
     - 576
     - core
     - Line or marker data in ``[511:0]``, header in ``[575:512]``
   * - ``cmd_valid``
     - in
     - 1
     - core
     - Command
   * - ``cmd_ready``
     - out
     - 1
     - core
     - High when the command register is empty
   * - ``cmd_data``
     - in
     - 64
     - core
     - Command word
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Held at 0 in functional mode. The tester changes it only while both clocks
       are stopped.
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Not read by the RTL.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs. Tied to 0 in the RTL.

Handshakes
----------

Every valid/ready pair transfers in a cycle in which both are high at the port. Once the engine
raises a valid output it keeps it high, with stable data, until the transfer completes. The only
exception is a reset of the core domain, which lowers every valid output without a transfer. The
engine's ready outputs are registered. Every output comes straight from a register except the
constant AXI burst fields and ``scan_out``.

The observe ports have no ready. A write is observed in every cycle in which its valid is high at
the port, subject only to the stall rule of ``dev_wr_hold`` on the device side. The host side has no
backpressure at all.

Addresses
---------

All addresses at the ports are 64-byte line addresses, except ``m_axi_araddr``, which is the byte
address of the same line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Definition
   * - line address ``a``
     - 29 bits, ``a[28:0]``
   * - page
     - ``a[28:10]``, 19 bits. A page is 1,024 lines (64 KB).
   * - line in page
     - ``a[9:0]``
   * - in range
     - ``a < 3 * 2**27``, that is page < 393,216 (24 GB)
   * - in region
     - in range and ``first <= page <= last``, with the bounds set by REGION

For example, line 5 of page 100,000 has line address ``0x61A8005`` and byte address ``0x186A00140``.

A write that is out of range is counted while the engine is armed (see `Markers`_) and never logged.
A write that is in range but outside the region is neither logged nor counted.

Commands
--------

A command is one 64-bit word on ``cmd_data``. Bits not named below are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - ``[63:60]``
     - Name
     - Fields
     - Effect
   * - 4'h1
     - REGION
     - ``[18:0]`` first page, ``[50:32]`` last page (inclusive)
     - Disarmed: sets the region at once. Armed: ignored, sets the command error flag.
   * - 4'h2
     - ARM
     - none
     - Disarmed: arms, clears the bitmap and starts pass 0. Armed: ignored, sets the command error flag.
   * - 4'h3
     - EPOCH_CLOSE
     - none
     - Armed: starts the next scan pass once no pass is running. Disarmed: ignored.
   * - 4'h4
     - STOP_AND_COPY
     - none
     - Armed: starts the final scan pass once no pass is running. The engine disarms after the
       final marker. Disarmed: ignored.
   * - other
     - none
     - none
     - Ignored. Sets the command error flag when armed.

A command takes effect in the cycle after its transfer, unless it must wait. EPOCH_CLOSE and
STOP_AND_COPY wait while a pass is running, during the ARM clear and while the final marker is
pending. A waiting command is held in the port. For a waiting command transferred in cycle A that
takes effect in cycle E, ``cmd_ready`` is low from A + 2 through E, and high again in E + 1 if no
command waits behind it. Because ``cmd_ready`` is registered, one more command can be transferred
in the cycle after the waiting one, and it waits behind it. Commands take effect in the order of
their transfer. A command that is ignored takes effect, with no action, as
soon as it reaches the head.

A pass is running from its start until it has handed all its pages to the line sequencer, allocated
all its lines and queued its marker. Its lines and marker may still be in the copy buffer when the
next pass starts, so the next pass can start before the previous marker has left on the stream.

The start cycle T of a pass is the cycle in which its command takes effect. When the engine is idle
(no command waiting and the previous marker already transferred on the copy stream), a command
transferred in cycle A starts its pass at T = A + 1.

The region resets to first page 0 and last page 393,215. REGION clamps a last page above 393,215 to
393,215. A region with first > last is empty. Pass 0 then copies nothing and sends only its marker,
and no write is logged.

Epochs and passes
-----------------

The engine is disarmed after reset. ARM arms it and clears the bitmap, which takes 256 core cycles.
Writes observed during the clear are dropped. For an ARM transferred in cycle A, the clear runs in
cycles A + 3 to A + 258. Device writes observed from A + 2 to A + 258 are dropped, and they are
logged from A + 259. A host write is dropped when its ``cxl_clk`` edge falls in a core cycle up to
A + 255, is dropped or logged depending on the clock phase at A + 256, and is logged from A + 257.
Pass 0 follows at once and copies every page of the region in ascending page order, without reading
the bitmap.

Each EPOCH_CLOSE starts a scan pass, and STOP_AND_COPY starts the final scan pass. A scan pass
copies the pages whose dirty bit is set, and clears each bit as the page is claimed. The claim order
is the copy order. It is not ascending page order, and a testbench must not depend on it.

The pass number is 16 bits. It is 0 for pass 0 and grows by one at each EPOCH_CLOSE or STOP_AND_COPY
that starts a pass. The engine disarms once the final marker has been transferred on the copy
stream. Until then it counts as armed, so a REGION or ARM in that interval is ignored and sets the
command error flag. The migration DMA must wait for the final marker before it sends the next REGION
or ARM.

Copy stream
-----------

Each beat carries either one line or one marker. ``cs_valid`` and ``cs_data`` stay stable until
``cs_ready`` is high. While ``cs_ready`` stays high and lines are ready, the stream sustains one
beat a cycle, with one idle cycle at each marker.

Line beats
~~~~~~~~~~

``cs_data[511:0]`` holds the line exactly as ``m_axi_rdata`` returned it. The header ``h =
cs_data[575:512]`` is:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - ``h[28:0]``
     - Line address
   * - ``h[47:32]``
     - Pass number
   * - ``h[48]``
     - 1 in the final pass
   * - ``h[62]``
     - Read error: ``m_axi_rresp`` was nonzero for this line
   * - ``h[63]``
     - 0 (line beat)
   * - others
     - 0

Markers
~~~~~~~

A marker beat has ``h[63] = 1`` and closes a pass.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``h[47:32]``
     - Pass number
   * - ``h[48]``
     - 1 for the final pass
   * - ``h[49]``
     - Host observation lost since the previous marker (host FIFO overflow, or a CXL reset while armed)
   * - ``h[50]``
     - Command error since the previous marker
   * - ``h[51]``
     - Some line of this pass had a read error
   * - ``h[63]``
     - 1 (marker)
   * - other ``h`` bits
     - 0
   * - ``data[31:0]``
     - Lines copied in this pass
   * - ``data[63:32]``
     - Pages copied in this pass
   * - ``data[95:64]``
     - Out-of-range writes since the previous marker, both ports together, saturating at 2**32 - 1
   * - other data bits
     - 0

The flags and the out-of-range count restart from zero when a marker is queued, and after a core
reset. They are not cleared by ARM, so an event between the queuing of the final marker and the
disarm (a command error, say) is reported in the first marker of the next armed period. An event in
the cycles around the queuing of a marker is reported either in that marker or in the next one.
Out-of-range writes are counted while armed, the ARM clear included, so that the counts of all
markers add up to the out-of-range writes observed while armed, up to saturation. A write is taken
at its port only while the engine is armed in that port's clock domain, and its count reaches the
counter two core cycles (device) or four to five core cycles (host, through the FIFO) after it is
observed. The table gives the marker that counts a write observed a given number of core cycles
after a transfer (negative numbers are before it). For a host write the cycle is the core cycle in
which its CXL edge falls.

.. list-table:: Marker that counts an out-of-range write
   :header-rows: 1

   * - transfer
     - port
     - -2 and -1
     - 0
     - +1
     - +2 and +3
   * - marker of a scan pass or pass 0
     - device, host
     - first marker queued after the write
     - first marker queued after the write
     - first marker queued after the write
     - first marker queued after the write
   * - final marker
     - device
     - pass 0 after the next ARM
     - pass 0 after the next ARM
     - never
     - never
   * - final marker
     - host
     - -3 pass 0 after the next ARM, -2 depends on phase, -1 never (but see below)
     - never (but see below)
     - never (but see below)
     - never (but see below)
   * - ARM
     - device
     - never
     - never
     - never
     - pass 0
   * - ARM
     - host
     - never (but see below)
     - never (but see below)
     - never (but see below)
     - never (but see below)

A device or host write observed three cycles or more before a marker transfer is counted in that
marker or the next one, depending on when the marker was queued. For the final marker this means
that every write from then up to the column of the table is reported in pass 0 after the next ARM,
because ARM does not clear the count. Host writes
after an ARM are never counted up to +5, depend on the phase at +6 and are always counted from +7.
When ARM is transferred within 6 cycles after the final marker, a host write observed from one
cycle before the final marker's transfer to 6 cycles after it can also be counted, in pass 0 after
that ARM.

The phase-dependent cells come from the CXL clock crossing. A host write at -2 around the final
marker, or at +6 after an ARM, lands on one side or the other of the CXL edge at which the host
port sees the armed state change. The design gives exactly one outcome for each clock phase, and
the testbench accepts either. For example, with the final marker transferred in cycle 1000, device
writes in cycles 998 to 1000 are counted in pass 0 of the next armed period, and device writes in
1001 to 1003 are not counted at all.

Release 1.0
^^^^^^^^^^^

In release 1.0 the port registers take every write, armed or not. A device write observed exactly
two cycles after the transfer of the final marker, or a host write observed just after it, waits in
its port register behind the closed log or host gate and is counted in the first marker after the
next ARM. The count is a diagnostic figure, and the release 1.0 testbench does not check that case.

Order on the stream
~~~~~~~~~~~~~~~~~~~

- A page is always copied whole, and its lines leave in line order 0 to 1,023.
- Pages leave in claim order, one page at a time.
- Every line of a pass leaves before the marker of that pass, and that marker leaves before any line
  of the next pass.

In the final revision a device write to a page of the final pass that is being copied restarts that
page. A page is being copied from the clear of its bit until the read data of its last line has been
accepted: with D the cycle in which that read data is transferred, a device write observed up to
cycle D + 1 restarts the page, and one observed from D + 2 does not. The page is sent again from
line 0 under a new run of headers, and lines sent before the restart may be stale, so the
destination must keep the last copy of each line. This is the only case in which a page leaves
incomplete.

For example, pass 3 of a region in which pages 17 and 4 were written gives 1,024 lines of one of
these pages, 1,024 lines of the other, and a marker with pass number 3, 2,048 lines and 2 pages.

Logging and visibility
----------------------

Every in-region write observed while the engine is armed and not in the ARM clear is logged, unless
the host FIFO overflows (reported in the next marker). On spread pages the host FIFO does not
overflow, and ``log_rate_pct`` holds there. Both ports writing at full rate on the pages of one bank,
even of one bitmap word, can overflow it: one read-modify-write takes all queued sets to one word,
but the host path waits on the number of queued sets, so host writes back up into the FIFO, and the
next marker reports a lost host observation. A logged write is copied by the following rule, which
verification checks directly.

Let T be the start cycle of a scan pass p. An in-region device write observed in a cycle t <= T - 6,
and an in-region host write observed at the host port at least 10 core cycles (11.1 ns) before T
(from the start of its ``cxl_clk`` cycle to the start of cycle T), has its page copied in pass p, or
in an earlier pass whose copy of that page began after the write was observed. The copy of a page
begins with the recall request for its line 0.

The host bound holds while the host path runs free. Its set waits in the host path when its bank's
set queue is above the host threshold, so it can be later under heavy load on one bank (see the
Specification, section Set queue sizing). Device writes meet their bound at every load.

In the other direction, a page is copied in scan pass p only if an in-region write to it was
observed at or after 6 core cycles (device) or 10 core cycles (host) before the start of pass p - 1.
For p = 1 the condition is a write observed after the ARM. A page can be copied in two consecutive
passes when a write meets its claim (see `Where requests meet`_). After a CXL reset while armed, the
next marker reports a lost host observation.

A testbench can only see T through the command port. Tests of this rule issue the command while the
engine is idle and check the bounds against the acceptance cycle A. Because T >= A, a write observed
in a cycle t <= A - 6 is always bound by the rule.

Device write hold
-----------------

``dev_wr_hold`` keeps a device write out of memory while the line it writes is between its recall
and its read, and it is also the backpressure of the device observe port. The channel controller and
the engine each keep one side of the contract below. C is ``COMMIT_CYCLES`` (24).

A write commits when it becomes visible to later reads. A read returns the data of every write that
committed before the cycle of its AR transfer. For a write that commits in that same cycle the order
is free.

Channel controller's side
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Device writes commit in the order in which they were observed.
2. A device write observed in cycle t is held if ``dev_wr_hold`` is high at the port in cycle t + 2.
   A held write, and by rule 1 every device write observed after it, does not commit while
   ``dev_wr_hold`` stays high. The controller may also stop any other device write while
   ``dev_wr_hold`` is high.
3. A device write commits in a cycle from t + 2 to t + C. A write that was held or stopped commits
   instead by cycle f + C, where f is the first cycle in which ``dev_wr_hold`` is low again.
4. ``dev_wr_valid`` may be high in the first two cycles of a period in which ``dev_wr_hold`` is high,
   and must be low from the third such cycle until ``dev_wr_hold`` is low (N = 2).
5. Host writes, recall write-backs included, are never held and never wait behind a device write.
   A host write commits within C core cycles of its observation at the host port.

Rule 5 matters because a held write waits for a recall, and the recall may need a host write-back to
complete. A controller with one ordered write queue for both sources would deadlock.

Engine's side
~~~~~~~~~~~~~

A line is in flight from its allocation until its read data has been transferred on the R channel.
Its allocation is not visible, but it comes one or more cycles before the first cycle v in which
``bi_req_valid`` is high for that line.

6. A device write observed in cycle t to a line that is in flight raises ``dev_wr_hold`` at the port in
   cycle t + 2 exactly. At the ports this applies to every t from v - 3 up to the cycle before the read
   data of that line is transferred. For a write observed in the transfer cycle itself, holding is free.
7. ``dev_wr_hold`` stays high until the read data of every line that raised it has been transferred.
   With D the cycle of the last of these transfers, it falls in D + 1 at the earliest and is low in
   D + 2 unless rule 8 or another line keeps it high.
8. ``dev_wr_hold`` is also high while any bank's set queue is at or above its threshold. The queue never
   overflows, given rule 4.
9. No line is allocated while ``dev_wr_hold`` is high or in the C cycles after it falls. With f the
   first cycle in which it is low again and ``bi_req_ready`` high throughout, no new recall request
   appears at the port from the cycle after ``dev_wr_hold`` rises through cycle f + C.
10. No line of a page is allocated until C cycles after its dirty bit was cleared by its claim. In pass
    0, with the ARM transferred in cycle A, no line is allocated until C cycles after the last cycle
    of the ARM clear, A + 258. Every write that the clear drops (device writes up to A + 258, host
    writes up to A + 256, see `Epochs and passes`_) commits by then.
11. ``dev_wr_hold`` is low while the core domain is in reset and while the engine is disarmed.

Rules 3, 9 and 10 together make every device write commit before any read that must see it. A write
that the page filter drops, or whose set meets the claim of its page, is always observed no later
than the cycle from which rule 10 counts.

Recall and read
---------------

Each line of a page gets an in-flight entry e and the next slot of the copy buffer. The recall
request carries the line address with ``bi_req_tag = e``. When the recall response for tag e
arrives, the engine queues the AXI read of that line with ``m_axi_arid = e``. When the read data for
ID e arrives, the line goes to its slot, ``m_axi_rresp != 0`` marks it as a read error, and entry e
is free again.

``bi_rsp_ready`` and ``m_axi_rready`` are high whenever the core domain is out of reset. A slot is
reserved for every line when it is allocated, so read data is never refused. Responses and read data
may come in any order across entries. A line's read is issued only after its recall response.
Recall requests leave in allocation order, so the stream keeps the order of the recall requests,
whatever order the data came in.

An entry waits for its response from its allocation. A recall response with a tag that is not
waiting for one, or read data with an ID that is not waiting for data, is a protocol error of the
agent. The engine ignores it. It does not flag it, and such a response is expected only after a core
reset. A response to an allocated entry whose recall request has not yet left the engine is taken,
and the line is then read without its recall: only an agent protocol error, or a late answer after a
core reset once the next ARM reuses its tag, can do that.

Recall agent's side
~~~~~~~~~~~~~~~~~~~

The coherence agent answers a recall of line L only when the host holds no modified copy of L and
every host write to L, observed at the host port before the recall request transferred, has
committed. A read issued after the response therefore returns the host's latest data.

Two recalls of one line can be outstanding at once, with different tags. This happens when a pass
starts while the last reads of the previous pass are still out and claims a page again, or when the
final revision restarts a page. The agent must answer each recall on its own, and the memory each
read.

Agent bounds of each speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recall agent and the memory answer in ns, so their bound in core cycles depends on the grade.
The engine copies one line a cycle while an entry's life, the agents' time plus four engine cycles,
is at most ``IN_FLIGHT`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 14 28

   * - Grade (``core_clk``)
     - ``IN_FLIGHT``
     - Recall plus read, full rate
     - In ns
     - Host visibility bound
   * - 900 MHz (1.111 ns): ``dte``, ``dte_eco``, 1.1 and 1.2 revisions
     - 36
     - at most 32 cycles
     - 35.6
     - 10 core cycles, 11.1 ns
   * - 1 GHz (1.000 ns): ``dte_1g``, ``dte_eco_1g``
     - 40
     - at most 36 cycles
     - 36.0
     - 10 core cycles, 10.0 ns

Slower agents give ``IN_FLIGHT`` / (a + b + 4) lines a cycle. A pair that just meets 32 cycles at
900 MHz takes 36 cycles at 1 GHz, which the 1 GHz grade streams at full rate (100.00% in
``make agents-36``), where 36 entries would give 90%.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A write to page P in pass p, observed in a cycle t, where v0 is the first cycle of the recall
       request for P's line 0 in that pass
     - If t >= v0 - C, P is copied again (unless p is the final pass): in pass p + 1 if the write comes
       at least 6 cycles (host 10) before that pass starts, otherwise by the rule of `Logging and
       visibility`_. If t is earlier, P is copied in pass p and may or may not be copied again in
       pass p + 1. Near the claim, the write's set is either taken into the claim or sets P's bit
       again, and the choice is free.
   * - A write to page P that meets a filter entry of P while P is being claimed
     - The write is dropped only if it was observed before the cycle from which P's countdown counts,
       so it commits before P's first read. Every claim flushes both filters, and a later write to P
       sets P's bit again.
   * - Device and host writes to the same page, or to the same bitmap word, in the same cycle
     - Both are logged. Pages that share a word are set in one read-modify-write.
   * - A device write to a line in flight
     - Held (rules 6 and 7). Its page's bit is set again, so the page is copied again: in the next pass
       if the write comes at least 6 cycles before that pass starts, otherwise by the rule of `Logging
       and visibility`_ (see the next rows for the final pass).
   * - A device write to a line of page P, observed after v0 - C but outside that line's in-flight
       window
     - Not held. P is copied again as in the first row.
   * - A write observed during pass 0
     - The bit is set, and the page is copied again in pass 1. Pass 0 never clears a bit.
   * - A write during the final pass to a page that the final pass has already claimed
     - Base revision: logged in the bitmap but never copied, because no pass follows. The hypervisor
       stops the tenant before STOP_AND_COPY, so such writes come only from a fault. Final revision:
       a device write restarts the page while it is being copied (see `Order on the stream`_).
   * - A write observed during the ARM clear
     - Dropped (device writes from A + 2 to A + 258 after an ARM transferred in cycle A, host writes as
       in `Epochs and passes`_). Pass 0 copies every page, and rule 10 keeps its reads behind the
       write's commit.
   * - Two recalls or reads of one line outstanding at once (different tags)
     - Both are answered and both lines are streamed, each under its own header. A device write to that
       line holds until both reads are back.
   * - A recall response and read data in the same cycle
     - Both are accepted.
   * - Several recall responses, or read data, out of order
     - Accepted in any order across entries. The stream order is unchanged.
   * - EPOCH_CLOSE or STOP_AND_COPY while a pass is running or during the ARM clear
     - Waits with ``cmd_ready`` low, and starts when no pass is running.
   * - EPOCH_CLOSE or STOP_AND_COPY after STOP_AND_COPY
     - Waits until the final marker has been transferred, and is then ignored (disarmed).
   * - REGION, ARM or an unknown opcode while armed
     - Ignored, sets the command error flag in the next marker.
   * - ``cs_ready`` low for a long time
     - The copy buffer fills (128 lines) and allocation stops. Logging and ``dev_wr_hold`` go on as
       before. Recall and read data already due are still accepted. At most three markers can wait
       (the output register and two records), so a fourth pass cannot queue its marker, counts as
       running, and holds any further EPOCH_CLOSE in the command port.
   * - ``bi_req_ready`` or ``m_axi_arready`` low for a long time
     - The request stays at the port. Allocation stops when entries run out.
   * - ``dev_wr_hold`` high for a long time
     - Allocation stops (rule 9). Lines already in flight complete.
   * - The host FIFO is full
     - The host write is dropped, and the next marker reports a lost host observation.

Resets
------

Each domain has its own reset pin, synchronized by two flops in its own clock. Let e1, e2 and so on
be the rising edges of the domain's clock after the pin falls, and e1', e2' and so on those after it
rises. The synchronized reset is high from e2 to e2'. The domain's registers take their reset values
at e3 and keep them up to e3', where the first normal update happens. Both clocks must run during a
reset, and a reset pin must stay low for at least 10 ns (eight cycles of ``cxl_clk``), so that the
other domain sees the reset and both FIFO pointers restart at zero. At power-up both pins must be
asserted, because the host FIFO's overflow count in the CXL domain is cleared only by ``cxl_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port kind
     - Behaviour around a reset of its domain
   * - Ready outputs
     - Low after e3, high again after e3' (``cmd_ready`` once its register is empty), so no transfer
       is accepted from e4 to e3'. A
       transfer completed at e3 or before was taken before the reset and may be lost with it.
   * - Valid outputs and ``dev_wr_hold``
     - Low after e3, until the logic raises them again
   * - Observe inputs
     - Writes sampled from e3 to e2' are dropped, and writes sampled at e1 or e2 may be lost. The
       first write observed for certain is the one sampled at e3'.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core domain
     - CXL domain
   * - ``core_rst_n`` alone
     - Disarms. All control state takes its reset values, and the region returns to its default. The
       bitmap keeps its contents, which mean nothing until the next ARM. ``cmd_ready``,
       ``bi_rsp_ready``, ``m_axi_rready``, ``cs_valid``, ``bi_req_valid``, ``m_axi_arvalid`` and
       ``dev_wr_hold`` are low.
     - Sees the core reset through a synchronizer, holds the FIFO write pointer at 0 and drops host
       writes. After the core reset the engine is disarmed, so host writes stay unlogged until the
       next ARM.
   * - ``cxl_rst_n`` alone
     - Holds the FIFO read pointer at 0 (empty), and takes no stale host address. If armed, sets the
       host-lost flag for the next marker. Logging of device writes and copying go
       on.
     - The host observe side and the FIFO write side reset. Host writes are dropped.

Recalls and reads that were accepted by the agent or the memory before a core reset are the
integrator's to drain, and they must be drained before the next ARM. Until then their late responses
find no waiting entry and are ignored; once the next ARM allocates their tags again (about 290
cycles after the ARM), a late response would be taken for the new line.

Throughput
----------

These figures are measured by the workload run of the top-level testbench. All three are targets of
the specification.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Figure
     - Definition
     - Target
   * - ``log_rate_pct``
     - Writes logged per write offered, with both ports offering one write per cycle of their own
       clock on spread pages
     - at least 99
   * - ``copy_rate_pct``
     - Lines streamed per core cycle over a pass of at least eight pages, counted from the pass's
       first line beat to its last, divided by min(1, ``IN_FLIGHT`` / 32), with the recall agent and
       the memory answering each line in exactly 32 cycles together (from the ``bi_req`` transfer to
       the response, plus from the AR transfer to the read data) and ``cs_ready`` high
     - at least 95
   * - ``load_copy_rate_pct``
     - Lines streamed per core cycle over 20,000 cycles of pass 0, divided as above, while both ports
       offer one write per cycle of their own clock on 320 spread pages of the region ahead of the
       pass (32 pages in each of ten bitmap words), with the agents as for ``copy_rate_pct``
     - at least 95
