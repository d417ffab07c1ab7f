Run P2: bank logic gathered in the middle of the bank strip
===========================================================

On the first placements of the 60,000-cell netlist, the placer pulled the logic of all twelve bitmap
banks into the middle of the strip between the two bank rows. Each bank's ``found_page`` registers and
its set-merge-claim logic ended up as far as 140 um from their own RAM, and the worst paths were the
RAM read data crossing the strip and back to the RAM's write data.

We put each bank's registers, and the logic that only that bank reaches, into a fence over its own
channel and strip segment for the first global placement (flow/fences.tcl). The fences are removed
before the timing-driven placement, because they stopped legalization of the repair buffers.

=================== ============ ============
core_clk, placed    no fences    fences
=================== ============ ============
TNS                 -9,598 ps    -447 ps
Failing endpoints   161          22
=================== ============ ============

The fences find a bank's cells by the RAM's module path minus two levels (``g_bank[N].u_bank.``), so
a change of the wrapper depth needs a matching change there.
