# Mapping of a metal-only change's new logic onto the spare types
# The logic sits between base registers, so a virtual clock of the 900 MHz period times it from its
# inputs to its outputs, and synthesis maps it for the fewest stages.
create_clock -name patch_clk -period 1111
set_input_delay 0 -clock patch_clk [all_inputs]
set_output_delay 0 -clock patch_clk [all_outputs]
