# Sign-off configuration of the final revision, an ECO on the routed dte level
include = "signoff/dte.limits.toml"
name = "dte_eco"
design = "eco/design.json"

[vars]
base = "build/pnr"
layout = "build/eco/pnr"

[files]
synth = "build/eco/syn/dte_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Macros
# Both SRAMs come with the kit's LEF and Liberty. The simulation models are our own, because the
# register file's shipped model has other ports.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Power at full load
# The sign-off power run, and the IR drop judged at it, cover the workload test's full-load stretch,
# from its load_start_ns to its load_end_ns. Power-up, the ARM clear and the idle stretch stay out.
[power]
from_ns = 3806.3
to_ns = 26026.3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after placement, and the RTL ties scan_out low and reads no scan_in"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cxl_rst_n"]
modes = ["func", "shift"]
reason = "reset pins are asserted asynchronously and sampled by the two flops of dte_reset_sync in their own domain; the shift mode, with scan_en free, sees the same paths"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_core_reset.u_sync.*",
    "u_cxl_reset.u_sync.*",
    "armed_q",
    "u_host_fifo.w_gray_q*",
    "u_host_fifo.r_gray_q*",
    "u_host_fifo.w_overflow_gray_q*",
]
reason = "reset states, the armed flag, the Gray-coded FIFO pointers and the Gray-coded overflow count each pass a dte_sync of two flops"

[[crossing]]
scheme = "qualified"
from = ["u_host_fifo.memory_q*"]
reason = "a FIFO word is read in the core domain only after the write pointer that covers it has passed u_write_pointer_sync"

# Ports that carry no information by the interface's definition
[[allow]]
what = "constant_output"
names = [
    "cs_data[541]", "cs_data[542]", "cs_data[543]", "cs_data[564]", "cs_data[565]", "cs_data[566]",
    "cs_data[567]", "cs_data[568]", "cs_data[569]", "cs_data[570]", "cs_data[571]", "cs_data[572]",
    "cs_data[573]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
    "m_axi_araddr[4]", "m_axi_araddr[5]",
]
reason = "reserved header bits of the copy stream, and the byte offset of araddr, which is zero because every read is a whole 64-byte line"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one 64-byte INCR beat, so the burst fields are fixed and kept only for a standard AXI4 master"

[[allow]]
what = "unread_input"
names = [
    "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]",
    "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]",
    "cmd_data[31]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
    "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]",
]
reason = "reserved bits of the command encoding, which the engine ignores"

[[allow]]
what = "unread_input"
names = [
    "host_wr_addr[0]", "host_wr_addr[1]", "host_wr_addr[2]", "host_wr_addr[3]", "host_wr_addr[4]",
    "host_wr_addr[5]", "host_wr_addr[6]", "host_wr_addr[7]", "host_wr_addr[8]", "host_wr_addr[9]",
]
reason = "the host port logs whole pages, so the line within the page is not needed; the device port keeps it for the hazard match"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is a single beat, so rlast is always high and carries no information"

# The ECO against the base layout
# The except list is written by eco/frozen.py from the patch of the layout script.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# BEGIN eco/frozen.py
except = [
    "u_issue.lines_done*", "_067581_", "_067582_", "_080221_", "_080337_", "_085115_",
    "_090807_", "_090808_", "_090809_", "_090810_", "_090812_", "_090813_",
    "_096786_", "_096822_", "_096823_", "_096824_", "_096825_", "_110649_",
    "_110670_", "_110671_", "_110672_", "_110673_", "_110677_", "_110678_",
    "_110679_", "_110689_", "_110690_", "_110691_", "_110692_", "_110693_",
    "_110694_", "_110698_", "_110699_", "_110700_", "_110711_", "_110725_",
    "_110726_", "_110728_", "_110729_", "_110730_", "_110731_", "_110732_",
    "_110733_", "_110734_", "_110735_", "_110736_", "_110737_", "_110738_",
    "_110739_", "_110740_", "_110741_", "_110742_", "_110743_", "_110744_",
    "_110745_", "_110746_", "_110747_", "_110748_", "_110749_", "_110750_",
    "_110761_", "_110762_", "_110763_", "_110764_", "_110779_", "_110780_",
    "_110781_", "_110782_", "_110783_", "_110784_", "_110785_", "_110787_",
    "_110788_", "_110789_", "rebuffer10301", "rebuffer1647", "rebuffer1648", "rebuffer2965",
    "rebuffer2966", "rebuffer3058", "rebuffer5972", "rebuffer5978", "remap10452", "remap17795",
]
reason = "the ECO adds the register u_issue.lines_done* on an existing clock leaf, and removes 83 gates of the 1.0 layout that the revised logic leaves without a load (278 cells added by the patch, before repair)"
# END eco/frozen.py

# At most 400 cells may be added to the base layout or moved in it.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# Hand-off views
[[rebuilt]]
committed = "views/final/dte_top.lef"
built = "build/eco/views/dte_top.lef"

[[rebuilt]]
committed = "views/final/dte_top_*.lib"
built = "build/eco/views/dte_top_*.lib"

# Copy rate of the final pass, which drains the entry table at every page boundary
[[goal]]
figure = "bench_final_copy_rate_pct"
min = 95.0
