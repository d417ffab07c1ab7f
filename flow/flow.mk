# Layout stages: floorplan, power grid, scan, placement
# $(PNR) comes from tools/tools.mk.

PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_NETLIST ?= build/syn/dte_top.v
PNR_SDC ?= constraints/dte_func.sdc
OPENROAD ?= openroad
CONVERT ?= convert
PICTURE ?= doc/figures/placement.png
LAYOUT_PICTURE ?= doc/figures/layout.png

# At 900 MHz scan_en stays free in the layout, so that shift paths get hold repair too. The 1 GHz
# grade bounds it as the shift mode does (constraints/dte_func.sdc). DTE_GRADE selects the grade's
# settings in flow/settings.tcl.
DTE_GRADE ?= 900m
# Spare cells after the first global placement (flow/spares.tcl), with the cluster of spare/cluster.tsv
PNR_SPARES ?= 0
# Cells that a leakage recovery keeps for a later metal-only change (flow/eco_keep.tcl)
PNR_RECOVER_KEEP ?=
PNR_SPARE_FILES = $(if $(filter 1,$(PNR_SPARES)),flow/spares.tcl spare/cluster.tsv spare/budget.tsv)
PNR_SCAN_EN ?= 1
PNR_ENV = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS) SCAN_EN_FREE=$(PNR_SCAN_EN) DTE_GRADE=$(DTE_GRADE) \
  DTE_SPARES=$(PNR_SPARES) RECOVER_KEEP=$(PNR_RECOVER_KEEP)
PNR_RUN = $(PNR_ENV) $(PNR_BATCH)

# Every stage reads the settings and the guards.
FLOW_COMMON = flow/settings.tcl flow/guards.tcl $(PNR_SDC) constraints/dte_common.sdc

.PHONY: floorplan pdn scan place cts grt route final gds picture layout-picture check_floorplan check_floorplan_bad

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan: $(PNR_DIR)/4_1_stitch.odb
place: $(PNR_DIR)/4_place.odb
picture: $(PICTURE)
layout-picture: $(LAYOUT_PICTURE)
cts: $(PNR_DIR)/5_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
gds: $(PNR_DIR)/6_final.gds

# The table of the slot's pins, which flow/settings.tcl names for every layout
PNR_SLOT_PINS ?= grade/slot_pins.tsv
$(PNR_DIR)/1_floorplan.odb: $(call stamps,$(PNR_NETLIST) $(FLOW_COMMON) \
  flow/floorplan.tcl flow/macros.tcl flow/fences.tcl flow/pins.tcl $(PNR_SLOT_PINS))
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_pdn.odb: $(call stamps,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/2_pdn.log flow/pdn.tcl

$(PNR_DIR)/3_scan.odb: $(call stamps,$(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON))
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/3_scan.log flow/scan_swap.tcl

$(PNR_DIR)/4_1_stitch.odb: $(call stamps,$(PNR_DIR)/3_scan.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_SPARE_FILES))
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/4_1_stitch.log flow/scan_stitch.tcl

$(PNR_DIR)/4_place.odb: $(call stamps,$(PNR_DIR)/4_1_stitch.odb flow/place.tcl $(FLOW_COMMON))
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/4_place.log flow/place.tcl

$(PNR_DIR)/5_cts.odb: $(call stamps,$(PNR_DIR)/4_place.odb flow/cts.tcl $(FLOW_COMMON) flow/report.tcl)
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/5_cts.log flow/cts.tcl

$(PNR_DIR)/5_1_grt.odb: $(call stamps,$(PNR_DIR)/5_cts.odb flow/global_route.tcl $(FLOW_COMMON) flow/report.tcl)
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/5_1_grt.log flow/global_route.tcl

$(PNR_DIR)/5_route.odb: $(call stamps,$(PNR_DIR)/5_1_grt.odb flow/route.tcl $(FLOW_COMMON))
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/5_route.log flow/route.tcl

$(PNR_DIR)/6_final.def: $(call stamps,$(PNR_DIR)/5_route.odb flow/final.tcl $(FLOW_COMMON) flow/report.tcl)
	$(PNR_RUN) $(PNR_LOG_OPTION) $(PNR_DIR)/logs/6_final.log flow/final.tcl

# GDS merge of the final DEF with the cells' layouts. The SRAMs have no
# layout in the kit, so their cells stay empty. The layer file's LEF paths
# count from the DEF's folder.
KLAYOUT ?= klayout
PYTHON ?= python3
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/6_final.gds: $(call stamps,$(PNR_DIR)/6_final.def)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(PNR_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(PNR_DIR)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=dte_top -rd in_def=$(PNR_DIR)/6_final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/logs/6_gds.log; exit 1; }

# Drawn at 0.2 um a pixel and halved, which keeps each file under 200 kB
$(PICTURE): $(call stamps,$(PNR_DIR)/4_place.odb flow/picture.tcl)
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(PNR_DIR) PICTURE=$(PNR_DIR)/placement_full.png \
	  PICTURE_STAGE=place $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl
	$(CONVERT) $(PNR_DIR)/placement_full.png -filter Box -resize 50% -dither None -colors 32 $(PICTURE)

$(LAYOUT_PICTURE): $(call stamps,$(PNR_DIR)/6_final.def flow/picture.tcl)
	mkdir -p $(dir $(LAYOUT_PICTURE))
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(PNR_DIR) PICTURE=$(PNR_DIR)/layout_full.png \
	  PICTURE_STAGE=final $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl
	$(CONVERT) $(PNR_DIR)/layout_full.png -filter Box -resize 50% -dither None -colors 32 -strip $(LAYOUT_PICTURE)

# Floorplan and scan targets, on the floorplan and on the placed design
check_floorplan: $(PNR_DIR)/4_place.odb
	FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=floorplan CHECK_DEF=$(PNR_DIR)/1_floorplan.def \
	  $(OPENROAD) -no_init -exit checks/check_floorplan.tcl
	FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=place CHECK_DEF=$(PNR_DIR)/4_place.def \
	  $(OPENROAD) -no_init -exit checks/check_floorplan.tcl

# The check must reject a broken layout and broken settings.
check_floorplan_bad:
	! FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=place CHECK_DEF=tests/cases/check_floorplan_bad.def \
	  $(OPENROAD) -no_init -exit checks/check_floorplan.tcl
	! FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=floorplan CHECK_DEF=tests/cases/check_floorplan_bad.def \
	  CHECK_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl \
	  $(OPENROAD) -no_init -exit checks/check_floorplan.tcl

# Stage guards on bad inputs: each run must stop with its own guard's error.
GUARD_RUN = $(PNR_ENV) $(PNR_BATCH) tests/cases/guard_case.tcl

.PHONY: check_guards_bad
check_guards_bad: $(PNR_DIR)/1_floorplan.odb
	mkdir -p $(PNR_DIR)/guards
	! GUARD=constrained CASE_SDC=tests/cases/guard_clocks_only.sdc $(GUARD_RUN) > $(PNR_DIR)/guards/constrained.log 2>&1
	grep -q "endpoints are unconstrained" $(PNR_DIR)/guards/constrained.log
	! GUARD=unmatched CASE_SDC=tests/cases/guard_unmatched.sdc $(GUARD_RUN) > $(PNR_DIR)/guards/unmatched.log 2>&1
	grep -q "unmatched query: get_ports dev_write_" $(PNR_DIR)/guards/unmatched.log
	! GUARD=macros CASE_DEF=tests/cases/guard_macros_bad.def $(GUARD_RUN) > $(PNR_DIR)/guards/macros.log 2>&1
	grep -q "bank_outside lies outside the core" $(PNR_DIR)/guards/macros.log
	grep -q "buffer_off_grid .* is off the manufacturing grid" $(PNR_DIR)/guards/macros.log
	grep -q "bank_legal overlaps bank_overlapping" $(PNR_DIR)/guards/macros.log
	grep -q "bank_off_track has .* pin shapes off their tracks" $(PNR_DIR)/guards/macros.log
	! grep -q "illegal macro: bank_legal .*track\|illegal macro: bank_legal .*grid\|illegal macro: bank_legal .*core" $(PNR_DIR)/guards/macros.log
	! GUARD=supplies CASE_DEF=tests/cases/guard_supplies_bad.def $(GUARD_RUN) > $(PNR_DIR)/guards/supplies.log 2>&1
	grep -q "buffer_swapped/VSS on VDD" $(PNR_DIR)/guards/supplies.log
	grep -q "tap_floating/VDD on no net" $(PNR_DIR)/guards/supplies.log
	! grep -q "buffer_connected\|bank_connected" $(PNR_DIR)/guards/supplies.log
	! $(MAKE) -f tools/tools.mk -f flow/flow.mk PNR_DIR=$(PNR_DIR)/guards/flow PNR_THREADS=$(PNR_THREADS) \
	  PNR_SDC=tests/cases/guard_unmatched.sdc floorplan > $(PNR_DIR)/guards/flow.log 2>&1
	grep -q "object queries in tests/cases/guard_unmatched.sdc match nothing" $(PNR_DIR)/guards/flow.log
	test ! -e $(PNR_DIR)/guards/flow/1_floorplan.odb
	@echo "every guard stopped its bad input"

# With spares, a spare flop's open data input is counted apart, and a register's still stops the run.
.PHONY: check_guards_spares_bad
check_guards_spares_bad: $(PNR_DIR)/4_place.odb
	mkdir -p $(PNR_DIR)/guards
	! GUARD=constrained_spares CASE_SDC=$(PNR_SDC) $(GUARD_RUN) > $(PNR_DIR)/guards/constrained_spares.log 2>&1
	grep -q "guard: 1 spare flops' data inputs without a clocked arrival, counted apart" \
	  $(PNR_DIR)/guards/constrained_spares.log
	grep -q "1 endpoints are unconstrained, such as .*u_issue\." $(PNR_DIR)/guards/constrained_spares.log
	@echo "the unconstrained-endpoint guard counts spare flops apart and stops on any other endpoint"
