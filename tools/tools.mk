# Team tools and the rules that call them directly

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/dte_func.sdc constraints/dte_common.sdc

# Slow-corner views in read order
# RVT flops and clock gates first, since the first file sets the units, then logic in three
# flavors, and the macros' views (in ns) last.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SLOW_LIBS += $(foreach flavor,RVT LVT SLVT,\
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz)
SLOW_LIBS += $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis
SYN_DIR := build/syn
SYN_PARAMS ?=
SYN_LEAK_PRICE ?= 0.04
# Masters that a metal-only change may use; empty for a full synthesis
SYN_USE_ONLY ?=
SYN_TOP ?= dte_top
# Constraints of synthesis: the functional mode of the grade
SYN_SDC ?= constraints/dte_func.sdc

define run_synthesis
	mkdir -p $(1)
	$(SYNTH) tools/synth.tcl PLATFORM=$(PLATFORM_DIR) OUT=$(1) THREADS=$(TOOL_THREADS) \
	  "LIBS=$(SLOW_LIBS)" "RTL=$(RTL_FILES)" "PARAMS=$(2)" LEAK_PRICE=$(SYN_LEAK_PRICE) SDC=$(SYN_SDC) \
	  "USE_ONLY=$(SYN_USE_ONLY)" TOP=$(SYN_TOP) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(1)/synth.log || true
	cat $(1)/counts.txt
endef

.PHONY: synth synth-sizes equivalence

synth: $(SYN_DIR)/dte_top.v

$(SYN_DIR)/dte_top.v: $(call stamps,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk design.json)
	$(call run_synthesis,$(SYN_DIR),$(SYN_PARAMS))

# IN_FLIGHT trial sizes, as overrides of the top's parameter
SYN_SIZES ?= 40 48

synth-sizes: $(SYN_DIR)/dte_top.v $(foreach size,$(SYN_SIZES),$(SYN_DIR)/in_flight_$(size)/dte_top.v)

$(SYN_DIR)/in_flight_%/dte_top.v: $(call stamps,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk design.json)
	$(call run_synthesis,$(SYN_DIR)/in_flight_$*,IN_FLIGHT=$*)

# Equivalence of a netlist with the RTL
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below. Scan outputs leave both designs, and scan_en is held
# low. The reference's x values are the open defaults of if-chains that the registers' enables mask, so
# the netlist is held to every value of them (free). Set EQ_GOLDEN_X=dont_care where an x is real.
EQ_NETLIST ?= $(SYN_DIR)/dte_top.v
EQ_STAGES ?= $(SYN_DIR)/stages
EQ_DIR ?= $(SYN_DIR)/eq
EQ_BUDGET_S ?= 3600
EQ_GOLDEN_X ?= free

# A netlist from layout may also hold scan flops of any flavor and cells without function (taps,
# fill, decaps), which the check drops.
EQ_LIBS := $(SLOW_LIBS) $(foreach flavor,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
EQ_PHYSICAL := $(foreach flavor,R L SL,$(foreach cell,TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 \
  DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavor)))
empty :=
space := $(empty) $(empty)
comma := ,

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top dte_top $(addprefix --lib ,$(SLOW_LIBS)) --names flat --remove-port scan_out \
	  $(addprefix -G ,$(SYN_PARAMS)) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings \
	  $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_outputs.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	$(if $(EQ_STAGES),cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages)
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|" \
	  -e "s|@IGNORED@|$(subst $(space),$(comma)$(space),$(strip $(EQ_PHYSICAL)))|" -e "s|@GOLDEN_X@|$(EQ_GOLDEN_X)|" \
	  -e "s|@BUDGET_S@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	  $(if $(EQ_STAGES),,-e "/^hints:/d") tools/eqcheck/dte.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# Layout tool in batch mode; flow/flow.mk adds the stage's environment and log
PNR_BATCH = $(PNR) -no_init -threads $(PNR_THREADS) -exit
PNR_LOG_OPTION := -log
