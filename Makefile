# dte: build, checks and sign-off of the dirty-page tracking and checkpoint engine
SHELL := /bin/bash
.DEFAULT_GOAL := ci

# Content stamps
# A stamp is rewritten only when its file's content changes, so a stage that
# depends on stamps is redone on a change of content, never on a date alone.
STAMP_DIR := build/stamps
stamps = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

include tools/tools.mk
include tools/scan_shift.mk
include tools/reset_x.mk
include flow/flow.mk
include flow/views.mk
include flow/clock.mk
include tools/power.mk
include tools/in_flight.mk
include model/model.mk
include checks/scan_shift.mk
include checks/reset_x.mk
include checks/power.mk
include checks/in_flight.mk
include eco/eco.mk
include eco/fix.mk
include eco/lp.mk
include grade/1g.mk
include checks/fix_mutants.mk
include checks/mutant_tests.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/dte.toml
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-eco ci-fix ci-early ci-floorplan ci-scan place-netlist equivalence-place signoff

# Continuous integration: function, the flow through placement and its checks
ci: ci-function ci-eco ci-fix fix-case-bad eco_fix-case-bad fix-mutants eco_fix-mutants fix-mutants-bad \
  mutant-tests mutant-tests-bad recovery-check-bad guard-band-bad equivalence-netlists-bad eco-rate-bad frozen-bad in-flight in-flight-bad reset-x reset-x-bad slvt-bad outline-bad views-check-bad clock-table-bad place equivalence-place ci-early ci-floorplan ci-scan

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_function -j $(SIGNOFF_JOBS)

# The final revision's design description and bench, on the patched copies
ci-eco: eco-sources
	$(SIGNOFF) run signoff/dte_eco.toml --only lock,design,bench,coverage \
	  --out build/signoff/ci_eco -j $(SIGNOFF_JOBS)

# The 1.1 revisions' design descriptions and benches, on their patched copies
ci-fix: fix-sources eco_fix-sources
	$(SIGNOFF) run signoff/dte_fix.toml --only lock,design,bench,coverage \
	  --out build/signoff/ci_fix -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dte_eco_fix.toml --only lock,design,bench,coverage \
	  --out build/signoff/ci_eco_fix -j $(SIGNOFF_JOBS)

ci-early: $(PNR_DIR)/4_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def \
	  --out build/signoff/ci_early -j $(SIGNOFF_JOBS)

ci-floorplan: check_floorplan check_floorplan_bad check_guards_bad

# Scan shift through every chain of the placed netlist, and the check's bad cases
ci-scan: $(PNR_DIR)/4_place.v
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(PNR_DIR)/4_place.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt

# Netlist of the placed design, scan chains included
place-netlist: $(PNR_DIR)/4_place.v

$(PNR_DIR)/4_place.v: $(call stamps,$(PNR_DIR)/4_place.odb flow/netlist.tcl)
	NETLIST_STAGE=4_place $(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/4_place_netlist.log flow/netlist.tcl

equivalence-place: $(PNR_DIR)/4_place.v
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/4_place.v EQ_DIR=$(PNR_DIR)/eq

# The whole sign-off, outside CI: synthesis and layout to GDS, then the command and the
# project's own checks on the final layout, then the same for the final revision's ECO on that
# layout, for the 1.1 revisions, each an ECO on one of those two layouts, and for the 1.2 revisions,
# each a leakage recovery on one of the 1.1 layouts. Every part runs, and the target fails if one
# failed.
SIGNOFF_OPTIONS ?=
SIGNOFF_SCRIPTS := scan-shift reset-x-netlist power-table power-idle-bad slvt outline clock-table clock-table-bad
SIGNOFF_SCRIPT_FILES := SCAN_NETLIST=$(PNR_DIR)/6_final.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
  RESET_X_NETLIST=$(PNR_DIR)/6_final.v POWER_NETLIST=$(PNR_DIR)/6_final.v POWER_DEF=$(PNR_DIR)/6_final.def \
  POWER_SPEF=$(PNR_DIR)/6_final.spef CLOCK_DIR=$(CLOCK_BASE_DIR)

signoff: final layout-picture views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(PNR_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script $(SIGNOFF_SCRIPT_FILES) || { echo "check $$script failed"; status=1; }; \
	done; \
	$(MAKE) eco-signoff || { echo "the final revision's sign-off failed"; status=1; }; \
	for revision in $(FIX_REVISIONS) $(LP_REVISIONS); do \
	  $(MAKE) $$revision-signoff || { echo "the sign-off of revision $$revision failed"; status=1; }; \
	done; \
	$(MAKE) guard-band || { echo "check guard-band failed"; status=1; }; \
	exit $$status

# Generated tables of the documents, from the last make signoff
DOC_TABLES := $(CLOCK_BASE_DIR)/clock_table.rst:doc/generated/clock_base.rst \
  $(CLOCK_FINAL_DIR)/clock_table.rst:doc/generated/clock_final.rst \
  $(POWER_DIR)/power_table.rst:doc/generated/power_base.rst \
  $(ECO_DIR)/power/power_table.rst:doc/generated/power_final.rst \
  build/clock/fix/clock_table.rst:doc/generated/clock_fix.rst \
  build/clock/eco_fix/clock_table.rst:doc/generated/clock_eco_fix.rst \
  build/fix/power/power_table.rst:doc/generated/power_fix.rst \
  build/eco_fix/power/power_table.rst:doc/generated/power_eco_fix.rst \
  build/fix/power/seed_2/power_table.rst:doc/generated/power_fix_seed_2.rst \
  build/eco_fix/power/seed_2/power_table.rst:doc/generated/power_eco_fix_seed_2.rst \
  build/clock/lp/clock_table.rst:doc/generated/clock_lp.rst \
  build/clock/eco_lp/clock_table.rst:doc/generated/clock_eco_lp.rst \
  build/lp/power/power_table.rst:doc/generated/power_lp.rst \
  build/eco_lp/power/power_table.rst:doc/generated/power_eco_lp.rst \
  build/lp/power/seed_2/power_table.rst:doc/generated/power_lp_seed_2.rst \
  build/eco_lp/power/seed_2/power_table.rst:doc/generated/power_eco_lp_seed_2.rst \
  build/lp/leakage/leakage_table.rst:doc/generated/leakage_lp.rst \
  build/eco_lp/leakage/leakage_table.rst:doc/generated/leakage_eco_lp.rst \
  build/lp/guard_band.rst:doc/generated/guard_band.rst

.PHONY: doc-tables

doc-tables:
	mkdir -p doc/generated
	for pair in $(DOC_TABLES); do \
	  IFS=: read built committed <<< "$$pair"; \
	  test -s $$built || { echo "$$built is missing: run make signoff first"; exit 1; }; \
	  cp $$built $$committed; \
	done

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:
