# Equivalence checks of the release 1.2 revisions (targets in eco/lp.mk)

# A 1.2 routed netlist against its patched RTL, guided by the stages of its 1.1 synthesis, and
# against the routed 1.1 netlist, register by register. Both netlists hold the same scan chains.
# $(1) revision
define lp_equivalence
	$(MAKE) equivalence RTL_FILES="$($($(1)_BASE)_RTL_FILES)" EQ_NETLIST=build/$(1)/pnr/6_final.v \
	  EQ_DIR=build/$(1)/eq EQ_STAGES=build/$($(1)_BASE)/syn/stages
	$(MAKE) equivalence-netlists EQ_GOLDEN=build/$($(1)_BASE)/pnr/6_final.v EQ_NETLIST=build/$(1)/pnr/6_final.v \
	  EQ_DIR=build/$(1)/eq_netlist
endef

.PHONY: equivalence-netlists

equivalence-netlists: $(EQ_GOLDEN) $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_GOLDEN) $(EQ_DIR)/in/golden.v
	cp $(EQ_NETLIST) $(EQ_DIR)/in/candidate.v
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|" \
	  -e "s|@IGNORED@|$(subst $(space),$(comma)$(space),$(strip $(EQ_PHYSICAL)))|" \
	  -e "s|@BUDGET_S@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	  tools/eqcheck/netlists.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# Equivalence of two netlists must pass a swap of flavours and stop a swap of function. The placed
# netlist of CI stands in for both.
EQ_CASE_DIR := build/lp/eq_cases
EQ_CASE_NETLIST ?= $(PNR_DIR)/4_place.v

.PHONY: equivalence-netlists-bad

equivalence-netlists-bad: $(EQ_CASE_NETLIST)
	mkdir -p $(EQ_CASE_DIR)
	sed -E 's/\b(AND2x2|OR2x2|INVx1|BUFx2)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' $(EQ_CASE_NETLIST) > $(EQ_CASE_DIR)/flavours.v
	! cmp -s $(EQ_CASE_NETLIST) $(EQ_CASE_DIR)/flavours.v
	$(MAKE) equivalence-netlists EQ_GOLDEN=$(EQ_CASE_NETLIST) EQ_NETLIST=$(EQ_CASE_DIR)/flavours.v \
	  EQ_DIR=$(EQ_CASE_DIR)/flavours > $(EQ_CASE_DIR)/flavours.log 2>&1 || { tail -5 $(EQ_CASE_DIR)/flavours.log; exit 1; }
	awk '/ AND2x2_ASAP7_75t_R / && !done { sub(/ AND2x2_ASAP7_75t_R /, " OR2x2_ASAP7_75t_R "); done = 1 } { print }' \
	  $(EQ_CASE_NETLIST) > $(EQ_CASE_DIR)/function.v
	test $$(cmp -l $(EQ_CASE_NETLIST) $(EQ_CASE_DIR)/function.v | wc -l) -gt 0
	! $(MAKE) equivalence-netlists EQ_GOLDEN=$(EQ_CASE_NETLIST) EQ_NETLIST=$(EQ_CASE_DIR)/function.v \
	  EQ_DIR=$(EQ_CASE_DIR)/function > $(EQ_CASE_DIR)/function.log 2>&1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_CASE_DIR)/function.log || { tail -5 $(EQ_CASE_DIR)/function.log; exit 1; }
	@echo "equivalence-netlists-bad: a flavour swap passes and a changed gate fails, as they must"
