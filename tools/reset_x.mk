# Simulator runs of the four-state reset check (targets in checks/reset_x.mk)

RESET_X_THREADS := 2
RESET_X_NETLIST_OPTIONS := -nospecify

# $(1) file list, $(2) log, $(3) more options. The exit code goes to $(2).status.
define reset_x_simulate
	rm -f $(2) $(2).status
	timeout $(RESET_X_SECONDS) $(SIM) sim -f $(1) --top dte_reset_x_tb --seed 1 \
	  --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) $(3) > $(2) 2>&1; \
	  echo $$? > $(2).status
endef
