# Simulator runs of the workload at other IN_FLIGHT sizes (targets in checks/in_flight.mk)

IN_FLIGHT_THREADS := 2

# $(1) file list, $(2) log. The exit code goes to $(2).status.
define in_flight_simulate
	timeout $(IN_FLIGHT_SECONDS) $(SIM) sim -f $(1) --top dte_tb --seed 1 \
	  --threads $(IN_FLIGHT_THREADS) --build-threads $(IN_FLIGHT_THREADS) \
	  +test=workload +period_ns=1.111 > $(2) 2>&1; echo $$? > $(2).status
endef

# The workload alone at a period in ns of $(3), for the 1 GHz grade's 36-cycle agents (grade/1g.mk)
# $(1) file list, $(2) log. The exit code goes to $(2).status.
define workload_simulate
	timeout $(IN_FLIGHT_SECONDS) $(SIM) sim -f $(1) --top dte_tb --seed 1 \
	  --threads $(IN_FLIGHT_THREADS) --build-threads $(IN_FLIGHT_THREADS) \
	  +test=workload +period_ns=$(3) > $(2) 2>&1; echo $$? > $(2).status
endef
