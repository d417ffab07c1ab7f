# Final revision: patched copies of the frozen RTL and bench, their bench runs and synthesis

include tools/eco.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := eco/design.json
ECO_BENCH_SECONDS ?= 300
ECO_MACRO_MODELS := $(ECO_SRC)/tb/models/fakeram_256x128.sv $(ECO_SRC)/tb/models/fakeregfile_128x64.sv

eco_design = $(shell python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); $(1)')
ECO_RTL_FILES = $(call eco_design,print(" ".join(d["files"])))
ECO_BENCH_FILES = $(call eco_design,print(" ".join(d["bench"]["files"])))
ECO_RUN_COUNT = $(call eco_design,print(len(d["bench"]["plusargs"])))

.PHONY: eco-sources eco-bench eco-synth

# A patch that needs fuzz, or leaves a rejected hunk, fails the target
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .

# Every run of the final revision's design description, one after another. A run passes on exit
# code 0 with BENCH PASS as its last bench line and no BENCH FAIL.
eco-bench: eco-sources
	mkdir -p $(ECO_DIR)/bench
	printf '%s\n' $(ECO_BENCH_FILES) $(ECO_RTL_FILES) $(ECO_MACRO_MODELS) $(ECO_SIM_CELLS) \
	  > $(ECO_DIR)/bench/files.f
	status=0; \
	for index in $$(seq 0 $$(( $(ECO_RUN_COUNT) - 1 ))); do \
	  plusargs=$$(python3 -c 'import json, sys; print(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"][int(sys.argv[1])])' $$index); \
	  log=$(ECO_DIR)/bench/run_$$index.log; \
	  $(call eco_simulate,$(ECO_DIR)/bench/files.f,$$plusargs,$$log); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$(cat $$log.status)" = 0 ] && [ "$$result" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; status=1; grep 'BENCH FAIL' $$log | head -5; \
	  fi; \
	  printf '%-4s %-58s %s\n' $$verdict "$$plusargs" "$$(grep -m1 '^FIGURE cycles' $$log)"; \
	done; \
	exit $$status

# The run with the final pass rates must fail on a final revision that loses a write to the page
# being copied, and on one that never copies a restarted page again. $(1) is the case, $(2) a line
# its log must hold.
ECO_BAD_DIR := $(ECO_DIR)/bad
ECO_RATE_RUN = $(call eco_design,print(next(p for p in d["bench"]["plusargs"] if "+rate=final" in p)))

define eco_rate_bad
	rm -rf $(ECO_BAD_DIR)/$(1)
	mkdir -p $(ECO_BAD_DIR)/$(1)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BAD_DIR)/$(1)/
	patch -d $(ECO_BAD_DIR)/$(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < tests/cases/$(1).patch
	printf '%s\n' $(ECO_BENCH_FILES) $(ECO_RTL_FILES) $(ECO_MACRO_MODELS) \
	  | sed 's|^$(ECO_SRC)/|$(ECO_BAD_DIR)/$(1)/|' > $(ECO_BAD_DIR)/$(1)/files.f
	echo $(ECO_SIM_CELLS) >> $(ECO_BAD_DIR)/$(1)/files.f
	$(call eco_simulate,$(ECO_BAD_DIR)/$(1)/files.f,$(ECO_RATE_RUN),$(ECO_BAD_DIR)/$(1)/run.log)
	grep 'BENCH FAIL' $(ECO_BAD_DIR)/$(1)/run.log | head -5
	grep -q '$(2)' $(ECO_BAD_DIR)/$(1)/run.log
	! grep -q '^BENCH PASS' $(ECO_BAD_DIR)/$(1)/run.log
endef

.PHONY: eco-rate-bad

eco-rate-bad: eco-sources
	$(call eco_rate_bad,final_rate_no_restart,device writes restarted pages of the final pass)
	$(call eco_rate_bad,final_rate_stuck_restart,final pass with device writes did not end)
	@echo "eco-rate-bad: the run fails on both bad revisions, as it must"

# Synthesis of the patched RTL, as make synth does for the frozen one
ECO_SYN_DIR := $(ECO_DIR)/syn

eco-synth: RTL_FILES = $(ECO_RTL_FILES)
eco-synth: eco-sources
	$(call run_synthesis,$(ECO_SYN_DIR),$(SYN_PARAMS))
	awk 'NR == FNR { base[$$1] = $$2; next } { printf "%-28s %8s %8s %+6d\n", $$1, base[$$1], $$2, $$2 - base[$$1] }' \
	  $(SYN_DIR)/counts.txt $(ECO_SYN_DIR)/counts.txt

# Layout of the final revision
# The patch is taken between the base layout's netlist and the revised netlist, and the layout
# script applies it to the base database. ECO_BASE_DIR may name a copy of a recorded base run.
ECO_BASE_DIR ?= $(PNR_DIR)
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PNR_RUN = $(PNR_ENV) RESULTS_DIR=$(ECO_PNR_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) \
  ECO_PATCH=$(ECO_PATCH_DIR)/patch.tsv $(PNR_BATCH)

.PHONY: eco-patch eco-final eco-equivalence eco-signoff

# The patch reads the Liberty views of every cell that the base layout or the revised netlist
# can hold, which are those of the equivalence check. On the base laid out after the set count
# change the patcher's stubborn-point rule copied the cones of about 95 claim and issue registers
# (371 cells), so this patch takes the local mends and blocked mends (run S24).
ECO_PATCH_RULES := --local-mends --block-mends

eco-patch: eco-synth $(ECO_BASE_DIR)/6_final.def
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) eco/netlist_patch.py --base $(ECO_BASE_DIR)/6_final.v --revised $(ECO_SYN_DIR)/dte_top.v \
	  $(ECO_PATCH_RULES) --liberty $(EQ_LIBS) --patch $(ECO_PATCH_DIR)/patch.tsv --report $(ECO_PATCH_DIR)/patch.rpt \
	  > $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	grep -E '^(attempt|cells|points)' $(ECO_PATCH_DIR)/patch.rpt

# The GDS comes from the base flow's recipe, run on the ECO's folder with its DEF taken as made.
eco-final: eco-patch
	mkdir -p $(ECO_PNR_DIR)/logs
	$(ECO_PNR_RUN) $(PNR_LOG_OPTION) $(ECO_PNR_DIR)/logs/6_eco.log flow/eco.tcl
	$(MAKE) -o $(ECO_PNR_DIR)/6_final.def PNR_DIR=$(ECO_PNR_DIR) $(ECO_PNR_DIR)/6_final.gds
	head -5 $(ECO_PNR_DIR)/reports/final.rpt
	tail -2 $(ECO_PNR_DIR)/reports/final.rpt

# Sign-off of the final revision, and the project's own checks on its layout
# The power check takes its windows from the revision's own bench and RTL.
ECO_SIGNOFF_SCRIPTS := scan-shift reset-x-netlist eco-equivalence power-table slvt outline clock-table-compare
ECO_SIGNOFF_SCRIPT_FILES := SCAN_NETLIST=$(ECO_PNR_DIR)/6_final.v SCAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt \
  SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift RESET_X_NETLIST=$(ECO_PNR_DIR)/6_final.v RESET_X_DIR=$(ECO_DIR)/reset_x \
  POWER_NETLIST=$(ECO_PNR_DIR)/6_final.v POWER_DEF=$(ECO_PNR_DIR)/6_final.def POWER_SPEF=$(ECO_PNR_DIR)/6_final.spef \
  POWER_DESIGN=$(ECO_DESIGN) "POWER_PATCHES=$(ECO_PATCHES)" POWER_DIR=$(ECO_DIR)/power POWER_REVISION=final

eco-signoff: eco-final
	$(MAKE) eco-checks

# The frozen table's except list, written from the patch into the sign-off configuration
.PHONY: eco-frozen eco-frozen-check

eco-frozen:
	$(PYTHON) eco/frozen.py --patch $(ECO_PATCH_DIR)/patch.tsv --config signoff/dte_eco.toml --write

eco-frozen-check:
	$(PYTHON) eco/frozen.py --patch $(ECO_PATCH_DIR)/patch.tsv --config signoff/dte_eco.toml

.PHONY: eco-checks

eco-checks:
	status=0; \
	$(MAKE) eco-frozen-check || status=1; \
	$(MAKE) views PNR_DIR=$(ECO_PNR_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_REVISION=final || status=1; \
	$(SIGNOFF) run signoff/dte_eco.toml -D layout=$(ECO_PNR_DIR) -D base=$(ECO_BASE_DIR) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_OPTIONS) || status=1; \
	for script in $(ECO_SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script $(ECO_SIGNOFF_SCRIPT_FILES) || { echo "check $$script failed"; status=1; }; \
	done; \
	exit $$status
