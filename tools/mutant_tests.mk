# Simulator runs of the benches in tests/bench (targets in checks/mutant_tests.mk)

MUTANT_TEST_THREADS ?= 1
MUTANT_TEST_SECONDS ?= 120

# $(1) file list, $(2) top, $(3) plusargs, $(4) log, $(5) build cache. The exit code goes to $(4).status.
define bench_simulate
	timeout $(MUTANT_TEST_SECONDS) $(SIM) sim -f $(1) --top $(2) --seed 1 \
	  --threads $(MUTANT_TEST_THREADS) --build-threads $(MUTANT_TEST_THREADS) --cache $(5) \
	  $(3) +period_ns=1.111 > $(4) 2>&1; echo $$? > $(4).status
endef
