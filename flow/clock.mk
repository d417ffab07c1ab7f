# Clock tree tables of a final layout
# make clock-table PNR_DIR=... CLOCK_DIR=... serves the base layout and the final revision's alike.

CLOCK_DIR ?= build/clock
CLOCK_CORNERS := SS FF
CLOCK_RUN = $(PNR_ENV) $(PNR_BATCH)
CLOCK_CHECK = $(PYTHON) checks/clock_table.py

.PHONY: clock-table clock-table-compare clock-table-bad

clock-table: $(CLOCK_DIR)/clock_table.rst

# Layout content stamps, kept in the table folder as for the views
clock_layout = $(patsubst %,$(CLOCK_DIR)/layout/%.sha256,$(1))

$(CLOCK_DIR)/layout/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@test -f $(PNR_DIR)/$* || { echo "$(PNR_DIR)/$* is missing: build the final layout first"; exit 1; }
	@new=$@.new.$$$$; sha256sum < $(PNR_DIR)/$* | cut -d' ' -f1 > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# One corner a session
$(CLOCK_DIR)/clock_%.tsv: $(call clock_layout,6_final.odb 6_final.spef) \
  $(call stamps,flow/clock_table.tcl flow/settings.tcl flow/guards.tcl $(PNR_SDC) constraints/dte_common.sdc)
	mkdir -p $(CLOCK_DIR)/logs
	CLOCK_CORNER=$* CLOCK_TABLE=$@ $(CLOCK_RUN) $(PNR_LOG_OPTION) $(CLOCK_DIR)/logs/clock_$*.log flow/clock_table.tcl \
	  > /dev/null || { rm -f $@; tail -5 $(CLOCK_DIR)/logs/clock_$*.log; exit 1; }
	test -s $@

$(CLOCK_DIR)/clock_table.rst: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/clock_$(corner).tsv) \
  $(call stamps,checks/clock_table.py)
	$(CLOCK_CHECK) format $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/clock_$(corner).tsv) -o $@
	cat $@

# Final revision against the base
# The ECO keeps every tree cell in place and hangs one flop on an existing leaf, whose net is rerouted
# together with signal nets nearby. The flop's clock pin (0.43 fF) and up to 10 um of leaf wire add
# about 2 fF, which delays a BUFx12f leaf by about 1 ps at the slow corner (0.46 ps per fF), and the
# coupling of rerouted neighbours moves other leaves by less. The tolerance allows three times that
# and is a tenth of the tree's 30 ps skew target. A branch may gain CLOCK_EXTRA_SINKS registers.
CLOCK_BASE_DIR ?= build/clock/base
CLOCK_FINAL_DIR ?= build/clock/final
CLOCK_BASE_PNR ?= $(PNR_DIR)
CLOCK_FINAL_PNR ?= $(ECO_PNR_DIR)
CLOCK_EXTRA_SINKS ?= 1
CLOCK_TOLERANCE ?= 3.0
CLOCK_COMPARE = $(CLOCK_CHECK) compare --extra-sinks $(CLOCK_EXTRA_SINKS) --tolerance $(CLOCK_TOLERANCE)

clock-table-compare:
	$(MAKE) clock-table PNR_DIR=$(CLOCK_BASE_PNR) CLOCK_DIR=$(CLOCK_BASE_DIR)
	$(MAKE) clock-table PNR_DIR=$(CLOCK_FINAL_PNR) CLOCK_DIR=$(CLOCK_FINAL_DIR)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(CLOCK_COMPARE) --base $(CLOCK_BASE_DIR)/clock_$$corner.tsv --final $(CLOCK_FINAL_DIR)/clock_$$corner.tsv \
	    || status=1; \
	done; \
	exit $$status

# The check on tables of its own: it must pass a consistent pair and stop each broken one with its
# own message.
CLOCK_CASES := tests/cases/clock_table
CLOCK_CASE_DIR := $(CLOCK_DIR)/cases

clock-table-bad:
	mkdir -p $(CLOCK_CASE_DIR)
	$(CLOCK_COMPARE) --base $(CLOCK_CASES)_base_SS.tsv --final $(CLOCK_CASES)_final_SS.tsv > $(CLOCK_CASE_DIR)/final.log
	$(CLOCK_CHECK) format $(CLOCK_CASES)_base_SS.tsv $(CLOCK_CASES)_base_FF.tsv -o $(CLOCK_CASE_DIR)/base.rst
	grep -q "^   core_clk u_copy_gate.u_icg FF .* 3480 " $(CLOCK_CASE_DIR)/base.rst
	! $(CLOCK_COMPARE) --base $(CLOCK_CASES)_base_SS.tsv --final $(CLOCK_CASES)_lost_sinks_SS.tsv \
	  > $(CLOCK_CASE_DIR)/lost_sinks.log
	grep -q "core_clk u_copy_gate.u_icg: register_sinks 3480 -> 3476, allowed 0 to 1 more" \
	  $(CLOCK_CASE_DIR)/lost_sinks.log
	! $(CLOCK_COMPARE) --base $(CLOCK_CASES)_base_SS.tsv --final $(CLOCK_CASES)_moved_SS.tsv \
	  > $(CLOCK_CASE_DIR)/moved.log
	grep -q "core_clk u_log_gate.u_icg: late_max 249.2 -> 254.0 ps, moved +4.8 beyond 3.0" $(CLOCK_CASE_DIR)/moved.log
	! grep -q "u_copy_gate\|rest" $(CLOCK_CASE_DIR)/moved.log
	! $(CLOCK_COMPARE) --base $(CLOCK_CASES)_base_SS.tsv --final $(CLOCK_CASES)_garbled_SS.tsv \
	  > $(CLOCK_CASE_DIR)/garbled.log 2>&1
	grep -q "clock_table_garbled_SS.tsv:14: 12 fields, expected 23" $(CLOCK_CASE_DIR)/garbled.log
	! $(CLOCK_COMPARE) --base $(CLOCK_CASES)_base_SS.tsv --final $(CLOCK_CASES)_unbalanced_SS.tsv \
	  > $(CLOCK_CASE_DIR)/unbalanced.log 2>&1
	grep -q "core_clk buffers is 332 but its branches hold 331" $(CLOCK_CASE_DIR)/unbalanced.log
	! $(CLOCK_CHECK) format $(CLOCK_CASES)_base_SS.tsv $(CLOCK_CASES)_final_FF.tsv \
	  > $(CLOCK_CASE_DIR)/mixed.log 2>&1
	grep -q "core_clk all register_sinks differs between corners" $(CLOCK_CASE_DIR)/mixed.log
	! $(CLOCK_CHECK) format $(CLOCK_CASES)_base_SS.tsv $(CLOCK_CASES)_missing_FF.tsv \
	  > $(CLOCK_CASE_DIR)/missing.log 2>&1
	grep -q "cannot read tests/cases/clock_table_missing_FF.tsv" $(CLOCK_CASE_DIR)/missing.log
	@echo "the clock table check passed the consistent pair and stopped every broken table"

# The script on the layout with its tree broken in memory: a register off the tree, and a logic
# gate on a leaf clock net. Each run must stop with its own error and write no table.
CLOCK_LAYOUT_CASES := lost_register:"is no sink of any clock tree" foreign_cell:"which is no tree cell"

.PHONY: clock-table-layout-bad
clock-table-layout-bad: $(call clock_layout,6_final.odb 6_final.spef)
	mkdir -p $(CLOCK_CASE_DIR)
	for case in $(CLOCK_LAYOUT_CASES); do \
	  IFS=: read name message <<< "$$case"; \
	  ! CLOCK_CORNER=SS CLOCK_TABLE=$(CLOCK_CASE_DIR)/$$name.tsv CLOCK_CASE=$(CLOCK_CASES)_$$name.tcl \
	    $(CLOCK_RUN) $(PNR_LOG_OPTION) $(CLOCK_CASE_DIR)/$$name.log flow/clock_table.tcl > /dev/null || exit 1; \
	  grep -q "$$message" $(CLOCK_CASE_DIR)/$$name.log || exit 1; \
	  test ! -e $(CLOCK_CASE_DIR)/$$name.tsv || exit 1; \
	done
	@echo "the clock table script stopped on every broken tree"
