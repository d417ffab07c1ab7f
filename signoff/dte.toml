# Sign-off configuration of the dte level
include = "signoff/dte.limits.toml"
design = "design.json"

[files]
synth = "build/syn/dte_top.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Macros
# Both SRAMs come with the kit's LEF and Liberty. The simulation models are our own, because the
# register file's shipped model has other ports.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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
modes = ["func"]
reason = "reset pins are asserted asynchronously and sampled by the two flops of dte_reset_sync in their own domain"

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
