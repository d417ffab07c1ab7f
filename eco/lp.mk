# Release 1.2: leakage recovery on each routed 1.1 database
# Revision lp is the fix revision plus the recovery, eco_lp the eco_fix revision plus the recovery.
# Both keep the 1.1 RTL, bench and netlist function; only cell masters change.

LP_REVISIONS := lp eco_lp

lp_BASE := fix
lp_CONFIG := signoff/dte_lp.toml
lp_VIEW_REVISION := lp

eco_lp_BASE := eco_fix
eco_lp_CONFIG := signoff/dte_eco_lp.toml
eco_lp_VIEW_REVISION := final_lp

LEAKAGE_CORNERS := SS TT
LEAKAGE_CHECK = $(PYTHON) checks/recovery.py
# Leakage at SS must fall by this share of the revision's 1.1 figure
LEAKAGE_TARGET_PCT := 40

# $(1) revision
define lp_revision
$(1)_DIR := build/$(1)
$(1)_PNR_DIR := build/$(1)/pnr
$(1)_BASE_PNR_DIR := build/$$($(1)_BASE)/pnr
$(1)_VIEWS_DIR := build/$(1)/views
$(1)_RUN = $$(PNR_ENV) RESULTS_DIR=$$($(1)_PNR_DIR) RECOVER_BASE_DIR=$$($(1)_BASE_PNR_DIR) $$(PNR_BATCH)

.PHONY: $(1)-final $(1)-leakage $(1)-recovery-check $(1)-equivalence $(1)-picture $(1)-signoff

# Swaps chosen at SS, hold checked at FF, then the figures of each corner, each in a session of its
# own. The scan chains and the fill are those of the 1.1 layout.
$(1)-final:
	@test -f $$($(1)_BASE_PNR_DIR)/6_final.odb || { echo "$$($(1)_BASE_PNR_DIR) holds no 1.1 layout: build it first"; exit 1; }
	rm -rf $$($(1)_PNR_DIR)
	mkdir -p $$($(1)_PNR_DIR)/logs
	RECOVER_STEP=swap $$($(1)_RUN) $$(PNR_LOG_OPTION) $$($(1)_PNR_DIR)/logs/6_1_swap.log flow/recover.tcl > /dev/null
	RECOVER_STEP=hold $$($(1)_RUN) $$(PNR_LOG_OPTION) $$($(1)_PNR_DIR)/logs/6_2_hold.log flow/recover.tcl > /dev/null
	printf 'cells_resized %d\n' $$$$(tail -n +2 $$($(1)_PNR_DIR)/reports/resized.tsv | wc -l) > $$($(1)_PNR_DIR)/reports/final.rpt
	for corner in slow fast; do \
	  RECOVER_STEP=report_$$$$corner $$($(1)_RUN) $$(PNR_LOG_OPTION) $$($(1)_PNR_DIR)/logs/6_3_report_$$$$corner.log \
	    flow/recover.tcl > /dev/null || exit 1; \
	done
	grep -h '^recover:' $$($(1)_PNR_DIR)/logs/6_1_swap.log $$($(1)_PNR_DIR)/logs/6_2_hold.log
	cp $$($(1)_BASE_PNR_DIR)/scan_chains.txt $$($(1)_PNR_DIR)/
	$$(MAKE) -o $$($(1)_PNR_DIR)/6_final.def PNR_DIR=$$($(1)_PNR_DIR) $$($(1)_PNR_DIR)/6_final.gds
	cat $$($(1)_PNR_DIR)/reports/final.rpt

# Leakage and slack by cell class, before and after, at SS and TT
$(1)-leakage:
	mkdir -p $$($(1)_DIR)/leakage/logs
	for corner in $$(LEAKAGE_CORNERS); do \
	  for layout in before:$$($(1)_BASE_PNR_DIR) after:$$($(1)_PNR_DIR); do \
	    IFS=: read stage folder <<< "$$$$layout"; \
	    LEAKAGE_DB=$$$$folder/6_final.odb LEAKAGE_SPEF=$$$$folder/6_final.spef LEAKAGE_CORNER=$$$$corner \
	      LEAKAGE_RESULT=$$($(1)_DIR)/leakage/$$$${stage}_$$$$corner.tsv $$(PNR_ENV) $$(PNR_BATCH) $$(PNR_LOG_OPTION) \
	      $$($(1)_DIR)/leakage/logs/$$$${stage}_$$$$corner.log checks/leakage.tcl > /dev/null || exit 1; \
	  done; \
	done

# The recovery's own rules: kept classes untouched, flavour swaps only, the leakage target, the
# guard band at every endpoint, and the class table for the documents
$(1)-recovery-check: $(1)-leakage
	$$(LEAKAGE_CHECK) --resized $$($(1)_PNR_DIR)/reports/resized.tsv \
	  --before $$($(1)_DIR)/leakage/before_SS.tsv --after $$($(1)_DIR)/leakage/after_SS.tsv \
	  --before-typical $$($(1)_DIR)/leakage/before_TT.tsv --after-typical $$($(1)_DIR)/leakage/after_TT.tsv \
	  --setup-before $$($(1)_PNR_DIR)/reports/setup_before_slow.tsv --setup-after $$($(1)_PNR_DIR)/reports/setup_final.tsv \
	  --guard $$$$(sed -n 's/^set $$(or $$($(1)_GUARD_NAME),recover_guard) //p' flow/settings.tcl) \
	  --drift $$$$(sed -n 's/^set recover_setup_drift //p' flow/settings.tcl) \
	  --target-pct $$(LEAKAGE_TARGET_PCT) --revision $(1) --table $$($(1)_DIR)/leakage/leakage_table.rst

# Picture of the routed layout, drawn straight from the revision's database
$(1)-picture:
	@test -f $$($(1)_PNR_DIR)/6_final.def || { echo "$$($(1)_PNR_DIR) holds no 1.2 layout: run make $(1)-final first"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$$(FLOW_HOME) RESULTS_DIR=$$($(1)_PNR_DIR) PICTURE=$$($(1)_PNR_DIR)/layout_full.png \
	  PICTURE_STAGE=final $$(OPENROAD) -no_init -threads $$(PNR_THREADS) -exit flow/picture.tcl
	$$(CONVERT) $$($(1)_PNR_DIR)/layout_full.png -filter Box -resize 50% -dither None -colors 32 -strip \
	  doc/figures/layout_$(1).png
endef

$(foreach revision,$(LP_REVISIONS),$(eval $(call lp_revision,$(revision))))

# Sign-off of one revision, and the project's own checks on its layout. The function is the 1.1
# revision's, so the bench, scan and power checks run with its design description and patches.
# $(1) revision
define lp_signoff
$(1)_SCRIPTS := scan-shift reset-x-netlist $(1)-equivalence $(1)-recovery-check power-table power-table-second-seed \
  slvt outline clock-table-compare
$(1)_SCRIPT_FILES := SCAN_NETLIST=$$($(1)_PNR_DIR)/6_final.v SCAN_CHAINS=$$($(1)_PNR_DIR)/scan_chains.txt \
  SCAN_SHIFT_DIR=$$($(1)_DIR)/scan_shift RESET_X_NETLIST=$$($(1)_PNR_DIR)/6_final.v RESET_X_DIR=$$($(1)_DIR)/reset_x \
  POWER_NETLIST=$$($(1)_PNR_DIR)/6_final.v POWER_DEF=$$($(1)_PNR_DIR)/6_final.def \
  POWER_SPEF=$$($(1)_PNR_DIR)/6_final.spef POWER_DESIGN=$$($$($(1)_BASE)_DESIGN) \
  "POWER_PATCHES=$$($$($(1)_BASE)_PATCHES)" POWER_DIR=$$($(1)_DIR)/power POWER_REVISION=$(1) \
  CLOCK_BASE_PNR=$$($(1)_BASE_PNR_DIR) CLOCK_BASE_DIR=build/clock/$$($(1)_BASE) \
  CLOCK_FINAL_PNR=$$($(1)_PNR_DIR) CLOCK_FINAL_DIR=build/clock/$(1) CLOCK_EXTRA_SINKS=0

$(1)-signoff: $(1)-final
	$$(MAKE) $(1)-checks

.PHONY: $(1)-checks

$(1)-checks:
	status=0; \
	$$(MAKE) views PNR_DIR=$$($(1)_PNR_DIR) VIEWS_DIR=$$($(1)_VIEWS_DIR) VIEW_REVISION=$$($(1)_VIEW_REVISION) \
	  $$($(1)_VIEW_ENV) || status=1; \
	$$(SIGNOFF) run $$($(1)_CONFIG) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_OPTIONS) $$($(1)_SIGNOFF_OPTIONS) || status=1; \
	for script in $$($(1)_SCRIPTS); do \
	  $$(MAKE) $$$$script $$($(1)_SCRIPT_FILES) || { echo "check $$$$script failed"; status=1; }; \
	done; \
	exit $$$$status
endef

$(foreach revision,$(LP_REVISIONS),$(eval $(call lp_signoff,$(revision))))

include tools/lp.mk

$(foreach revision,$(LP_REVISIONS),$(eval $(revision)-equivalence: ; $$(call lp_equivalence,$(revision))))

# The recovery check on cases of its own: a consistent set passes, and each broken one stops with
# its own message.
RECOVERY_CASES := tests/cases/recovery
RECOVERY_CASE_DIR := build/lp/cases
recovery_case = $(LEAKAGE_CHECK) --resized $(RECOVERY_CASES)_$(1).tsv \
  --before $(RECOVERY_CASES)_leakage_before_SS.tsv --after $(RECOVERY_CASES)_leakage_$(2)_SS.tsv \
  --before-typical $(RECOVERY_CASES)_leakage_before_TT.tsv --after-typical $(RECOVERY_CASES)_leakage_after_TT.tsv \
  --setup-before $(RECOVERY_CASES)_setup_before.tsv --setup-after $(RECOVERY_CASES)_setup_$(3).tsv \
  --guard 25 --drift 0.5 --target-pct $(LEAKAGE_TARGET_PCT) --revision case

.PHONY: recovery-check-bad

recovery-check-bad:
	mkdir -p $(RECOVERY_CASE_DIR)
	$(call recovery_case,resized,after,after) > $(RECOVERY_CASE_DIR)/good.log
	! $(call recovery_case,resized_clock,after,after) > $(RECOVERY_CASE_DIR)/clock.log
	grep -q "FAIL recovery: clkbuf_leaf_3_core_clk: a clock cell is kept, and was swapped" $(RECOVERY_CASE_DIR)/clock.log
	! $(call recovery_case,resized_spare,after,after) > $(RECOVERY_CASE_DIR)/spare.log
	grep -q "FAIL recovery: spare_c3_1: a spare cell is kept, and was swapped" $(RECOVERY_CASE_DIR)/spare.log
	grep -q "FAIL recovery: spare_g12_4: a spare cell changed master, as a logic cell" $(RECOVERY_CASE_DIR)/spare.log
	! $(call recovery_case,resized_lower,after,after) > $(RECOVERY_CASE_DIR)/lower.log
	grep -q "FAIL recovery: _000202_: .* does not raise the threshold voltage" $(RECOVERY_CASE_DIR)/lower.log
	! $(call recovery_case,resized_function,after,after) > $(RECOVERY_CASE_DIR)/function.log
	grep -q "FAIL recovery: _000303_: .* changes the cell, not its flavour" $(RECOVERY_CASE_DIR)/function.log
	! $(call recovery_case,resized,short,after) > $(RECOVERY_CASE_DIR)/short.log
	grep -q "FAIL recovery: leakage at SS fell by 33.4%, under the target of 40%" $(RECOVERY_CASE_DIR)/short.log
	! $(call recovery_case,resized,after,under) > $(RECOVERY_CASE_DIR)/under.log
	grep -q 'FAIL recovery: setup at u_copy.s1_addr\[21\]$$_DFFE_PP_/D is 24.10 ps, under its floor of 25.00 ps' \
	  $(RECOVERY_CASE_DIR)/under.log
	grep -q 'FAIL recovery: setup at u_claim.queue_wait\[5\]$$_DFFE_PP_/D is 13.50 ps, under its floor of 13.88 ps' \
	  $(RECOVERY_CASE_DIR)/under.log
	! $(call recovery_case,resized,garbled,after) > $(RECOVERY_CASE_DIR)/garbled.log
	grep -q "FAIL recovery: .*recovery_leakage_garbled_SS.tsv:5: unreadable line" $(RECOVERY_CASE_DIR)/garbled.log
	! $(LEAKAGE_CHECK) --resized $(RECOVERY_CASES)_missing.tsv --before x --after x --before-typical x \
	  --after-typical x --setup-before x --setup-after x --guard 25 --drift 0.5 --target-pct 40 --revision case \
	  > $(RECOVERY_CASE_DIR)/missing.log
	grep -q "FAIL recovery: cannot read $(RECOVERY_CASES)_missing.tsv" $(RECOVERY_CASE_DIR)/missing.log
	@echo "recovery-check-bad: every broken case fails with its own message, as it must"

# Guard band of the recovery, derived from the 1.1 layouts of the last make signoff: the flow's
# endpoint slack at SS (written by the recovery's first step) against sign-off's in both modes
GUARD_CHECK = $(PYTHON) checks/guard_band.py
RECOVER_GUARD = $$(sed -n 's/^set recover_guard //p' flow/settings.tcl)
guard_pair = --pair dte_$($(1)_BASE) build/$(1)/pnr/reports/setup_before_slow.tsv \
  $(foreach mode,func shift,build/signoff/dte_$($(1)_BASE)/timing/$(mode)/SS/sta.tsv)

.PHONY: guard-band guard-band-bad

guard-band:
	$(GUARD_CHECK) $(foreach revision,$(LP_REVISIONS),$(call guard_pair,$(revision))) --guard $(RECOVER_GUARD) \
	  --table build/lp/guard_band.rst

guard-band-bad:
	mkdir -p $(RECOVERY_CASE_DIR)
	$(GUARD_CHECK) --pair case tests/cases/guard_flow.tsv tests/cases/guard_signoff_func.tsv \
	  tests/cases/guard_signoff_shift.tsv --guard 11 > $(RECOVERY_CASE_DIR)/guard_good.log
	! $(GUARD_CHECK) --pair case tests/cases/guard_flow.tsv tests/cases/guard_signoff_func.tsv \
	  tests/cases/guard_signoff_shift.tsv --guard 10 > $(RECOVERY_CASE_DIR)/guard_low.log
	grep -q "FAIL guard band: the recovery uses 10 ps, under the derived 11 ps" $(RECOVERY_CASE_DIR)/guard_low.log
	! $(GUARD_CHECK) --pair case tests/cases/guard_flow.tsv tests/cases/guard_signoff_func.tsv \
	  tests/cases/guard_signoff_garbled.tsv --guard 25 > $(RECOVERY_CASE_DIR)/guard_garbled.log
	grep -q "FAIL guard band: .*guard_signoff_garbled.tsv:1: unreadable slack none" $(RECOVERY_CASE_DIR)/guard_garbled.log
	! $(GUARD_CHECK) --pair case tests/cases/guard_flow.tsv tests/cases/guard_signoff_func.tsv \
	  tests/cases/guard_signoff_func.tsv --guard 25 > $(RECOVERY_CASE_DIR)/guard_missing.log
	grep -q "FAIL guard band: case: 1 endpoints are timed on one side only" $(RECOVERY_CASE_DIR)/guard_missing.log
	@echo "guard-band-bad: a band under the derived one and broken inputs fail, as they must"
