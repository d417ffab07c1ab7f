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

# Synthesis of the patched RTL, as make synth does for the frozen one
ECO_SYN_DIR := $(ECO_DIR)/syn

eco-synth: RTL_FILES = $(ECO_RTL_FILES)
eco-synth: eco-sources
	$(call run_synthesis,$(ECO_SYN_DIR),$(SYN_PARAMS))
	awk 'NR == FNR { base[$$1] = $$2; next } { printf "%-28s %8s %8s %+6d\n", $$1, base[$$1], $$2, $$2 - base[$$1] }' \
	  $(SYN_DIR)/counts.txt $(ECO_SYN_DIR)/counts.txt
