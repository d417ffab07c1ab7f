# Clocks without any port budget: every port path is left unconstrained
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cxl_clk -period 1250 [get_ports cxl_clk]
