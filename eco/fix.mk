# Release 1.1: the out-of-range count fix as a functional ECO on each 1.0 routed database
# Revision fix is the base 1.0 layout plus the fix, eco_fix the final 1.0 layout plus the fix.

include tools/fix.mk

FIX_BENCH_SECONDS ?= 300
FIX_REVISIONS := fix eco_fix
FIX_OWN_PATCHES := eco/fix/rtl.patch eco/fix/tb.patch

fix_RELEASE_PATCHES :=
fix_RELEASE_RTL_PATCHES :=
fix_DESIGN := eco/fix/dte_fix.json
fix_BASE_DIR ?= $(PNR_DIR)
fix_CONFIG := signoff/dte_fix.toml
fix_VIEW_REVISION := fix

eco_fix_RELEASE_PATCHES := eco/rtl.patch eco/tb.patch
eco_fix_RELEASE_RTL_PATCHES := eco/rtl.patch
eco_fix_DESIGN := eco/fix/dte_eco_fix.json
eco_fix_BASE_DIR ?= $(ECO_PNR_DIR)
eco_fix_CONFIG := signoff/dte_eco_fix.toml
eco_fix_VIEW_REVISION := final_fix

# The run that holds the marker edge case, and the line that its failure must print
FIX_CASE_RUN := +test=rearm
FIX_CASE_SAYS := out-of-range miscount

fix_design = $(shell python3 -c 'import json; d = json.load(open("$(1)")); $(2)')

# Targets of one revision
# $(1) revision
define fix_revision
$(1)_PATCHES := $$($(1)_RELEASE_PATCHES) $$(FIX_OWN_PATCHES) $$($(1)_GRADE_PATCHES)
$(1)_DIR := build/$(1)
$(1)_SRC := build/$(1)/src
$(1)_RTL_FILES = $$(call fix_design,$$($(1)_DESIGN),print(" ".join(d["files"])))
$(1)_BENCH_FILES = $$(call fix_design,$$($(1)_DESIGN),print(" ".join(d["bench"]["files"])))
$(1)_RUNS = $$(call fix_design,$$($(1)_DESIGN),print(len(d["bench"]["plusargs"])))
$(1)_CASE = $$(call fix_design,$$($(1)_DESIGN),print(next(p for p in d["bench"]["plusargs"] if p.startswith("$$(FIX_CASE_RUN) "))))

.PHONY: $(1)-sources $(1)-bench $(1)-case-bad

# A patch that needs fuzz, or leaves a rejected hunk, fails the target
$(1)-sources:
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r rtl tb $$($(1)_SRC)/
	for patch_file in $$($(1)_PATCHES); do \
	  patch -d $$($(1)_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$$$patch_file || exit 1; \
	done
	! find $$($(1)_SRC) -name '*.rej' -o -name '*.orig' | grep .

# Every run of the revision's design description. A run passes on exit code 0 with BENCH PASS as
# its last bench line and no BENCH FAIL.
$(1)-bench: $(1)-sources
	mkdir -p $$($(1)_DIR)/bench
	printf '%s\n' $$($(1)_BENCH_FILES) $$($(1)_RTL_FILES) $$($(1)_SRC)/tb/models/*.sv $$(FIX_SIM_CELLS) \
	  > $$($(1)_DIR)/bench/files.f
	status=0; \
	for index in $$$$(seq 0 $$$$(( $$($(1)_RUNS) - 1 ))); do \
	  plusargs=$$$$(python3 -c 'import json, sys; print(json.load(open("$$($(1)_DESIGN)"))["bench"]["plusargs"][int(sys.argv[1])])' $$$$index); \
	  log=$$($(1)_DIR)/bench/run_$$$$index.log; \
	  $$(call fix_simulate,$$($(1)_DIR)/bench/files.f,$$$$plusargs,$$$$log,$$($(1)_DIR)/sim_cache); \
	  result=$$$$(grep -E '^BENCH (PASS|FAIL)' $$$$log | tail -1); \
	  if [ "$$$$(cat $$$$log.status)" = 0 ] && [ "$$$$result" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$$$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; status=1; grep 'BENCH FAIL' $$$$log | head -5; \
	  fi; \
	  printf '%-4s %-58s %s\n' $$$$verdict "$$$$plusargs" "$$$$(grep -m1 '^FIGURE cycles' $$$$log)"; \
	done; \
	exit $$$$status

# The marker edge case on the revision's 1.0 RTL, with the 1.1 bench: it must fail, and print the
# miscount.
$(1)-case-bad: $(1)-sources
	rm -rf $$($(1)_DIR)/release_1.0
	mkdir -p $$($(1)_DIR)/release_1.0
	cp -r $$($(1)_SRC)/tb $$($(1)_DIR)/release_1.0/
	cp -r rtl $$($(1)_DIR)/release_1.0/
	for patch_file in $$($(1)_RELEASE_RTL_PATCHES); do \
	  patch -d $$($(1)_DIR)/release_1.0 -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$$$patch_file || exit 1; \
	done
	printf '%s\n' $$($(1)_BENCH_FILES) $$($(1)_RTL_FILES) $$($(1)_SRC)/tb/models/*.sv \
	  | sed 's|^$$($(1)_SRC)/|$$($(1)_DIR)/release_1.0/|' > $$($(1)_DIR)/release_1.0/files.f
	echo $$(FIX_SIM_CELLS) >> $$($(1)_DIR)/release_1.0/files.f
	$$(call fix_simulate,$$($(1)_DIR)/release_1.0/files.f,$$($(1)_CASE),$$($(1)_DIR)/release_1.0/run.log,$$($(1)_DIR)/sim_cache)
	grep 'BENCH FAIL' $$($(1)_DIR)/release_1.0/run.log | head -5
	grep '^FIGURE out_of_range_miscount' $$($(1)_DIR)/release_1.0/run.log
	grep -q '$$(FIX_CASE_SAYS)' $$($(1)_DIR)/release_1.0/run.log
	! grep -q '^BENCH PASS' $$($(1)_DIR)/release_1.0/run.log
	@echo "$(1)-case-bad: the marker edge case fails on the 1.0 RTL, as it must"
endef

$(foreach revision,$(FIX_REVISIONS),$(eval $(call fix_revision,$(revision))))

# Layout of one revision
# The patch is taken between the 1.0 layout's netlist and the revision's synthesis, and the layout
# script applies it to the 1.0 database. The GDS comes from the base flow's recipe.
# $(1) revision
define fix_layout
$(1)_SYN_DIR := build/$(1)/syn
$(1)_PATCH_DIR := build/$(1)/patch
$(1)_PNR_DIR := build/$(1)/pnr
$(1)_VIEWS_DIR := build/$(1)/views

.PHONY: $(1)-synth $(1)-patch $(1)-final $(1)-equivalence $(1)-frozen $(1)-frozen-check $(1)-signoff

$(1)-synth: RTL_FILES = $$($(1)_RTL_FILES)
$(1)-synth: $(1)-sources
	$$(call run_synthesis,$$($(1)_SYN_DIR),$$(SYN_PARAMS))

$(1)-patch: $(1)-synth
	@test -f $$($(1)_BASE_DIR)/6_final.odb || { echo "$$($(1)_BASE_DIR) holds no 1.0 layout: build it first"; exit 1; }
	mkdir -p $$($(1)_PATCH_DIR)
	$$(PYTHON) eco/netlist_patch.py --base $$($(1)_BASE_DIR)/6_final.v --revised $$($(1)_SYN_DIR)/dte_top.v \
	  --liberty $$(EQ_LIBS) --prefix fix_ --patch $$($(1)_PATCH_DIR)/patch.tsv --report $$($(1)_PATCH_DIR)/patch.rpt \
	  > $$($(1)_PATCH_DIR)/patch.log 2>&1 || { tail -20 $$($(1)_PATCH_DIR)/patch.log; exit 1; }
	grep -E '^(attempt|cells|points)' $$($(1)_PATCH_DIR)/patch.rpt
	$$(PYTHON) eco/port_buffers.py --base $$($(1)_BASE_DIR)/6_final.v --patch $$($(1)_PATCH_DIR)/patch.tsv \
	  > $$($(1)_PATCH_DIR)/port_buffers.rpt || { cat $$($(1)_PATCH_DIR)/port_buffers.rpt; exit 1; }
	cat $$($(1)_PATCH_DIR)/port_buffers.rpt

$(1)-final: $(1)-patch
	$$(MAKE) $(1)-layout

.PHONY: $(1)-layout
$(1)-layout:
	rm -rf $$($(1)_PNR_DIR)
	mkdir -p $$($(1)_PNR_DIR)/logs
	$$(PNR_ENV) RESULTS_DIR=$$($(1)_PNR_DIR) ECO_BASE_DIR=$$($(1)_BASE_DIR) ECO_PATCH=$$($(1)_PATCH_DIR)/patch.tsv \
	  $$(PNR_BATCH) $$(PNR_LOG_OPTION) $$($(1)_PNR_DIR)/logs/6_eco.log flow/eco.tcl
	$$(MAKE) -o $$($(1)_PNR_DIR)/6_final.def PNR_DIR=$$($(1)_PNR_DIR) $$($(1)_PNR_DIR)/6_final.gds
	head -5 $$($(1)_PNR_DIR)/reports/final.rpt
	tail -2 $$($(1)_PNR_DIR)/reports/final.rpt

$(1)-equivalence:
	$$(call fix_equivalence,$(1))

# Picture of the routed layout, committed as doc/figures/layout_REVISION.png. It is drawn straight
# from the revision's database: the base flow's picture rule would remake the layout in that folder.
.PHONY: $(1)-picture
$(1)-picture:
	@test -f $$($(1)_PNR_DIR)/6_final.def || { echo "$$($(1)_PNR_DIR) holds no 1.1 layout: run make $(1)-final first"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$$(FLOW_HOME) RESULTS_DIR=$$($(1)_PNR_DIR) PICTURE=$$($(1)_PNR_DIR)/layout_full.png \
	  PICTURE_STAGE=final $$(OPENROAD) -no_init -threads $$(PNR_THREADS) -exit flow/picture.tcl
	$$(CONVERT) $$($(1)_PNR_DIR)/layout_full.png -filter Box -resize 50% -dither None -colors 32 -strip \
	  doc/figures/layout_$(1).png

# The frozen table's except list, written from the patch into the sign-off configuration
$(1)-frozen:
	$$(PYTHON) eco/frozen.py --patch $$($(1)_PATCH_DIR)/patch.tsv --config $$($(1)_CONFIG) --write

$(1)-frozen-check:
	$$(PYTHON) eco/frozen.py --patch $$($(1)_PATCH_DIR)/patch.tsv --config $$($(1)_CONFIG)
endef

$(foreach revision,$(FIX_REVISIONS),$(eval $(call fix_layout,$(revision))))

# The except list check must stop a configuration whose list another patch gave, and a patch record
# that it cannot read.
.PHONY: frozen-bad

frozen-bad:
	mkdir -p build/fix/bad
	! $(PYTHON) eco/frozen.py --patch tests/cases/frozen_patch.tsv --config tests/cases/frozen_stale.toml \
	  > build/fix/bad/frozen_stale.txt
	grep "FAIL frozen: the except list of tests/cases/frozen_stale.toml differs" build/fix/bad/frozen_stale.txt
	! $(PYTHON) eco/frozen.py --patch tests/cases/frozen_garbled.tsv --config tests/cases/frozen_stale.toml \
	  > build/fix/bad/frozen_garbled.txt
	grep "FAIL frozen: .*unreadable patch record" build/fix/bad/frozen_garbled.txt
	cp tests/cases/frozen_garbled.tsv build/fix/bad/port_buffers_garbled.tsv
	! $(PYTHON) eco/port_buffers.py --base tests/cases/scan_shift_module.v --patch build/fix/bad/port_buffers_garbled.tsv \
	  > build/fix/bad/port_buffers.txt
	grep "FAIL port_buffers: .*unreadable patch record" build/fix/bad/port_buffers.txt
	cmp tests/cases/frozen_garbled.tsv build/fix/bad/port_buffers_garbled.tsv
	@echo "frozen-bad: every bad input fails, as it must"

# Sign-off of one revision, and the project's own checks on its layout
# $(1) revision
define fix_signoff
$(1)_SCRIPTS := scan-shift reset-x-netlist $(1)-equivalence power-table power-table-second-seed slvt outline \
  clock-table-compare
$(1)_SCRIPT_FILES := SCAN_NETLIST=$$($(1)_PNR_DIR)/6_final.v SCAN_CHAINS=$$($(1)_PNR_DIR)/scan_chains.txt \
  SCAN_SHIFT_DIR=$$($(1)_DIR)/scan_shift RESET_X_NETLIST=$$($(1)_PNR_DIR)/6_final.v RESET_X_DIR=$$($(1)_DIR)/reset_x \
  POWER_NETLIST=$$($(1)_PNR_DIR)/6_final.v POWER_DEF=$$($(1)_PNR_DIR)/6_final.def \
  POWER_SPEF=$$($(1)_PNR_DIR)/6_final.spef POWER_DESIGN=$$($(1)_DESIGN) "POWER_PATCHES=$$($(1)_PATCHES)" \
  POWER_DIR=$$($(1)_DIR)/power POWER_REVISION=$(1) \
  CLOCK_FINAL_PNR=$$($(1)_PNR_DIR) CLOCK_FINAL_DIR=build/clock/$(1)

$(1)-signoff: $(1)-final
	$$(MAKE) $(1)-checks

.PHONY: $(1)-checks

$(1)-checks:
	status=0; \
	$$(MAKE) $(1)-frozen-check || status=1; \
	$$(MAKE) views PNR_DIR=$$($(1)_PNR_DIR) VIEWS_DIR=$$($(1)_VIEWS_DIR) VIEW_REVISION=$$($(1)_VIEW_REVISION) || status=1; \
	$$(SIGNOFF) run $$($(1)_CONFIG) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_OPTIONS) || status=1; \
	for script in $$($(1)_SCRIPTS); do \
	  $$(MAKE) $$$$script $$($(1)_SCRIPT_FILES) || { echo "check $$$$script failed"; status=1; }; \
	done; \
	exit $$$$status
endef

$(foreach revision,$(FIX_REVISIONS),$(eval $(call fix_signoff,$(revision))))
