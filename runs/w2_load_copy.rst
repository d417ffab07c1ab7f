Run W2: copy rate while both observe ports log
==============================================

The workload run of the top-level bench measures ``load_copy_rate_pct``: 20,000 cycles of pass 0
while both ports write one line a cycle of their own clock on 320 pages ahead of the pass (32 in
each of ten inner bitmap words), with agents of exactly 16 + 16 cycles and ``cs_ready``,
``bi_req_ready`` and ``m_axi_arready`` high. Run W2 measured it, and three other loads, on the 1.1
sources before and after the change of the set count (commit 1791e5e), at both grades, with the
simulator's workload run (seed 1, two threads, about 3 s a run).

Sources
-------

- 900 MHz: ``make fix-sources`` (the 1.1 RTL and bench patches on the bench of commit 1791e5e),
  ``+period_ns=1.111``. "Before" is ``rtl/dte_bank.sv`` of commit a0a7cce, "after" that of 1791e5e.
- 1 GHz: the same with ``grade/in_flight_40.patch`` (``IN_FLIGHT`` 40), ``+period_ns=1.000``.
- Other loads: the bench's ``load_copy`` block with its load pool and rates edited in a scratch copy
  (lines 1105, 1106 and 1111 of ``tb/dte_tb.sv`` at 1791e5e), nothing else changed:

  - 300 spread pages: words ``12 * row + 0`` to ``12 * row + 11``, bits 64 to 112 step 2 (25 pages
    in each of the twelve banks);
  - one word, device 1 and host 0.4: word ``12 * row + 1``, bits 64 to 103 (40 pages),
    ``host.rate = 400``;
  - one word, both at full rate: word ``12 * row + 1``, bits 64 to 95 (32 pages).

Results
-------

``FIGURE load_copy_rate_pct`` of each run. Every run printed ``BENCH PASS``, and the log rate read
100.00% in the bench's own window.

======================================== ========== ========== ========== ==========
Load                                     900 MHz    900 MHz    1 GHz      1 GHz
                                         before     after      before     after
======================================== ========== ========== ========== ==========
320 pages, ten words (the bench's goal)  85.73      98.18      88.68      99.03
300 pages, twelve words                  93.86      99.61      94.19      99.22
40 pages of one word, host at 0.4        0.00       54.24      0.00       59.78
32 pages of one word, both at full rate  0.00       21.84      0.00       18.52
======================================== ========== ========== ========== ==========

Before the change, the count of queued sets took merged sets off one cycle late, so it touched the
hold threshold of 4 with few sets queued; every such hold stopped allocation for its length and for
``COMMIT_CYCLES`` after it (hold contract, rule 9). After it, the count equals the queued sets, and
on spread pages the threshold is reached seldom. On one word the threshold still counts sets that one
read-modify-write takes together, so holds stay frequent there: that load is not specified for
the copy rate, and the Specification (Set queue sizing) and the Integration document state what
holds.

Not taken: a hold threshold of 6 (queue of 12 entries) on the old count read 100.00% at both grades
in the bench's window and 79.19% at 900 MHz with 60 pages of one word and the host at 0.4 (the new
count alone: 50.02%, the old: 0.00%). It costs two queue entries in each of the twelve banks and a
new sizing argument, and the spread-page goal is met without it.
