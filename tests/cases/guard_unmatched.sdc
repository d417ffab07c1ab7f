# The functional constraints and one budget on a misspelled port group
source [file join [file dirname [info script]] .. .. constraints dte_func.sdc]
set_input_delay -clock core_clk -max 400 [get_ports dev_write_*]
