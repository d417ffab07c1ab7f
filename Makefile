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
include spare/sp.mk
include checks/masks.mk
include checks/fix_mutants.mk
include checks/mutant_tests.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/dte.toml
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-eco ci-fix ci-early ci-floorplan ci-scan place-netlist equivalence-place signoff

# Continuous integration: function, the flow through placement and its checks
ci: ci-function ci-eco ci-fix ci-sp rerouted-bad fix-case-bad eco_fix-case-bad fix-mutants eco_fix-mutants fix-mutants-bad \
  mutant-tests mutant-tests-bad recovery-check-bad guard-band-bad equivalence-netlists-bad eco-rate-bad frozen-bad in-flight in-flight-bad reset-x reset-x-bad slvt-bad outline-bad views-check-bad clock-table-bad place equivalence-place ci-early ci-floorplan ci-scan ci-1g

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

# The whole sign-off, outside CI, of all ten revisions: synthesis and layout to GDS, then the
# command and the project's own checks on each final layout. The 1.0 base, the 1 GHz grade's 1g
# and the spare layout sp are laid out anew; the final revision and the 1.1 fix are ECOs on the
# base, the 1.1 final revision an ECO on the final one, eco_1g an ECO on 1g, the 1.2 and 1.3
# revisions and dte_sp (sp_lp) leakage recoveries on their start layouts, and dte_eco_sp a
# metal-only change on sp_lp. Independent revisions run side by side in SIGNOFF_STREAMS make
# jobs, each layout step before the steps that read its database. Every part runs (make -k), each
# writes its log to build/signoff/logs, and the target fails if one failed. Each sign-off command
# holds about 10 GB at its peak with 4 jobs, so two streams of 4 jobs fit a 47 GB machine (three
# ran out of memory in S15) and leave cores for the layout steps beside them.
SIGNOFF_OPTIONS ?=
SIGNOFF_STREAMS ?= 2
SIGNOFF_STREAM_JOBS ?= 4
SIGNOFF_LOG_DIR := build/signoff/logs
SIGNOFF_SCRIPTS := scan-shift reset-x-netlist power-table power-idle-bad slvt outline clock-table clock-table-bad
SIGNOFF_SCRIPT_FILES := SCAN_NETLIST=$(PNR_DIR)/6_final.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
  RESET_X_NETLIST=$(PNR_DIR)/6_final.v POWER_NETLIST=$(PNR_DIR)/6_final.v POWER_DEF=$(PNR_DIR)/6_final.def \
  POWER_SPEF=$(PNR_DIR)/6_final.spef CLOCK_DIR=$(CLOCK_BASE_DIR)

.PHONY: base-checks base-signoff

# The base revision's sign-off and checks on its layout as it stands
base-checks:
	status=0; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(PNR_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script $(SIGNOFF_SCRIPT_FILES) || { echo "check $$script failed"; status=1; }; \
	done; \
	exit $$status

base-signoff: final layout-picture
	$(MAKE) base-checks

# One step of make signoff: its output goes to its log, and a failure prints the log's end and
# adds the step to the list of failed steps.
signoff_step = @mkdir -p $(SIGNOFF_LOG_DIR); echo "$$(date -u +%T) start $@"; \
  if { $(1); } > $(SIGNOFF_LOG_DIR)/$@.log 2>&1; then echo "$$(date -u +%T) done $@"; \
  else tail -n 30 $(SIGNOFF_LOG_DIR)/$@.log; echo "$$(date -u +%T) FAILED $@: $(SIGNOFF_LOG_DIR)/$@.log"; \
    echo "$@" >> $(SIGNOFF_LOG_DIR)/failed_steps.txt; exit 1; fi

# Layout steps: the database and its clock tree tables, which the checks of this revision and of
# the revisions built on it read
SIGNOFF_GRADE_1G_TABLE_ENV := PNR_SDC=$(GRADE_1G_SDC) PNR_SCAN_EN=bound DTE_GRADE=1g
signoff_clock_table = $(MAKE) clock-table PNR_DIR=$(1) CLOCK_DIR=$(2) $(3)

.PHONY: signoff signoff-all signoff-layout-base signoff-layout-eco signoff-layout-fix signoff-layout-eco_fix \
  signoff-layout-lp signoff-layout-eco_lp signoff-layout-1g signoff-layout-eco_1g signoff-layout-1g_lp \
  signoff-layout-eco_1g_lp

signoff-layout-base:
	$(call signoff_step,$(MAKE) final && $(MAKE) layout-picture && $(call signoff_clock_table,$(PNR_DIR),$(CLOCK_BASE_DIR)))

signoff-layout-eco: | signoff-layout-base
	$(call signoff_step,$(MAKE) eco-final && $(call signoff_clock_table,$(ECO_PNR_DIR),$(CLOCK_FINAL_DIR)))

signoff-layout-fix: | signoff-layout-base
	$(call signoff_step,$(MAKE) fix-final && $(call signoff_clock_table,$(fix_PNR_DIR),build/clock/fix))

signoff-layout-eco_fix: | signoff-layout-eco
	$(call signoff_step,$(MAKE) eco_fix-final && $(call signoff_clock_table,$(eco_fix_PNR_DIR),build/clock/eco_fix))

signoff-layout-lp: | signoff-layout-fix
	$(call signoff_step,$(MAKE) lp-final && $(call signoff_clock_table,$(lp_PNR_DIR),build/clock/lp))

signoff-layout-eco_lp: | signoff-layout-eco_fix
	$(call signoff_step,$(MAKE) eco_lp-final && $(call signoff_clock_table,$(eco_lp_PNR_DIR),build/clock/eco_lp))

signoff-layout-1g:
	$(call signoff_step,$(MAKE) 1g-final && \
	  $(call signoff_clock_table,$(1g_PNR_DIR),build/clock/1g,$(SIGNOFF_GRADE_1G_TABLE_ENV)))

signoff-layout-eco_1g: | signoff-layout-1g
	$(call signoff_step,$(MAKE) eco_1g-final && \
	  $(call signoff_clock_table,$(eco_1g_PNR_DIR),build/clock/eco_1g,$(SIGNOFF_GRADE_1G_TABLE_ENV)))

signoff-layout-1g_lp: | signoff-layout-1g
	$(call signoff_step,$(MAKE) 1g_lp-final && \
	  $(call signoff_clock_table,$(1g_lp_PNR_DIR),build/clock/1g_lp,$(SIGNOFF_GRADE_1G_TABLE_ENV)))

signoff-layout-eco_1g_lp: | signoff-layout-eco_1g
	$(call signoff_step,$(MAKE) eco_1g_lp-final && \
	  $(call signoff_clock_table,$(eco_1g_lp_PNR_DIR),build/clock/eco_1g_lp,$(SIGNOFF_GRADE_1G_TABLE_ENV)))

# Release 1.4: sp from the 1.1 synthesis, the patch and its kept paths, the recovery, then the
# metal-only change on the recovered database. Each reads what the one before wrote, so each is a
# make call of its own: goals of one call run side by side under the streams' job slots. The
# rerouted-net bound is checked with the other checks of dte_eco_sp.
signoff-layout-sp: | signoff-layout-fix signoff-layout-eco_fix
	$(call signoff_step,$(MAKE) sp-final && $(MAKE) sp-keep && $(MAKE) sp_lp-final && \
	  $(call signoff_clock_table,$(sp_PNR_DIR),build/clock/sp) && \
	  $(call signoff_clock_table,build/sp_lp/pnr,build/clock/sp_lp))

signoff-layout-eco_sp: | signoff-layout-sp
	$(call signoff_step,$(MAKE) eco_sp-final && \
	  $(call signoff_clock_table,$(eco_sp_PNR_DIR),build/clock/eco_sp))

# Check steps: views, the sign-off command and the project's checks of one revision. dte_1g's
# [frozen] check reads the routed dte_fix layout, the slot that both grades share.
SIGNOFF_REVISIONS := eco_1g_lp 1g_lp lp eco_lp eco_sp sp_lp fix eco_fix base eco

.PHONY: $(addprefix signoff-checks-,$(SIGNOFF_REVISIONS)) signoff-route-1g signoff-route-eco_1g \
  signoff-guard-band signoff-guard-band-1g

# The layout step of each revision: sp_lp is laid out in the step of sp, which also keeps the paths
# of the metal-only change before the recovery
signoff_layout_step = signoff-layout-$(if $(filter sp_lp,$(1)),sp,$(1))
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval signoff-checks-$(revision): | $(call signoff_layout_step,$(revision))))
signoff-checks-1g_lp: | signoff-layout-fix
signoff-checks-sp_lp: | signoff-layout-fix

$(addprefix signoff-checks-,$(SIGNOFF_REVISIONS)): signoff-checks-%:
	$(call signoff_step,$(MAKE) $*-checks)

# Timing of the 1 GHz layouts before recovery, for the grade's guard band
signoff-route-1g: | signoff-layout-1g
	$(call signoff_step,$(MAKE) 1g-route-timing)

signoff-route-eco_1g: | signoff-layout-eco_1g
	$(call signoff_step,$(MAKE) eco_1g-route-timing)

signoff-guard-band: | signoff-checks-fix signoff-checks-eco_fix signoff-layout-lp signoff-layout-eco_lp
	$(call signoff_step,$(MAKE) guard-band)

signoff-guard-band-1g: | signoff-route-1g signoff-route-eco_1g signoff-layout-1g_lp signoff-layout-eco_1g_lp
	$(call signoff_step,$(MAKE) guard-band-1g)

signoff-route-sp: | signoff-layout-sp
	$(call signoff_step,$(MAKE) sp-route-timing)

signoff-guard-band-sp: | signoff-route-sp signoff-layout-sp
	$(call signoff_step,$(MAKE) guard-band-sp)

# The mask script on the all-layer pair of release 1.1, which must fail
signoff-masks-bad: | signoff-layout-fix signoff-layout-eco_fix
	$(call signoff_step,$(MAKE) masks-bad)

.PHONY: signoff-layout-sp signoff-layout-eco_sp signoff-route-sp signoff-guard-band-sp signoff-masks-bad

# The revisions to hand off are listed first (the 1 GHz pair and the 1.2 pair), then the spare pair
# and the earlier ones. Make starts each step once the layouts it reads are built, so the checks of
# the earlier revisions, whose layout chains are shorter, may start before them.
SIGNOFF_STEPS := $(addprefix signoff-checks-,$(SIGNOFF_REVISIONS)) signoff-guard-band-1g signoff-guard-band-sp \
  signoff-guard-band signoff-masks-bad

signoff-all: $(SIGNOFF_STEPS)

# The verdict of each revision (PASS, FAIL or OPEN, or none where its step did not reach the
# sign-off command), each failed project check and step, each guard band, and the exit code of the
# whole. A revision that is not signed off fails the target; its pending rows give the figures.
signoff:
	rm -rf $(SIGNOFF_LOG_DIR)
	mkdir -p $(SIGNOFF_LOG_DIR)
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_STREAMS) signoff-all SIGNOFF_JOBS=$(SIGNOFF_STREAM_JOBS) || status=1; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  log=$(SIGNOFF_LOG_DIR)/signoff-checks-$$revision.log; \
	  verdict=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null); \
	  echo "$${verdict:-SIGNOFF none: revision $$revision has no verdict, its checks did not reach the sign-off command}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1;; esac; \
	done; \
	grep -h '^check .* failed$$' $(SIGNOFF_LOG_DIR)/*.log 2>/dev/null || true; \
	sed 's/^/failed step: /' $(SIGNOFF_LOG_DIR)/failed_steps.txt 2>/dev/null || true; \
	grep -h '^guard band:\|^FAIL guard band' $(SIGNOFF_LOG_DIR)/signoff-guard-band*.log 2>/dev/null || true; \
	echo "MAKE SIGNOFF status $$status"; \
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
  build/lp/guard_band.rst:doc/generated/guard_band.rst \
  build/clock/1g_lp/clock_table.rst:doc/generated/clock_1g_lp.rst \
  build/clock/eco_1g_lp/clock_table.rst:doc/generated/clock_eco_1g_lp.rst \
  build/1g_lp/power/power_table.rst:doc/generated/power_1g_lp.rst \
  build/eco_1g_lp/power/power_table.rst:doc/generated/power_eco_1g_lp.rst \
  build/1g_lp/power/seed_2/power_table.rst:doc/generated/power_1g_lp_seed_2.rst \
  build/eco_1g_lp/power/seed_2/power_table.rst:doc/generated/power_eco_1g_lp_seed_2.rst \
  build/1g_lp/leakage/leakage_table.rst:doc/generated/leakage_1g_lp.rst \
  build/eco_1g_lp/leakage/leakage_table.rst:doc/generated/leakage_eco_1g_lp.rst \
  build/1g_lp/guard_band.rst:doc/generated/guard_band_1g.rst \
  build/eco_sp/masks.txt:doc/generated/masks_eco_sp.rst \
  build/eco_sp/spares_table.rst:doc/generated/spares_eco_sp.rst \
  build/sp_lp/leakage/leakage_table.rst:doc/generated/leakage_sp_lp.rst \
  build/sp_lp/power/power_table.rst:doc/generated/power_sp_lp.rst \
  build/eco_sp/power/power_table.rst:doc/generated/power_eco_sp.rst \
  build/sp_lp/guard_band.rst:doc/generated/guard_band_sp.rst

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
	@new=$@.new.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:
