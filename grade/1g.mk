# Release 1.3: the 1 GHz speed grade of release 1.1's function, in the same slot
# Revision 1g is the 1.1 RTL with IN_FLIGHT at 40, synthesized and laid out anew at 1.000 ns in the
# 1.x outline; eco_1g is the final revision on it, as an ECO on the routed 1g database. Each is then
# recovered for leakage as release 1.2 does (revisions 1g_lp and eco_1g_lp, signed off as dte_1g and
# dte_eco_1g). The grade differs from 900 MHz in its constraints, its RTL patch and the layout
# settings under DTE_GRADE in flow/settings.tcl; the scripts are the same.

GRADE_1G_SDC := constraints/dte_1g_func.sdc
GRADE_1G_PATCHES := grade/in_flight_40.patch
GRADE_1G_PERIOD_NS := 1.0
GRADE_1G_ENV := DTE_GRADE=1g

# Sources and benches, as those of the 1.1 revisions, with the grade's patch last and every bench
# run at the grade's period
1g_RELEASE_PATCHES :=
1g_RELEASE_RTL_PATCHES :=
1g_GRADE_PATCHES := $(GRADE_1G_PATCHES)
1g_DESIGN := grade/dte_1g.json
1g_CONFIG := signoff/dte_1g.toml

eco_1g_RELEASE_PATCHES := eco/rtl.patch eco/tb.patch
eco_1g_RELEASE_RTL_PATCHES := eco/rtl.patch
eco_1g_GRADE_PATCHES := $(GRADE_1G_PATCHES)
eco_1g_DESIGN := grade/dte_eco_1g.json
eco_1g_CONFIG := signoff/dte_eco_1g.toml
eco_1g_VIEW_REVISION := final_1g_route

GRADE_1G_REVISIONS := 1g eco_1g

$(foreach revision,$(GRADE_1G_REVISIONS),$(eval $(call fix_revision,$(revision))))
$(foreach revision,$(GRADE_1G_REVISIONS),$(eval $(revision)-bench $(revision)-case-bad: FIX_PERIOD_NS = $(GRADE_1G_PERIOD_NS)))

# Synthesis of revision 1g at the grade's period
1g_SYN_DIR := build/1g/syn
1g_PNR_DIR := build/1g/pnr

.PHONY: 1g-synth

1g-synth: RTL_FILES = $(1g_RTL_FILES)
1g-synth: SYN_SDC = $(GRADE_1G_SDC)
1g-synth: 1g-sources
	$(call run_synthesis,$(1g_SYN_DIR),$(SYN_PARAMS))

# Layout of revision 1g, by the base flow with the grade's settings
GRADE_1G_SLOT_PINS := grade/slot_pins.tsv
GRADE_1G_FLOW := PNR_DIR=$(1g_PNR_DIR) PNR_NETLIST=$(1g_SYN_DIR)/dte_top.v PNR_SDC=$(GRADE_1G_SDC) \
  PNR_SCAN_EN=bound DTE_GRADE=1g PNR_SLOT_PINS=$(GRADE_1G_SLOT_PINS)

.PHONY: 1g-place 1g-final slot-pins

# The slot's pins, from the routed dte_fix layout: every port's layer and shape, which the grade's
# floorplan places as they are (flow/pins.tcl), so that [frozen] finds the same pins and pin order.
# The table is committed; this rule writes it again from a dte_fix layout.
slot-pins:
	@test -f $(fix_PNR_DIR)/6_final.odb || { echo "$(fix_PNR_DIR) holds no dte_fix layout: run make fix-final first"; exit 1; }
	SLOT_DB=$(fix_PNR_DIR)/6_final.odb SLOT_PINS=$(GRADE_1G_SLOT_PINS) $(PNR_BATCH) flow/slot_pins.tcl

1g-place: 1g-synth
	$(MAKE) $(GRADE_1G_FLOW) $(1g_PNR_DIR)/4_place.odb

1g-final: 1g-synth
	$(MAKE) $(GRADE_1G_FLOW) final

# Revision eco_1g: the final revision as an ECO on the routed 1g database, before its recovery, by
# the 1.1 revisions' ECO recipe with the grade's constraints and settings
eco_1g_BASE_DIR ?= $(1g_PNR_DIR)

$(eval $(call fix_layout,eco_1g))

eco_1g-synth: SYN_SDC = $(GRADE_1G_SDC)
eco_1g-layout: PNR_SDC = $(GRADE_1G_SDC)
eco_1g-layout: PNR_SCAN_EN = bound
eco_1g-layout: DTE_GRADE = 1g

# Leakage recovery of both, as release 1.2 does, after the ECO has taken its start database
GRADE_1G_LP_REVISIONS := 1g_lp eco_1g_lp
1g_lp_BASE := 1g
1g_lp_CONFIG := signoff/dte_1g.toml
1g_lp_VIEW_REVISION := 1g
1g_lp_GUARD_NAME := recover_guard_1g
eco_1g_lp_BASE := eco_1g
eco_1g_lp_CONFIG := signoff/dte_eco_1g.toml
eco_1g_lp_VIEW_REVISION := final_1g
eco_1g_lp_GUARD_NAME := recover_guard_1g

$(foreach revision,$(GRADE_1G_LP_REVISIONS),$(eval $(call lp_revision,$(revision))))
$(foreach revision,$(GRADE_1G_LP_REVISIONS),$(eval $(call lp_signoff,$(revision))))
$(foreach revision,$(GRADE_1G_LP_REVISIONS),$(eval $(revision)-equivalence: ; $$(call lp_equivalence,$(revision))))

# Every layout step, view and check of the grade reads its constraints, settings and limits, and
# every bench run of it takes the grade's period.
GRADE_1G_CHECK_ENV := PNR_SDC=$(GRADE_1G_SDC) PNR_SCAN_EN=bound DTE_GRADE=1g VIEW_FUNC_SDC=$(GRADE_1G_SDC) \
  POWER_SDC=$(GRADE_1G_SDC) "POWER_TEST=+test=workload +period_ns=$(GRADE_1G_PERIOD_NS)" \
  POWER_LIMITS=signoff/dte_1g.limits.toml

$(foreach revision,$(GRADE_1G_LP_REVISIONS),$(eval $(revision)_SCRIPT_FILES += $(GRADE_1G_CHECK_ENV)))
$(foreach revision,$(GRADE_1G_LP_REVISIONS),$(eval $(revision)_VIEW_ENV := PNR_SDC=$(GRADE_1G_SDC) PNR_SCAN_EN=bound \
  DTE_GRADE=1g VIEW_FUNC_SDC=$(GRADE_1G_SDC)))
$(foreach target,$(foreach revision,$(GRADE_1G_LP_REVISIONS),$(revision)-final $(revision)-leakage $(revision)-signoff $(revision)-checks),\
  $(eval $(target): PNR_SDC = $(GRADE_1G_SDC))\
  $(eval $(target): PNR_SCAN_EN = bound)\
  $(eval $(target): DTE_GRADE = 1g)\
  $(eval $(target): VIEW_FUNC_SDC = $(GRADE_1G_SDC)))

# Guard band of the grade's recovery: the flow's endpoint slack at SS before the recovery against
# sign-off's timing of the same two layouts, from timing-only runs of the grade's configurations on
# the databases before recovery
GRADE_1G_TIMING_CHECKS := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
grade_1g_route_timing = $(SIGNOFF) run $($(1)_lp_CONFIG) -D layout=build/$(1)/pnr --only $(GRADE_1G_TIMING_CHECKS) \
  --out build/signoff/dte_$(1)_route -j $(SIGNOFF_JOBS)
grade_1g_guard_pair = --pair dte_$(1)_route build/$(1)_lp/pnr/reports/setup_before_slow.tsv \
  $(foreach mode,func shift,build/signoff/dte_$(1)_route/timing/$(mode)/SS/sta.tsv)

.PHONY: 1g-route-timing eco_1g-route-timing guard-band-1g

1g-route-timing:
	$(call grade_1g_route_timing,1g)

eco_1g-route-timing:
	$(call grade_1g_route_timing,eco_1g)

guard-band-1g:
	$(GUARD_CHECK) $(call grade_1g_guard_pair,1g) $(call grade_1g_guard_pair,eco_1g) \
	  --guard $$(sed -n 's/^set recover_guard_1g //p' flow/settings.tcl) --table build/1g_lp/guard_band.rst

# The grade's part of make signoff: both layouts before recovery, the timing runs of the guard band,
# both recoveries with their views, the sign-off command and every project check, and the band

# Workload with agents that answer in 36 cycles, 18 + 18, which a pair that just met 32 cycles at
# 900 MHz takes at 1 GHz. The run uses a copy of the bench whose two agent constants differ from the
# bench in those lines alone, and must copy at least 95% of a line a cycle. On the 900 MHz RTL, with
# IN_FLIGHT at 36, the same run must fail that rate (36 / 40 = 90%).
AGENTS_36_DIR := build/1g/agents_36
AGENTS_36_MIN_PCT := 95
agents_36_check = python3 checks/in_flight.py $(1)/workload.log --size $(2) --loop $(IN_FLIGHT_LOOP) \
  --round-trip 36 --min-pct $(AGENTS_36_MIN_PCT) --status $(1)/workload.log.status

# $(1) folder, $(2) patched sources, $(3) their RTL files
define agents_36_run
	rm -rf $(1); mkdir -p $(1)
	sed -e 's/^\( *localparam int RECALL_EXACT *= *\)16;$$/\118;/' -e 's/^\( *localparam int READ_EXACT *= *\)16;$$/\118;/' \
	  $(2)/tb/dte_tb.sv > $(1)/dte_tb.sv
	test "$$(diff $(2)/tb/dte_tb.sv $(1)/dte_tb.sv | grep -c '^>')" = 2 \
	  || { echo "FAIL agents_36: the agent constants of $(2)/tb/dte_tb.sv were not found"; exit 1; }
	printf '%s\n' $(2)/tb/dte_ref_pkg.sv $(1)/dte_tb.sv $(3) $(2)/tb/models/*.sv $(FIX_SIM_CELLS) > $(1)/files.f
	$(call workload_simulate,$(1)/files.f,$(1)/workload.log,$(GRADE_1G_PERIOD_NS))
	grep -E '^FIGURE (copy_rate_pct|log_rate_pct)' $(1)/workload.log || true
endef

.PHONY: agents-36 agents-36-bad

agents-36: 1g-sources
	$(call agents_36_run,$(AGENTS_36_DIR)/1g,$(1g_SRC),$(1g_RTL_FILES))
	$(call agents_36_check,$(AGENTS_36_DIR)/1g,40)

agents-36-bad: fix-sources
	$(call agents_36_run,$(AGENTS_36_DIR)/bad,$(fix_SRC),$(fix_RTL_FILES))
	! $(call agents_36_check,$(AGENTS_36_DIR)/bad,36) > $(AGENTS_36_DIR)/bad/check.txt
	cat $(AGENTS_36_DIR)/bad/check.txt
	grep -q "FAIL in_flight_36: copy rate .* under the least rate of 95.00% with 36-cycle agents" $(AGENTS_36_DIR)/bad/check.txt
	@echo "agents-36-bad: IN_FLIGHT 36 misses the rate with 36-cycle agents, as it must"

# The grade in CI: the design descriptions and benches of both revisions at the grade's period, the
# 36-cycle workload and its failing case, the flow through global placement with its stage guards,
# equivalence of the placed netlist with the grade's RTL, the early sign-off, and the floorplan and
# scan checks on the placed layout
.PHONY: ci-1g ci-1g-function ci-1g-place

ci-1g: ci-1g-function agents-36 agents-36-bad ci-1g-place

ci-1g-function: 1g-sources eco_1g-sources
	$(SIGNOFF) run $(1g_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci_1g -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run $(eco_1g_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci_eco_1g -j $(SIGNOFF_JOBS)

ci-1g-place: 1g-synth
	$(MAKE) $(GRADE_1G_FLOW) $(1g_PNR_DIR)/4_place.v check_floorplan check_guards_bad
	$(MAKE) equivalence EQ_NETLIST=$(1g_PNR_DIR)/4_place.v EQ_DIR=$(1g_PNR_DIR)/eq EQ_STAGES=$(1g_SYN_DIR)/stages \
	  RTL_FILES="$(1g_RTL_FILES)"
	$(SIGNOFF) run $(1g_CONFIG) --early $(1g_PNR_DIR)/4_place.def --out build/signoff/ci_early_1g -j $(SIGNOFF_JOBS)
	$(MAKE) scan-shift SCAN_NETLIST=$(1g_PNR_DIR)/4_place.v SCAN_CHAINS=$(1g_PNR_DIR)/scan_chains.txt \
	  SCAN_SHIFT_DIR=$(1g_DIR)/scan_shift_place
