# Disarmed and load power, SLVT share and outline of the final layout
# $(POWER_SIM), $(POWER_PNR) and their options come from tools/power.mk.

POWER_NETLIST ?= build/pnr/6_final.v
POWER_DEF ?= build/pnr/6_final.def
POWER_SPEF ?= build/pnr/6_final.spef
POWER_DIR ?= build/power
POWER_SDC := constraints/dte_func.sdc
POWER_TEST := +test=workload
POWER_SIM_SECONDS ?= 3600
POWER_LIMITS := signoff/dte.limits.toml

# RTL and bench of the revision under test
# They are copies of rtl and tb with the revision's patches and the workload patch applied, whose
# test holds the disarmed traffic window. The design description gives the file names.
POWER_DESIGN ?= design.json
POWER_PATCHES ?=
POWER_WORKLOAD_PATCH := eco/fix/workload.patch
POWER_SRC ?= $(POWER_DIR)/src
POWER_TB_DIR ?= $(POWER_SRC)/tb
power_design = $(shell python3 -c 'import json, re; d = json.load(open("$(POWER_DESIGN)")); \
  print(" ".join(re.sub(r"^(.*/)?(rtl|tb)/", "$(POWER_SRC)/\\2/", name) for name in $(1)))')
POWER_RTL_FILES := $(call power_design,d["files"])
POWER_BENCH_FILES := $(call power_design,d["bench"]["files"])
POWER_MACRO_MODELS := $(POWER_TB_DIR)/models/fakeram_256x128.sv $(POWER_TB_DIR)/models/fakeregfile_128x64.sv
POWER_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_CELL_MODELS := $(foreach flavor,R L SL,$(POWER_DIR)/cells/cells_$(flavor).v) $(POWER_DIR)/cells/physical.v
POWER_CELL_LEFS = $(LAYOUT_LEFS)

# Seeded start of the gate-level run
# Registers without reset start from seeded values through the simulator, and the SRAM copies of
# the bench's models fill their contents and read ports from the run's seed under +seeded_start.
POWER_SEED ?= 1
POWER_SRAM_MODELS := $(addprefix $(POWER_DIR)/cells/,$(notdir $(POWER_MACRO_MODELS)))
POWER_SEEDED := +seeded_start

# Views of each corner, with scan flops of every flavor that the layout may have placed
# The SRAM views have no corner, so both corners read the same ones.
POWER_CORNERS := TT SS
POWER_LIBS_SS = $(SLOW_LIBS) $(foreach flavor,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
POWER_LIBS_TT = $(subst _SS_,_TT_,$(POWER_LIBS_SS))

IDLE_RATIO_MAX := 0.15
ANNOTATION_MIN := 0.90
UNKNOWN_SHARE_MAX := 0.02
SLVT_SHARE_MAX := 0.28
OUTLINE_ASPECT := 1.4 1.6

.PHONY: power-idle power-idle-bad power-table slvt slvt-bad outline outline-bad power-inputs power-sources

power-sources: $(POWER_SRC)/patches.txt

# Record of the inputs
# It is rewritten only when they change, so a switch to another netlist or SPEF redoes every run
# even where the new files are older than the old results.
power_inputs = $(POWER_DESIGN) $(POWER_PATCHES) $(POWER_NETLIST) $(POWER_SPEF) $(POWER_TEST) $(POWER_SEED)

$(POWER_DIR)/inputs.txt: power-inputs
	mkdir -p $(POWER_DIR)
	echo "$(power_inputs)" | cmp -s - $@ || echo "$(power_inputs)" > $@

# Patched sources
# A patch that needs fuzz, or leaves a rejected hunk, fails the target.
$(POWER_SRC)/patches.txt: $(POWER_DIR)/inputs.txt $(POWER_PATCHES) $(POWER_WORKLOAD_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r rtl tb $(POWER_SRC)/
	for patch_file in $(POWER_PATCHES) $(POWER_WORKLOAD_PATCH); do \
	  patch -d $(POWER_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	! find $(POWER_SRC) -name '*.rej' -o -name '*.orig' | grep .
	echo $(POWER_PATCHES) $(POWER_WORKLOAD_PATCH) > $@

$(POWER_RTL_FILES) $(POWER_BENCH_FILES) $(POWER_MACRO_MODELS) $(POWER_TB_DIR)/dte_power_tb.sv: $(POWER_SRC)/patches.txt ;

# Cell models in three flavors, and the SRAM models of the gate-level run
$(POWER_CELL_MODELS) $(POWER_SRAM_MODELS) &: checks/power_idle.py checks/cells.py $(POWER_MACRO_MODELS)
	mkdir -p $(POWER_DIR)/cells
	python3 checks/power_idle.py models --out $(POWER_DIR)/cells $(addprefix --lef ,$(POWER_CELL_LEFS)) \
	  $(addprefix --sram ,$(POWER_MACRO_MODELS)) $(POWER_KIT_MODELS)

# Windows from the workload test on the RTL
$(POWER_DIR)/windows.txt: $(POWER_DIR)/inputs.txt $(POWER_RTL_FILES) $(POWER_BENCH_FILES) $(POWER_MACRO_MODELS) \
  $(POWER_CELL_MODELS)
	$(if $(POWER_SIM),,$(error POWER_SIM is not set: include tools/power.mk))
	timeout $(POWER_SIM_SECONDS) $(POWER_SIM) $(POWER_BENCH_FILES) $(POWER_RTL_FILES) $(POWER_MACRO_MODELS) \
	  $(addprefix $(POWER_SIM_LIBRARY) ,$(POWER_CELL_MODELS)) --top dte_tb $(POWER_TEST) \
	  > $(POWER_DIR)/rtl.log 2>&1 || { tail -20 $(POWER_DIR)/rtl.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/rtl.log
	python3 checks/power_idle.py windows $(POWER_DIR)/rtl.log --out $@

# Gate-level activity of one window, and its nets left unknown
# The run must open its window at the same time as the RTL run, which shows that the netlist
# went through the same cycles up to there.
window_of = $$(awk '$$1 == "$(1)" {print $$2, $$3, $$4}' $(POWER_DIR)/windows.txt)

$(POWER_DIR)/%.vcd $(POWER_DIR)/%_unknown.txt: $(POWER_DIR)/inputs.txt $(POWER_DIR)/windows.txt $(POWER_NETLIST) \
  $(POWER_TB_DIR)/dte_power_tb.sv $(POWER_BENCH_FILES) $(POWER_SRAM_MODELS) $(POWER_CELL_MODELS)
	read -r from to from_ps <<< "$(call window_of,$*)"; \
	timeout $(POWER_SIM_SECONDS) $(POWER_SIM) $(POWER_SIM_GATES) $(call power_sim_seeded,$(POWER_SEED)) \
	  $(POWER_BENCH_FILES) $(POWER_TB_DIR)/dte_power_tb.sv $(POWER_NETLIST) $(POWER_SRAM_MODELS) \
	  $(addprefix $(POWER_SIM_LIBRARY) ,$(POWER_CELL_MODELS)) $(POWER_SIM_TOPS) $(POWER_TEST) $(POWER_SEEDED) \
	  +activity_from_ns=$$from +activity_to_ns=$$to +activity_file=$(POWER_DIR)/$*.vcd.part \
	  $(call power_sim_states,$(POWER_DIR)/$*_states.saif,$$from_ps) \
	  > $(POWER_DIR)/$*_sim.log 2>&1 || { tail -20 $(POWER_DIR)/$*_sim.log; exit 1; }
	python3 checks/power_idle.py confirm $* $(POWER_DIR)/$*_sim.log --windows $(POWER_DIR)/windows.txt \
	  --saif $(POWER_DIR)/$*_states.saif --unknown-out $(POWER_DIR)/$*_unknown.txt
	mv $(POWER_DIR)/$*.vcd.part $(POWER_DIR)/$*.vcd

.INTERMEDIATE: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window).vcd)

# Power of one window at both corners
# Both corners are one recipe on the same dump, which make removes only after the recipe ends.
# $(1) corner
power_env = POWER_LIBS="$(POWER_LIBS_$(1))" POWER_CORNER=$(1) POWER_NETLIST=$(POWER_NETLIST) \
  POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=dte_tb/dut

# $(1) window, $(2) corner
define power_run
	read -r from to from_ps <<< "$(call window_of,$(1))"; \
	$(call power_env,$(2)) POWER_VCD=$(POWER_DIR)/$(1).vcd POWER_FROM_NS=$$from POWER_TO_NS=$$to \
	  POWER_RESULT=$(POWER_DIR)/$(1)_$(2).power $(POWER_PNR) checks/power_idle.tcl \
	  > $(POWER_DIR)/$(1)_$(2)_power.log 2>&1 || { tail -20 $(POWER_DIR)/$(1)_$(2)_power.log; exit 1; }
endef

$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/%_$(corner).power): $(POWER_DIR)/%.vcd $(POWER_DIR)/inputs.txt \
  $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) checks/power_idle.tcl
	$(if $(POWER_PNR),,$(error POWER_PNR is not set: include tools/power.mk))
	$(foreach corner,$(POWER_CORNERS),$(call power_run,$*,$(corner));)

# Windows in the order that the judge and the table take them
POWER_WINDOWS := quiet traffic load
power_results = $(foreach corner,$(POWER_CORNERS),\
  --corner $(corner) $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_$(corner).power)) \
  --unknown $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_unknown.txt)
power_judge = python3 checks/power_idle.py judge --ratio-max $(IDLE_RATIO_MAX) --annotation-min $(ANNOTATION_MIN) \
  --unknown-max $(UNKNOWN_SHARE_MAX)

power-idle: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_unknown.txt \
  $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(window)_$(corner).power))
	$(power_judge) $(power_results) | tee $(POWER_DIR)/power_idle.txt; exit $${PIPESTATUS[0]}

# Table of every window at both corners, SRAM estimates and unknown nets included
POWER_REVISION ?= base

power-table: power-idle
	python3 checks/power_idle.py table --revision "$(POWER_REVISION)" --seed $(POWER_SEED) --limits $(POWER_LIMITS) \
	  --ratio-max $(IDLE_RATIO_MAX) $(power_results) --out $(POWER_DIR)/power_table.rst
	cat $(POWER_DIR)/power_table.rst

# The same windows from a second seed, which draws other start values for the registers without
# reset and other SRAM contents, in a folder of its own
POWER_SECOND_SEED := 2

.PHONY: power-table-second-seed

power-table-second-seed:
	$(MAKE) power-table POWER_SEED=$(POWER_SECOND_SEED) POWER_DIR=$(POWER_DIR)/seed_$(POWER_SECOND_SEED)

# The check must reject an activity dump that names too few nets, views of another corner than the
# run's, an idle power above the limit at one corner only, whichever is named first, results of
# another corner than claimed, a gate-level run whose window opens elsewhere, and an SRAM without
# an estimate.
POWER_UNKNOWN_CASES := --unknown $(foreach window,quiet traffic load,tests/cases/power_unknown_$(window).txt)

power-idle-bad: $(POWER_NETLIST) $(POWER_SPEF) checks/power_idle.tcl
	mkdir -p $(POWER_DIR)/bad
	$(call power_env,SS) POWER_VCD=tests/cases/power_sparse.vcd POWER_FROM_NS=0 POWER_TO_NS=100 \
	  POWER_RESULT=$(POWER_DIR)/bad/sparse.power $(POWER_PNR) checks/power_idle.tcl \
	  > $(POWER_DIR)/bad/sparse_power.log 2>&1 || { tail -20 $(POWER_DIR)/bad/sparse_power.log; exit 1; }
	! $(power_judge) --corner SS tests/cases/power_ratio_load.txt $(POWER_DIR)/bad/sparse.power \
	  tests/cases/power_ratio_load.txt $(POWER_UNKNOWN_CASES) > $(POWER_DIR)/bad/sparse.txt
	grep "FAIL annotation_traffic_SS" $(POWER_DIR)/bad/sparse.txt
	! $(call power_env,SS) POWER_CORNER=TT POWER_VCD=tests/cases/power_sparse.vcd POWER_FROM_NS=0 POWER_TO_NS=100 \
	  POWER_RESULT=$(POWER_DIR)/bad/views.power $(POWER_PNR) checks/power_idle.tcl > $(POWER_DIR)/bad/views_power.log 2>&1
	grep "is a view of corner SS, and the run is at TT" $(POWER_DIR)/bad/views_power.log
	! $(power_judge) --corner SS tests/cases/power_ratio_idle.txt tests/cases/power_ratio_idle.txt \
	  tests/cases/power_ratio_load.txt $(POWER_UNKNOWN_CASES) > $(POWER_DIR)/bad/ratio.txt
	grep "FAIL idle_ratio" $(POWER_DIR)/bad/ratio.txt
	! grep "FAIL annotation" $(POWER_DIR)/bad/ratio.txt
	! $(power_judge) --corner TT tests/cases/power_corner_idle_TT.txt tests/cases/power_corner_idle_TT.txt \
	  tests/cases/power_corner_load_TT.txt --corner SS tests/cases/power_ratio_idle.txt tests/cases/power_ratio_idle.txt \
	  tests/cases/power_ratio_load.txt $(POWER_UNKNOWN_CASES) > $(POWER_DIR)/bad/corner.txt
	grep "FAIL idle_ratio: at SS" $(POWER_DIR)/bad/corner.txt
	! $(power_judge) --corner TT tests/cases/power_ratio_idle.txt tests/cases/power_ratio_idle.txt \
	  tests/cases/power_corner_load_TT.txt $(POWER_UNKNOWN_CASES) > $(POWER_DIR)/bad/corner_label.txt
	grep "FAIL judge: .* holds results of corner SS" $(POWER_DIR)/bad/corner_label.txt
	! $(power_judge) --corner SS tests/cases/power_ratio_load.txt tests/cases/power_ratio_load.txt \
	  tests/cases/power_ratio_load.txt --unknown tests/cases/power_unknown_quiet.txt tests/cases/power_unknown_high.txt \
	  tests/cases/power_unknown_load.txt > $(POWER_DIR)/bad/unknown.txt
	grep "FAIL unknown_traffic" $(POWER_DIR)/bad/unknown.txt
	! $(power_judge) --corner SS tests/cases/power_ratio_load.txt tests/cases/power_ratio_load.txt \
	  tests/cases/power_ratio_load.txt --unknown tests/cases/power_unknown_quiet.txt tests/cases/power_unknown_quiet.txt \
	  tests/cases/power_unknown_load.txt > $(POWER_DIR)/bad/unknown_window.txt
	grep "FAIL judge: .* not of traffic" $(POWER_DIR)/bad/unknown_window.txt
	! python3 checks/power_idle.py confirm quiet tests/cases/power_window_sim.txt \
	  --windows tests/cases/power_window.txt --saif tests/cases/power_window.txt \
	  --unknown-out $(POWER_DIR)/bad/window_unknown.txt > $(POWER_DIR)/bad/window.txt
	grep "FAIL confirm" $(POWER_DIR)/bad/window.txt
	! python3 checks/power_idle.py table --revision bad --limits tests/cases/power_limits_sram.toml \
	  --ratio-max $(IDLE_RATIO_MAX) \
	  --corner TT tests/cases/power_corner_idle_TT.txt tests/cases/power_corner_idle_TT.txt \
	  tests/cases/power_corner_load_TT.txt --corner SS tests/cases/power_ratio_idle.txt \
	  tests/cases/power_ratio_idle.txt tests/cases/power_ratio_load.txt $(POWER_UNKNOWN_CASES) \
	  --out $(POWER_DIR)/bad/table.rst > $(POWER_DIR)/bad/table.txt
	grep "FAIL table: .*fakeregfile_128x64" $(POWER_DIR)/bad/table.txt

# SLVT share of the standard cells
slvt: $(POWER_NETLIST)
	python3 checks/cells.py slvt $(POWER_NETLIST) $(addprefix --lef ,$(POWER_CELL_LEFS)) --limit $(SLVT_SHARE_MAX)

slvt-bad:
	mkdir -p $(POWER_DIR)/bad
	! python3 checks/cells.py slvt tests/cases/slvt_heavy.v $(addprefix --lef ,$(POWER_CELL_LEFS)) \
	  --limit $(SLVT_SHARE_MAX) > $(POWER_DIR)/bad/slvt.txt
	grep "FAIL slvt_share" $(POWER_DIR)/bad/slvt.txt

# Outline and utilization of the core
outline: $(POWER_DEF)
	python3 checks/cells.py outline $(POWER_DEF) $(addprefix --lef ,$(POWER_CELL_LEFS)) --aspect $(OUTLINE_ASPECT)

outline-bad:
	mkdir -p $(POWER_DIR)/bad
	! python3 checks/cells.py outline tests/cases/outline_tall.def $(addprefix --lef ,$(POWER_CELL_LEFS)) \
	  --aspect $(OUTLINE_ASPECT) > $(POWER_DIR)/bad/outline.txt
	grep "FAIL outline_long_edges" $(POWER_DIR)/bad/outline.txt
	! grep "FAIL outline_aspect" $(POWER_DIR)/bad/outline.txt
