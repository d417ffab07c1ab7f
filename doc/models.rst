Protocol models
===============

Two Murphi models check the engine's protocols before the bank and issue RTL
is written. ``model/line.m`` follows the messages of a few lines through a
copy, from the claim that clears their page to the beat that leaves on the
copy stream. ``model/bank.m`` follows one bitmap bank's set-merge-claim
pipeline cycle by cycle. Both are kept at the smallest size at which requests
collide, and each model carries the fixes of the specification as constants
(``FIX_...``), so that the same file also shows what goes wrong without them.

``make model`` generates each checker with rumur, builds it with ``gcc -O2
-mcx16`` and runs it on 2 threads (not in CI). Every run must end as expected:
the runs with all fixes must find no error, and every other run must stop on
exactly the error named in ``model/model.mk``. Output lands in
``build/model/``, one ``.out`` file with the full trace per run.

Line model
----------

The model holds two pages, P with lines P0 and P1 and Q with line Q0, two
in-flight entries and two copy-buffer slots. The engine side has the claim
queue of two pages with its countdown, the sequencer, the in-flight table with
the hazard match, ``dev_wr_hold``, the slot ring with header records and the
marker. Around it sit the channel controller's write queue, the recall agent
with a host cache that can own P0, the memory behind the AXI port and the
copy-stream sink. It runs ARM (the clear and pass 0) and one scan pass, with
at most two device writes and one host ownership of P0. In the final revision
the scan pass is the stop-and-copy pass. In the base revision it is checked
like any epoch pass, because the base revision treats the two alike.

Every message is a rule of its own: ``bi_req`` taken by the agent, the
agent's answer, AR taken by memory, R returned. A message that arrives in a
state that does not expect it (a recall response for an entry that is not
waiting for one, read data without a slot) is an error, as is a second
outstanding recall or read on one tag.

Time is a rule ``cycle`` that advances every timer by one clock. All other
rules fire between two cycles, in any order, with at most one device write and
one line allocation per cycle.

The checks are these:

* Every write is copied or leaves its page dirty. Once the engine is quiet
  between passes (no write waiting in the controller, no set on its way, no
  line in flight, stream empty), the last copy of each line must equal memory,
  or its page's bit must be set.
* In the final revision, the final pass copies every write to a page it has not
  passed. A device write observed during stop-and-copy is exempt only if, when
  it was observed, its page was neither claimed nor still being copied by the
  final pass, and the pass does not claim the page afterwards.
* Lines of a page leave in order from line 0 under one header, a page is
  left incomplete only for its own restart, and the marker leaves after every
  line of its pass.
* No deadlock. The finished, disarmed state loops on a rule of its own, so a
  state in which only the clock can move is reported.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* The model uses C = 3 instead of 24. The commit bound, the countdown of a
  claimed page and the wait after ``dev_wr_hold`` falls all use the same C, so
  their relations are the ones of the real design. The hold reaches the port 2
  cycles after the match, as specified, and a read reaches memory no earlier
  than 2 cycles after its line is allocated (the ``bi_req`` and ``bi_rsp``
  port registers). Agents answer as fast as that allows.
* The controller knows a held write only by the signal. While
  ``dev_wr_hold`` is high at the port no device write commits, and a device
  write observed in the two cycles before the hold reaches the port may
  commit.
* A device write that was blocked by the hold commits within C cycles after
  the hold falls. The specification does not say this outright, but the wait
  of C cycles after the hold falls depends on it.
* Host writes also commit within C cycles of their observation at the host
  port. The countdown after a clear covers a host write only with this bound.
* The recall agent answers a recall only after every queued host write to that
  line has committed, so a write-back always lands before the read.
* The host takes ownership only outside the final pass, because the tenant is
  stopped during stop-and-copy. Write-backs caused by a recall happen in any
  pass.
* A command starts only when every logged set has reached its bank. That is
  what the visibility rule promises for writes observed 6 cycles before it.
* The observe path and the filter are folded into one step: a logged write
  leaves a pending set that reaches the bank at any later time, and a claim of
  its page may absorb it. The bank model checks that step cycle by cycle.
* A restart pushes a new header and starts again from line 0. Lines that
  were already in flight still leave, under the old header.

What it leaves out
~~~~~~~~~~~~~~~~~~

Resets of either domain, read errors, region bounds and out-of-range writes,
backpressure holds from the set queues, the copy stream's header contents
other than page, line and pass, and more than two in-flight entries. A page has
at most two lines, so a restart in the middle of a long page is checked only
as a restart after line 0.

Bank model
----------

The bank holds two words of two bits (four pages), its single-port RAM, the
set queue fed by the device port and the host port, the two-slot
read-modify-write, the scan position (word and bit, masked to bits above the
last claim), the found register towards the claim queue, the starvation guard,
one filter per port and ``dev_wr_hold`` from the queue threshold. One rule
firing is one clock cycle. Its parameters are the cycle's inputs: the device
page or none, a host write or none, ``found_ready``, the start of a scan pass,
and which waiting word a set operation takes.

A read-modify-write reads a word in one cycle and in the next writes
``(read data | every set to that word, queued or arriving) & ~claimed bit``.
Sets win a free RAM slot over the scan. With the guard, after 2 set operations
granted while the scan waits, the scan takes the next free slot. The device
port stops from the third cycle of ``dev_wr_hold``. The host path stops as soon
as its queue threshold is reached, because the crossing FIFO holds its writes.

The checks are these:

* No set is lost. A write observed for a page leaves the page's bit set or a
  set on its way, until a claim of that page clears it in the write's own cycle
  or later.
* A filter entry exists only while its page's bit is set or on its way.
* Each page is claimed at most once per pass, and claims within a pass rise.
* The set queue never overflows.
* The scan waits fewer than 6 cycles for a RAM slot, so the pass ends.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* The plan's merge formula clears a set to the claimed bit that arrives in
  the clear's write cycle, while the plan's text says that such a set keeps
  the bit set. We model the formula. The specification's filter rule allows
  it, because a write merged into the clear of its page was observed before
  the cycle from which that page's countdown counts. The specification must
  keep one of the two.
* The filter is looked up in the observation cycle and the set enters the
  queue two cycles later, one register shorter than the plan's path. The flush
  takes effect at the end of the clear's cycle, so a write observed in that
  cycle may still be dropped. This is the tightest timing that the filter
  rule allows when the countdown counts from the clear.
* The queue is not kept in order. A set operation may take any waiting word,
  which covers a first-in first-out queue and every other choice.
* The hold threshold is 3 sets. A depth of 6 is the smallest that never
  overflows with this path (a depth of 5 overflows). The RTL must derive its
  depth the same way from its own path: threshold, sets already in the
  pipeline, two more device writes after the hold, one host set, less nothing
  for merges.

What it leaves out
~~~~~~~~~~~~~~~~~~

The other eleven banks and the round robin into the claim queue, the ARM
clear, range and region checks, the crossing FIFO and its overflow, the
16-entry filters (one entry each here) and host writes to more than one page.
The wait bound is per RAM slot, so a pass of 256 words ends within 256 times
that bound plus the claims.

Results
-------

All runs used 2 threads (``make model``, Rumur 2025.02.02, gcc 12). Times
are wall-clock seconds. A failing run stops at the first error, and because
the two threads race to it, its state count and its trace differ from one
run to the next. The runs with all fixes explore the same states every time.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - result
     - states
     - time (s)
   * - ``line_final``
     - final revision, all fixes
     - no error
     - 17,478,533
     - 114
   * - ``line_base``
     - base revision, all fixes
     - no error
     - 19,967,428
     - 136
   * - ``line_plan_countdown``
     - no countdown after a clear
     - every write is copied or leaves its page dirty: failed
     - 7,481
     - 0
   * - ``line_plan_write_order``
     - one ordered controller write queue
     - deadlock
     - 132,064
     - 1
   * - ``line_plan_page_release``
     - page released at its last allocation
     - final pass copies every write: failed
     - 1,909,767
     - 11
   * - ``line_plan_restart_wait``
     - restart waits only for the hold to fall
     - final pass copies every write: failed
     - 2,085,339
     - 12
   * - ``line_plan_queued_page``
     - no restart for a page in the claim queue
     - final pass copies every write: failed
     - 970,794
     - 4
   * - ``line_check_recall_wait``
     - no wait of C cycles after the hold falls
     - final pass copies every write: failed
     - 3,153,130
     - 18
   * - ``line_check_order``
     - restart from line 1 (a deliberate fault)
     - line out of order
     - 537,447
     - 3
   * - ``bank``
     - starvation guard, queue depth 6
     - no error
     - 735,194
     - 22
   * - ``bank_plan_priority``
     - sets always win the RAM slot
     - the scan gets a RAM slot within the bound: failed
     - 8,245
     - 0
   * - ``bank_check_flush``
     - no filter flush (a deliberate fault)
     - filter entry invariant failed
     - 951
     - 0
   * - ``bank_check_queue``
     - queue depth 5
     - set queue overflow
     - 135,494
     - 3

The ``check`` runs break the model on purpose, so that the checks that no
plan run trips are also seen to fail once. The whole of ``make model`` takes
about six minutes.

Findings for the specification
------------------------------

The plan as first written fails in six ways, and each needs a rule in the
specification. Each failing run's trace is restated at the ports as a directed
test for the top-level testbench.

#. No line of a page may be recalled until C cycles after its bit was cleared
   by a claim, or after the ARM clear ended for pass 0. Without this, a write
   observed just before the claim commits after the read and its bit is
   already clear (``line_plan_countdown``).
#. Host writes, recall write-backs included, must pass held device writes in
   the controller. With one ordered queue the write-back that the recall
   waits for sits behind the held write, and ``dev_wr_hold`` never falls
   (``line_plan_write_order``).
#. In the final revision a page stays current until its last read data is
   back, and the pass ends only then. Otherwise a write to a line still in
   flight after the last allocation restarts nothing (``line_plan_page_release``).
#. A restart waits C cycles after the write that caused it, besides the wait
   after the hold falls. Otherwise the repeated line is allocated within two
   cycles of the write, held by the match of newly allocated lines and read
   before the write commits (``line_plan_restart_wait``). Note that this match
   holds the write until its line has been read, so on its own it makes that
   copy stale. In an epoch pass that is harmless, because the write sets the
   page's bit again, but in the final pass only a restart covers it.
#. A page counts as being copied from the clear of its bit, not from its first
   allocation. A write to a page that is still in the claim queue must restart
   its countdown (``line_plan_queued_page``).
#. A scan read or claim must be granted after a fixed number of set
   operations in its bank (``bank_plan_priority``), and the set queue sized
   for the wait.

Two more points came out of the fixed runs. The state in which two entries
recall the same line at once is reachable (the cover
``a line is recalled twice at once``): the next pass may start once the
marker is pushed, before the last reads are back, and a restart repeats lines
still in flight. The specification must say that the recall agent accepts a
second recall of a line that is still outstanding, or the engine must wait for
the first. The specification must also give host writes a commit bound (we
used C), because the countdown covers them only then.
