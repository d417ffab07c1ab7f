# GDS layers that differ between two layouts of the block
# A metal-only ECO must leave every base layer equal; the metal and via layers that differ are the
# masks that the revision costs (Integration document).

MASKS_BASE ?= build/sp_lp/pnr/6_final.gds
MASKS_REVISED ?= build/eco_sp/pnr/6_final.gds
MASKS_REPORT ?= build/eco_sp/masks.txt
MASKS_DIR := build/masks
MASKS_CASE_DIR := $(MASKS_DIR)/case
MASKS_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
# The die area outline, which the GDS merge writes on the kit .lyt's DIEAREA, 235/0: the .lyp lists
# that layer without a name. A base layer.
MASKS_NAMES := 235/0=DIEAREA

MASKS_CHECK = python3 checks/masks.py --top dte_top --layers $(MASKS_LAYERS) $(addprefix --name ,$(MASKS_NAMES))

.PHONY: masks masks-case-bad masks-bad

masks:
	$(MASKS_CHECK) --base $(MASKS_BASE) --revised $(MASKS_REVISED) --report $(MASKS_REPORT)

# The tiny case: the metal-only revision passes and costs its M2 mask alone; the revision with a moved
# cell, a file without layers, an unreadable file, a missing file, a missing top cell and an unnamed
# layer each fail.
masks-case-bad:
	rm -rf $(MASKS_CASE_DIR)
	python3 tests/cases/masks_case.py --layers $(MASKS_LAYERS) $(MASKS_CASE_DIR)
	$(MASKS_CHECK) --base $(MASKS_CASE_DIR)/base.gds --revised $(MASKS_CASE_DIR)/metal.gds \
	  --report $(MASKS_CASE_DIR)/metal.txt > $(MASKS_CASE_DIR)/metal.out
	grep -x 'masks the revision costs: M2 drawing ([0-9]*/0)' $(MASKS_CASE_DIR)/metal.out
	! $(MASKS_CHECK) --base $(MASKS_CASE_DIR)/base.gds --revised $(MASKS_CASE_DIR)/cells.gds \
	  --report $(MASKS_CASE_DIR)/cells.txt > $(MASKS_CASE_DIR)/cells.out
	grep '^FAIL masks: base layer Active drawing ([0-9]*/0) differs between $(MASKS_CASE_DIR)/base.gds and' \
	  $(MASKS_CASE_DIR)/cells.out
	grep -q '^FAIL masks: base layer Gate drawing ' $(MASKS_CASE_DIR)/cells.out
	for case in empty:'has no layer' garbled:'cannot read' missing:'does not exist'; do \
	  ! $(MASKS_CHECK) --base $(MASKS_CASE_DIR)/base.gds --revised $(MASKS_CASE_DIR)/$${case%%:*}.gds \
	    --report $(MASKS_CASE_DIR)/$${case%%:*}.txt > $(MASKS_CASE_DIR)/$${case%%:*}.out || exit 1; \
	  grep "^FAIL masks: .*$${case#*:}" $(MASKS_CASE_DIR)/$${case%%:*}.out || exit 1; \
	done
	! $(MASKS_CHECK) --base $(MASKS_CASE_DIR)/base.gds --revised $(MASKS_CASE_DIR)/metal.gds --top dte_other \
	  --report $(MASKS_CASE_DIR)/top.txt > $(MASKS_CASE_DIR)/top.out
	grep '^FAIL masks: .* has no cell dte_other' $(MASKS_CASE_DIR)/top.out
	! $(MASKS_CHECK) --base $(MASKS_CASE_DIR)/base.gds --revised $(MASKS_CASE_DIR)/unnamed.gds \
	  --report $(MASKS_CASE_DIR)/unnamed.txt > $(MASKS_CASE_DIR)/unnamed.out
	grep '^FAIL masks: layer [0-9]*/0 has no name in ' $(MASKS_CASE_DIR)/unnamed.out
	@echo "masks-case-bad: the metal-only revision passes and every bad input fails, as it must"

# The all-layer ECO pair of release 1.1: cells were added and moved, so base layers differ. The
# failure must come from base layers alone.
MASKS_BAD_BASE := build/fix/pnr/6_final.gds
MASKS_BAD_REVISED := build/eco_fix/pnr/6_final.gds

masks-bad:
	for gds in $(MASKS_BAD_BASE) $(MASKS_BAD_REVISED); do \
	  test -f $$gds || { echo "masks-bad: $$gds does not exist: run make fix-final eco_fix-final first"; exit 1; }; \
	done
	mkdir -p $(MASKS_DIR)/bad
	! $(MASKS_CHECK) --base $(MASKS_BAD_BASE) --revised $(MASKS_BAD_REVISED) --report $(MASKS_DIR)/bad/masks.txt \
	  > $(MASKS_DIR)/bad/masks.out
	cat $(MASKS_DIR)/bad/masks.out
	grep -q '^FAIL masks: base layer .* differs between $(MASKS_BAD_BASE) and $(MASKS_BAD_REVISED)$$' \
	  $(MASKS_DIR)/bad/masks.out
	! grep '^FAIL' $(MASKS_DIR)/bad/masks.out | grep -v -e '^FAIL masks: base layer ' -e ' is no metal-only revision of '
	@echo "masks-bad: the all-layer ECO fails on its base layers, as it must"
