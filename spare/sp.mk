# Release 1.4: one base-layer set at 900 MHz for both revisions
# Revision sp is the 1.1 RTL laid out anew in the slot with spare cells, and sp_lp its leakage
# recovery, signed off as dte_sp. Revision eco_sp is the final revision with the 1.1 fix as a
# metal-only change on the routed sp_lp database, signed off as dte_eco_sp.

SP_SPARE_MASTERS := $(foreach cell,INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 AO22x1,$(cell)_ASAP7_75t_L) \
  DFFHQNx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SP_CLUSTER := spare/cluster.tsv

# Layout of sp: the 1.1 netlist, the slot's outline and pins, spares after the first global placement
sp_DIR := build/sp
sp_PNR_DIR := build/sp/pnr
SP_FLOW := PNR_DIR=$(sp_PNR_DIR) PNR_NETLIST=$(fix_SYN_DIR)/dte_top.v PNR_SPARES=1 \
  PNR_SLOT_PINS=$(GRADE_1G_SLOT_PINS)

.PHONY: sp-place sp-final sp-picture

# Both read the 1.1 synthesis as it stands, so that they never rewrite the 1.1 sources under checks
# that read them beside them in make signoff: run make fix-synth first.
sp_synthesis = @test -f $(fix_SYN_DIR)/dte_top.v || { echo "$(fix_SYN_DIR) holds no 1.1 netlist: run make fix-synth first"; exit 1; }

sp-place:
	$(sp_synthesis)
	$(MAKE) $(SP_FLOW) $(sp_PNR_DIR)/4_place.v

sp-final:
	$(sp_synthesis)
	$(MAKE) $(SP_FLOW) final

sp-picture:
	@test -f $(sp_PNR_DIR)/6_final.def || { echo "$(sp_PNR_DIR) holds no layout: run make sp-final first"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(sp_PNR_DIR) PICTURE=$(sp_PNR_DIR)/layout_full.png \
	  PICTURE_STAGE=final $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl
	$(CONVERT) $(sp_PNR_DIR)/layout_full.png -filter Box -resize 50% -dither None -colors 32 -strip doc/figures/layout_sp.png

# The final revision's patch onto the spare types
# The changed cones are found as in the all-layer ECOs, against the full synthesis of the final
# revision's RTL. Their new logic is then written out as a module of its own and synthesized with
# every master but the spare types barred, and the mapped gates replace the patch's.
eco_sp_DIR := build/eco_sp
eco_sp_PATCH_DIR := build/eco_sp/patch
eco_sp_PNR_DIR := build/eco_sp/pnr
eco_sp_VIEWS_DIR := build/eco_sp/views
SP_MAP = $(PYTHON) spare/map_patch.py

# $(1) base layout folder, $(2) folder
define spare_patch
	mkdir -p $(2)
	$(PYTHON) eco/netlist_patch.py --base $(1)/6_final.v --revised $(eco_fix_SYN_DIR)/dte_top.v --liberty $(EQ_LIBS) \
	  --prefix eco_ --uncompared spare_ --patch $(2)/cones.tsv --report $(2)/cones.rpt --changed $(2)/changed.tsv \
	  > $(2)/cones.log 2>&1 || { tail -20 $(2)/cones.log; exit 1; }
	grep -E '^(attempt|cells|points)' $(2)/cones.rpt
	$(SP_MAP) write --patch $(2)/cones.tsv --liberty $(EQ_LIBS) --signals $(2)/signals.tsv --verilog $(2)/logic.v
	TIMES_DB=$(1)/6_final.odb TIMES_LOGIC=$(2)/logic.v TIMES_SIGNALS=$(2)/signals.tsv TIMES_PATCH=$(2)/cones.tsv \
	  TIMES_SDC=$(2)/times.sdc $(PNR_ENV) $(PNR_BATCH) $(PNR_LOG_OPTION) $(2)/times.log flow/eco_times.tcl > /dev/null
	rm -rf $(2)/map
	$(MAKE) -o build/syn/dte_top.v SYN_DIR=$(2)/map RTL_FILES=$(2)/logic.v SYN_USE_ONLY="$(SP_SPARE_MASTERS)" \
	  SYN_TOP=spare_patch SYN_SDC=$(2)/times.sdc $(2)/map/dte_top.v
	$(SP_MAP) read --patch $(2)/cones.tsv --liberty $(EQ_LIBS) --signals $(2)/signals.tsv --mapped $(2)/map/spare_patch.v \
	  --spare-masters $(SP_SPARE_MASTERS) --output $(2)/patch.tsv
endef

.PHONY: spare-plan eco_sp-patch

# The patch against the routed sp netlist, before recovery. The recovery only swaps flavours, so
# the same patch serves sp_lp.
eco_sp-patch:
	@test -f $(sp_PNR_DIR)/6_final.v || { echo "$(sp_PNR_DIR) holds no layout: run make sp-final first"; exit 1; }
	@test -f $(eco_fix_SYN_DIR)/dte_top.v || { echo "$(eco_fix_SYN_DIR) holds no netlist: run make eco_fix-synth first"; exit 1; }
	$(call spare_patch,$(sp_PNR_DIR),$(eco_sp_PATCH_DIR))

# The cluster and budget plan, from the patch mapped with the timing of a routed sp layout. The
# plan is committed as spare/cluster.tsv and spare/budget.tsv. Run again on the layout that it gave,
# the patch must fit the cluster's count of every type.
SP_BUDGET := spare/budget.tsv
spare-plan: eco_sp-patch
	$(PYTHON) spare/plan.py --patch $(eco_sp_PATCH_DIR)/patch.tsv --spare-masters $(SP_SPARE_MASTERS) \
	  --output $(SP_CLUSTER) --budget $(SP_BUDGET)

# Cells that the recovery keeps: the paths into what the change alters, and behind what it reads
SP_KEEP := $(eco_sp_PATCH_DIR)/keep.txt

.PHONY: sp-keep
sp-keep: eco_sp-patch
	KEEP_DB=$(sp_PNR_DIR)/6_final.odb KEEP_CHANGED=$(eco_sp_PATCH_DIR)/changed.tsv KEEP_PATCH=$(eco_sp_PATCH_DIR)/cones.tsv \
	  KEEP_LIST=$(SP_KEEP) $(PNR_ENV) $(PNR_BATCH) flow/eco_keep.tcl

# Recovery of sp, as release 1.2 does, with the spares and the kept paths as classes of their own
sp_DESIGN := $(fix_DESIGN)
sp_PATCHES := $(fix_PATCHES)
sp_lp_BASE := sp
sp_lp_CONFIG := signoff/dte_sp.toml
sp_lp_VIEW_REVISION := sp
sp_lp_GUARD_NAME := recover_guard_sp
$(eval $(call lp_revision,sp_lp))
$(eval $(call lp_signoff,sp_lp))

# Against the 1.1 RTL, guided by the 1.1 synthesis that sp was laid out from, and against the routed
# sp netlist register by register
sp_lp-equivalence:
	$(MAKE) equivalence RTL_FILES="$(fix_RTL_FILES)" EQ_NETLIST=build/sp_lp/pnr/6_final.v EQ_DIR=build/sp_lp/eq \
	  EQ_STAGES=$(fix_SYN_DIR)/stages
	$(MAKE) equivalence-netlists EQ_GOLDEN=$(sp_PNR_DIR)/6_final.v EQ_NETLIST=build/sp_lp/pnr/6_final.v \
	  EQ_DIR=build/sp_lp/eq_netlist
sp_lp-final sp_lp-leakage: PNR_SPARES = 1
sp_lp-final sp_lp-leakage: PNR_RECOVER_KEEP = $(SP_KEEP)
sp_lp-final: sp-keep-list

# The kept paths must be listed before the recovery reads them
.PHONY: sp-keep-list
sp-keep-list:
	@test -s $(SP_KEEP) || { echo "$(SP_KEEP) holds no kept paths: run make sp-keep first"; exit 1; }

# The metal-only change: spares rewired, touched nets routed with all others held, spliced, and the
# final database read back from the spliced DEF
eco_sp_BASE_DIR ?= build/sp_lp/pnr

.PHONY: eco_sp-final eco_sp-layout eco_sp-picture

eco_sp-final: eco_sp-patch
	$(MAKE) eco_sp-layout

eco_sp-layout:
	rm -rf $(eco_sp_PNR_DIR)
	mkdir -p $(eco_sp_PNR_DIR)/logs
	$(PNR_ENV) PNR_SPARES=1 RESULTS_DIR=$(eco_sp_PNR_DIR) ECO_BASE_DIR=$(eco_sp_BASE_DIR) ECO_PATCH=$(eco_sp_PATCH_DIR)/patch.tsv \
	  ECO_SPARES=$(sp_PNR_DIR)/spares.tsv $(PNR_BATCH) $(PNR_LOG_OPTION) $(eco_sp_PNR_DIR)/logs/6_1_patch.log flow/eco_metal.tcl
	$(PNR_ENV) RESULTS_DIR=$(eco_sp_PNR_DIR) $(PNR_BATCH) $(PNR_LOG_OPTION) $(eco_sp_PNR_DIR)/logs/6_2_route.log \
	  flow/eco_route.tcl
	$(PYTHON) spare/splice_def.py --patched $(eco_sp_PNR_DIR)/6_eco_patched.def --routed $(eco_sp_PNR_DIR)/6_eco_routed.def \
	  --touched $(eco_sp_PNR_DIR)/touched_nets.txt --output $(eco_sp_PNR_DIR)/6_eco_spliced.def
	$(PNR_ENV) RESULTS_DIR=$(eco_sp_PNR_DIR) $(PNR_BATCH) $(PNR_LOG_OPTION) $(eco_sp_PNR_DIR)/logs/6_3_final.log \
	  flow/eco_metal_final.tcl
	cp $(eco_sp_BASE_DIR)/scan_chains.txt $(eco_sp_PNR_DIR)/
	$(MAKE) -o $(eco_sp_PNR_DIR)/6_final.def PNR_DIR=$(eco_sp_PNR_DIR) $(eco_sp_PNR_DIR)/6_final.gds
	cat $(eco_sp_PNR_DIR)/reports/final.rpt | head -6

# Rerouted nets of the change against the bound in its sign-off configuration
.PHONY: eco_sp-rerouted eco_sp-rerouted-check
eco_sp-rerouted:
	$(PYTHON) spare/rerouted.py --touched $(eco_sp_PNR_DIR)/touched_nets.txt \
	  --removed $(eco_sp_PNR_DIR)/removed_nets.txt --config signoff/dte_eco_sp.toml --write

eco_sp-rerouted-check:
	$(PYTHON) spare/rerouted.py --touched $(eco_sp_PNR_DIR)/touched_nets.txt \
	  --removed $(eco_sp_PNR_DIR)/removed_nets.txt --config signoff/dte_eco_sp.toml

# The spare layout in CI: its flow through placement with the spares placed and the same stops,
# equivalence of the placed netlist with the 1.1 RTL, its early sign-off, the floorplan and scan
# checks with the spare flops in the chains, the spare guard's bad case and the mask script's
.PHONY: ci-sp
ci-sp: fix-synth
	$(MAKE) sp-place
	$(MAKE) $(SP_FLOW) check_floorplan check_guards_spares_bad
	$(MAKE) equivalence EQ_NETLIST=$(sp_PNR_DIR)/4_place.v EQ_DIR=$(sp_PNR_DIR)/eq EQ_STAGES=$(fix_SYN_DIR)/stages \
	  RTL_FILES="$(fix_RTL_FILES)"
	$(SIGNOFF) run signoff/dte_sp.toml --early $(sp_PNR_DIR)/4_place.def --out build/signoff/ci_early_sp -j $(SIGNOFF_JOBS)
	$(MAKE) scan-shift SCAN_NETLIST=$(sp_PNR_DIR)/4_place.v SCAN_CHAINS=$(sp_PNR_DIR)/scan_chains.txt \
	  SCAN_SHIFT_DIR=$(sp_DIR)/scan_shift_place
	$(MAKE) masks-case-bad

# Sign-off of the metal-only change, and the project's own checks on its layout
eco_sp_SCRIPTS := scan-shift reset-x-netlist eco_sp-equivalence power-table power-table-second-seed slvt outline \
  clock-table-compare masks eco_sp-rerouted-check eco_sp-spares
eco_sp_SCRIPT_FILES := SCAN_NETLIST=$(eco_sp_PNR_DIR)/6_final.v SCAN_CHAINS=$(eco_sp_PNR_DIR)/scan_chains.txt \
  SCAN_SHIFT_DIR=$(eco_sp_DIR)/scan_shift RESET_X_NETLIST=$(eco_sp_PNR_DIR)/6_final.v RESET_X_DIR=$(eco_sp_DIR)/reset_x \
  POWER_NETLIST=$(eco_sp_PNR_DIR)/6_final.v POWER_DEF=$(eco_sp_PNR_DIR)/6_final.def \
  POWER_SPEF=$(eco_sp_PNR_DIR)/6_final.spef POWER_DESIGN=$(eco_fix_DESIGN) "POWER_PATCHES=$(eco_fix_PATCHES)" \
  POWER_DIR=$(eco_sp_DIR)/power POWER_REVISION=eco_sp \
  CLOCK_BASE_PNR=$(eco_sp_BASE_DIR) CLOCK_BASE_DIR=build/clock/sp_lp CLOCK_FINAL_PNR=$(eco_sp_PNR_DIR) \
  CLOCK_FINAL_DIR=build/clock/eco_sp CLOCK_EXTRA_SINKS=0

.PHONY: eco_sp-equivalence eco_sp-checks eco_sp-signoff

eco_sp-equivalence:
	$(MAKE) equivalence RTL_FILES="$(eco_fix_RTL_FILES)" EQ_NETLIST=$(eco_sp_PNR_DIR)/6_final.v EQ_DIR=$(eco_sp_DIR)/eq \
	  EQ_STAGES=$(eco_fix_SYN_DIR)/stages

eco_sp-signoff: eco_sp-final
	$(MAKE) eco_sp-checks

eco_sp-checks:
	status=0; \
	$(MAKE) views PNR_DIR=$(eco_sp_PNR_DIR) VIEWS_DIR=$(eco_sp_VIEWS_DIR) VIEW_REVISION=final_sp || status=1; \
	$(SIGNOFF) run signoff/dte_eco_sp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	for script in $(eco_sp_SCRIPTS); do \
	  $(MAKE) $$script $(eco_sp_SCRIPT_FILES) || { echo "check $$script failed"; status=1; }; \
	done; \
	exit $$status

# Guard band of sp's recovery: the flow's endpoint slack at SS before the recovery against sign-off's
# timing of the same layout
SP_TIMING_CHECKS := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

.PHONY: sp-route-timing guard-band-sp
sp-route-timing:
	$(SIGNOFF) run signoff/dte_sp.toml -D layout=$(sp_PNR_DIR) --only $(SP_TIMING_CHECKS) --out build/signoff/dte_sp_route \
	  -j $(SIGNOFF_JOBS)

guard-band-sp:
	$(GUARD_CHECK) --pair dte_sp_route build/sp_lp/pnr/reports/setup_before_slow.tsv \
	  $(foreach mode,func shift,build/signoff/dte_sp_route/timing/$(mode)/SS/sta.tsv) \
	  --guard $$(sed -n 's/^set recover_guard_sp //p' flow/settings.tcl) --table build/sp_lp/guard_band.rst

# The project's checks of either revision alone, without views and the sign-off command
.PHONY: sp_lp-scripts eco_sp-scripts
sp_lp-scripts eco_sp-scripts: %-scripts:
	status=0; \
	for script in $($*_SCRIPTS); do \
	  $(MAKE) $$script $($*_SCRIPT_FILES) || { echo "check $$script failed"; status=1; }; \
	done; \
	exit $$status

# Spares by type and region: placed, taken by the change and left
.PHONY: eco_sp-spares
eco_sp-spares:
	$(PYTHON) spare/spares.py --spares $(sp_PNR_DIR)/spares.tsv --used $(eco_sp_PNR_DIR)/reports/spares_used.tsv \
	  --core $(subst {,,$(subst },,$(shell sed -n 's/^  set core_size //p' flow/settings.tcl | head -1))) \
	  --table $(eco_sp_DIR)/spares_table.rst --revision eco_sp

# The bound check must pass its own bound and stop a stale one, a configuration without it and a
# missing list
.PHONY: rerouted-bad
rerouted-bad:
	mkdir -p build/eco_sp/cases
	cp tests/cases/rerouted_stale.toml build/eco_sp/cases/good.toml
	$(PYTHON) spare/rerouted.py --touched tests/cases/rerouted_touched.txt --removed tests/cases/rerouted_removed.txt \
	  --config build/eco_sp/cases/good.toml --write
	$(PYTHON) spare/rerouted.py --touched tests/cases/rerouted_touched.txt --removed tests/cases/rerouted_removed.txt \
	  --config build/eco_sp/cases/good.toml
	! $(PYTHON) spare/rerouted.py --touched tests/cases/rerouted_touched.txt --removed tests/cases/rerouted_removed.txt \
	  --config tests/cases/rerouted_stale.toml > build/eco_sp/cases/stale.log
	grep -q "FAIL rerouted: the bound in tests/cases/rerouted_stale.toml differs from the 4 nets" build/eco_sp/cases/stale.log
	! $(PYTHON) spare/rerouted.py --touched tests/cases/rerouted_touched.txt --removed tests/cases/rerouted_removed.txt \
	  --config tests/cases/rerouted_missing.toml > build/eco_sp/cases/missing.log
	grep -q "FAIL rerouted: tests/cases/rerouted_missing.toml has 0 blocks" build/eco_sp/cases/missing.log
	! $(PYTHON) spare/rerouted.py --touched tests/cases/none.txt --removed tests/cases/rerouted_removed.txt \
	  --config tests/cases/rerouted_stale.toml > build/eco_sp/cases/list.log
	grep -q "FAIL rerouted: .*none.txt" build/eco_sp/cases/list.log
	@echo "rerouted-bad: a stale bound, a missing bound and a missing list fail, as they must"
