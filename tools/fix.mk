# Simulator runs of the release 1.1 benches (targets in eco/fix.mk)

FIX_SIM_THREADS ?= 1
FIX_SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) file list, $(2) plusargs, $(3) log, $(4) build cache. The exit code goes to $(3).status.
define fix_simulate
	timeout $(FIX_BENCH_SECONDS) $(SIM) sim -f $(1) --top dte_tb --seed 1 \
	  --threads $(FIX_SIM_THREADS) --build-threads $(FIX_SIM_THREADS) --cache $(4) \
	  $(2) +period_ns=$(or $(FIX_PERIOD_NS),1.111) > $(3) 2>&1; echo $$? > $(3).status
endef

# Equivalence of a 1.1 routed netlist with its patched RTL, guided by the stages of its synthesis
# $(1) revision
define fix_equivalence
	$(MAKE) equivalence RTL_FILES="$($(1)_RTL_FILES)" EQ_NETLIST=build/$(1)/pnr/6_final.v \
	  EQ_DIR=build/$(1)/eq EQ_STAGES=build/$(1)/syn/stages
endef
