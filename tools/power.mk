# Simulator and layout tool of the power check (checks/power.mk)

POWER_THREADS ?= 4
POWER_SIM = $(SIM) sim --seed $(POWER_SEED) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS)
POWER_SIM_LIBRARY := -v
POWER_SIM_GATES := -nospecify
POWER_SIM_TOPS := --top dte_tb --top dte_power_tb
POWER_PNR = $(PNR) -no_init -threads $(POWER_THREADS) -exit

# State times of the netlist's nets from a start in ps, for the note on unknown nets
power_sim_states = --activity $(1) --activity-scope dte_tb.dut --activity-from $(2)

# Registers start from values drawn from a seed in $(1), in place of X
power_sim_seeded = -initreg random:$(1)
