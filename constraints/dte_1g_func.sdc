# Functional mode of dte_top, 1 GHz speed grade (times in ps, loads in fF)
# The 900 MHz constraints with core_clk at 1000 ps. The port budgets are outside delays in ps and
# stay as they are, so the block keeps 111 ps less inside on every port path (Specification,
# 1 GHz speed grade).
set core_clk_period 1000
source [file join [file dirname [info script]] dte_func.sdc]
