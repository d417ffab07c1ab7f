# Simulator runs of the final revision's bench (targets in eco/eco.mk)

ECO_SIM_THREADS ?= 1
ECO_SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) file list, $(2) plusargs, $(3) log. The exit code goes to $(3).status.
define eco_simulate
	timeout $(ECO_BENCH_SECONDS) $(SIM) sim -f $(1) --top dte_tb --seed 1 \
	  --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_THREADS) --cache $(ECO_DIR)/sim_cache \
	  $(2) +period_ns=1.111 > $(3) 2>&1; echo $$? > $(3).status
endef

# Equivalence of the final revision's routed netlist with its RTL, guided by the stages of the
# revised synthesis
eco-equivalence:
	$(MAKE) equivalence RTL_FILES="$(ECO_RTL_FILES)" EQ_NETLIST=$(ECO_PNR_DIR)/6_final.v \
	  EQ_DIR=$(ECO_DIR)/eq EQ_STAGES=$(ECO_SYN_DIR)/stages
