# Four-state reset check of dte_top on the RTL and on a netlist

RESET_X_DIR := build/reset_x
RESET_X_TB := tb/dte_reset_x_tb.sv
RESET_X_CASES := core cxl both core_mid cxl_mid
RESET_X_SECONDS ?= 300
RESET_X_MACROS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
RESET_X_NETLIST ?= build/pnr/6_final.v

# Cell models of the kit, in RVT only. Other threshold flavors share their function, so their
# run-time copies are made by renaming the RVT modules.
RESET_X_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
RESET_X_CELLS := $(addprefix $(RESET_X_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
RESET_X_FLAVORS := $(RESET_X_DIR)/cells_L.v $(RESET_X_DIR)/cells_SL.v

# Passes only with exit code 0 and a PASS line for every case
reset_x_passed = ( test "$$(cat $(1).status)" = 0 \
  $(foreach name,$(RESET_X_CASES),&& grep -q '^RESET_X $(name) PASS' $(1)) )

# The bench's own lines, or the end of the log where it printed none
define reset_x_report
	if grep -q 'RESET_X' $(1); then grep 'RESET_X' $(1) | head -40; else tail -20 $(1); fi
	@echo "exit code $$(cat $(1).status)"
endef

.PHONY: reset-x reset-x-netlist reset-x-bad

$(RESET_X_DIR)/cells_%.v: $(RESET_X_CELLS)
	mkdir -p $(RESET_X_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(RESET_X_CELLS) > $@

# The RTL needs only the kit's clock gate cell
reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_TB) $(RTL_FILES) $(RESET_X_MACROS) \
	  $(RESET_X_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(RESET_X_DIR)/rtl.f
	$(call reset_x_simulate,$(RESET_X_DIR)/rtl.f,$(RESET_X_DIR)/rtl.log,)
	$(call reset_x_report,$(RESET_X_DIR)/rtl.log)
	$(call reset_x_passed,$(RESET_X_DIR)/rtl.log)

reset-x-netlist: $(RESET_X_FLAVORS)
	test -f $(RESET_X_NETLIST) || { echo "reset-x-netlist: no netlist $(RESET_X_NETLIST)"; exit 1; }
	printf '%s\n' $(RESET_X_TB) $(RESET_X_NETLIST) $(RESET_X_MACROS) $(RESET_X_CELLS) $(RESET_X_FLAVORS) \
	  > $(RESET_X_DIR)/netlist.f
	$(call reset_x_simulate,$(RESET_X_DIR)/netlist.f,$(RESET_X_DIR)/netlist.log,$(RESET_X_NETLIST_OPTIONS))
	$(call reset_x_report,$(RESET_X_DIR)/netlist.log)
	$(call reset_x_passed,$(RESET_X_DIR)/netlist.log)

# The bad input must fail the check, and on both of its faults
reset-x-bad:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_TB) tests/cases/reset_x_bad_top.sv > $(RESET_X_DIR)/bad.f
	$(call reset_x_simulate,$(RESET_X_DIR)/bad.f,$(RESET_X_DIR)/bad.log,)
	$(call reset_x_report,$(RESET_X_DIR)/bad.log)
	! $(call reset_x_passed,$(RESET_X_DIR)/bad.log)
	grep -q 'RESET_X core: cs_valid is unknown' $(RESET_X_DIR)/bad.log
	grep -q 'RESET_X core: m_axi_rready is high in core reset' $(RESET_X_DIR)/bad.log
	@echo "reset-x-bad: the check fails on the bad input, as it must"
