# Scan shift simulation through every chain of the laid-out block
# $(SCAN_SHIFT_SIM) comes from tools/scan_shift.mk.

SCAN_NETLIST ?= build/pnr/6_final.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_TIMEOUT ?= 600
SCAN_SHIFT_CASES := tests/cases/scan_shift

SCAN_SHIFT_CHECK = python3 checks/scan_shift.py --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  --ram-models tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv \
  --timeout $(SCAN_SHIFT_TIMEOUT)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(if $(SCAN_SHIFT_SIM),,$(error SCAN_SHIFT_SIM is not set: include tools/scan_shift.mk))
	mkdir -p $(SCAN_SHIFT_DIR)/run
	set -o pipefail; $(SCAN_SHIFT_CHECK) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_SHIFT_DIR)/run -- $(SCAN_SHIFT_SIM) | tee $(SCAN_SHIFT_DIR)/run/report.txt

# Bad cases as module:chain file:chain whose failure the report must name. The small test
# module must pass first, so that each failure comes from its own defect.
SCAN_SHIFT_BAD := module:swapped:3 module:short:7 module:clock:14 module:foreign:12 broken:chains:9

define scan_shift_bad_case
	mkdir -p $(SCAN_SHIFT_DIR)/bad_$(1)_$(2)
	$(SCAN_SHIFT_CHECK) --netlist $(SCAN_SHIFT_CASES)_$(1).v --chains $(SCAN_SHIFT_CASES)_$(2).txt \
	  --out $(SCAN_SHIFT_DIR)/bad_$(1)_$(2) -- $(SCAN_SHIFT_SIM) > $(SCAN_SHIFT_DIR)/bad_$(1)_$(2)/report.txt; \
	  status=$$?; grep -v '^PASS' $(SCAN_SHIFT_DIR)/bad_$(1)_$(2)/report.txt; \
	  if [ $$status -ne 0 ] && grep -Eq '^FAIL chain +$(3) ' $(SCAN_SHIFT_DIR)/bad_$(1)_$(2)/report.txt; then \
	    echo "bad case $(1) $(2): failed on chain $(3) as expected"; \
	  else \
	    echo "bad case $(1) $(2): the check did not fail on chain $(3)"; exit 1; \
	  fi

endef

scan-shift-bad:
	$(if $(SCAN_SHIFT_SIM),,$(error SCAN_SHIFT_SIM is not set: include tools/scan_shift.mk))
	mkdir -p $(SCAN_SHIFT_DIR)/good_module
	set -o pipefail; $(SCAN_SHIFT_CHECK) --netlist $(SCAN_SHIFT_CASES)_module.v \
	  --chains $(SCAN_SHIFT_CASES)_chains.txt --out $(SCAN_SHIFT_DIR)/good_module -- $(SCAN_SHIFT_SIM) \
	  | tee $(SCAN_SHIFT_DIR)/good_module/report.txt | tail -1
	$(foreach case,$(SCAN_SHIFT_BAD),$(call scan_shift_bad_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case)))))
