# Hand-off views of a final layout: abstract, timing models, netlist, parasitics, constraints, GDS
# make views PNR_DIR=... VIEWS_DIR=... serves the base layout and the final revision's alike.

VIEWS_DIR ?= build/views
VIEW_DESIGN := dte_top
VIEW_CORNERS := SS TT FF
VIEW_RUN = $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) $(PNR_BATCH)

VIEW_FILES := $(VIEW_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(corner).lib) \
  $(VIEW_DESIGN).v $(VIEW_DESIGN).spef $(VIEW_DESIGN).sdc $(VIEW_DESIGN)_shift.sdc $(VIEW_DESIGN).gds

.PHONY: views views-check views-check-bad views-update

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	$(VIEW_CHECK_BUILT)
	$(VIEW_MANIFEST)

# Every revision, each from its own final layout, which must have been built: the two of release
# 1.0, the two of release 1.1 and the two of release 1.2
VIEW_REVISION ?= base
ECO_VIEWS_DIR := build/eco/views

.PHONY: views-all

views-all:
	$(MAKE) views
	$(MAKE) views PNR_DIR=$(ECO_PNR_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_REVISION=final
	$(foreach revision,$(FIX_REVISIONS) $(LP_REVISIONS),\
	  $(MAKE) views PNR_DIR=$($(revision)_PNR_DIR) VIEWS_DIR=$($(revision)_VIEWS_DIR) \
	    VIEW_REVISION=$($(revision)_VIEW_REVISION) &&) true

# Manifest
# One row a file: its content hash, the revision, the commit of the checkout (marked "modified" when
# the tree differs from it) and the run that made it, given as RUN_NAME on make's command line.
RUN_NAME ?= unrecorded
VIEW_MANIFEST = { \
  commit=$$(git rev-parse --short=12 HEAD 2>/dev/null || echo unknown); \
  git diff --quiet HEAD 2>/dev/null || commit="$$commit-modified"; \
  printf '%s\t%s\t%s\t%s\t%s\n' file sha256 revision commit run; \
  for file in $(VIEW_FILES); do \
    printf '%s\t%s\t%s\t%s\t%s\n' $$file $$(sha256sum < $(VIEWS_DIR)/$$file | cut -d' ' -f1) \
      $(VIEW_REVISION) $$commit $(RUN_NAME); \
  done; } > $(VIEWS_DIR)/manifest.tsv && cat $(VIEWS_DIR)/manifest.tsv

# Layout content stamps
# The views never rebuild the layout, which may be the base one or the final revision's. Each file of
# it is stamped by content in the views folder, without a rule that could remake it.
view_layout = $(patsubst %,$(VIEWS_DIR)/layout/%.sha256,$(1))

$(VIEWS_DIR)/layout/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@test -f $(PNR_DIR)/$* || { echo "$(PNR_DIR)/$* is missing: build the final layout first"; exit 1; }
	@new=$@.new.$$$$; sha256sum < $(PNR_DIR)/$* | cut -d' ' -f1 > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl flow/guards.tcl

# Abstract
$(VIEWS_DIR)/$(VIEW_DESIGN).lef: $(call view_layout,6_final.odb) $(call stamps,$(VIEW_SCRIPTS))
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_DIR)/logs
	VIEW_STEP=abstract $(VIEW_RUN) $(PNR_LOG_OPTION) $(VIEWS_DIR)/logs/abstract.log flow/views.tcl

# Constraints of the timing models
# A timing model writer may count an input's driving cell into the arcs, the clock ports' too, while
# the parent brings its own drivers. The models are therefore written from a copy of the functional
# constraints without set_driving_cell.
# VIEW_FUNC_SDC is the grade's functional file, which may source constraints/dte_func.sdc.
VIEW_FUNC_SDC ?= constraints/dte_func.sdc
VIEW_MODEL_SDC := $(VIEWS_DIR)/model_sdc
VIEW_MODEL_SOURCES := $(sort constraints/dte_func.sdc constraints/dte_common.sdc $(VIEW_FUNC_SDC))
VIEW_MODEL_FUNC := $(VIEW_MODEL_SDC)/$(notdir $(VIEW_FUNC_SDC))

$(VIEW_MODEL_FUNC): $(call stamps,$(VIEW_MODEL_SOURCES))
	mkdir -p $(VIEW_MODEL_SDC)
	grep -q '^[[:space:]]*set_driving_cell[[:space:]]' $(VIEW_MODEL_SOURCES)
	for source in $(VIEW_MODEL_SOURCES); do \
	  sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$source > $(VIEW_MODEL_SDC)/$$(basename $$source); \
	done
	! grep -n set_driving_cell $(VIEW_MODEL_SDC)/*.sdc || { rm -f $@; exit 1; }

# Timing models, one corner a session
$(VIEWS_DIR)/$(VIEW_DESIGN)_%.lib: $(call view_layout,6_final.odb 6_final.spef) $(VIEW_MODEL_FUNC) \
  $(call stamps,$(VIEW_SCRIPTS))
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_DIR)/logs
	VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=$(VIEW_MODEL_FUNC) \
	  $(VIEW_RUN) $(PNR_LOG_OPTION) $(VIEWS_DIR)/logs/model_$*.log flow/views.tcl

# Hand-off constraints
# Each resolved file must give exactly the constraints of its source on this layout.
VIEW_SDC_SOURCES := $(sort constraints/dte_func.sdc constraints/dte_shift.sdc constraints/dte_common.sdc $(VIEW_FUNC_SDC))
VIEW_SDC_FILES := $(VIEWS_DIR)/$(VIEW_DESIGN).sdc $(VIEWS_DIR)/$(VIEW_DESIGN)_shift.sdc
VIEW_SDC_PAIRS := func:$(VIEW_FUNC_SDC):$(VIEWS_DIR)/$(VIEW_DESIGN).sdc \
  shift:constraints/dte_shift.sdc:$(VIEWS_DIR)/$(VIEW_DESIGN)_shift.sdc

$(VIEW_SDC_FILES) &: $(call view_layout,6_final.odb 6_final.spef) $(call stamps,$(VIEW_SDC_SOURCES) $(VIEW_SCRIPTS))
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_DIR)/logs
	rm -f $(VIEW_SDC_FILES)
	VIEW_STEP=constraints VIEW_SDC=$(VIEW_FUNC_SDC) VIEW_FUNC_SDC=$(VIEW_FUNC_SDC) \
	  $(VIEW_RUN) $(PNR_LOG_OPTION) $(VIEWS_DIR)/logs/constraints.log flow/views.tcl
	status=0; \
	for pair in $(VIEW_SDC_PAIRS); do \
	  IFS=: read mode source resolved <<< "$$pair"; \
	  for side in source resolved; do \
	    VIEW_STEP=constraints_check VIEW_SDC=$${!side} VIEW_SDC_OUT=$(VIEWS_DIR)/work/$${mode}_$$side.sdc \
	      $(VIEW_RUN) $(PNR_LOG_OPTION) $(VIEWS_DIR)/logs/$${mode}_$$side.log flow/views.tcl || status=1; \
	  done; \
	  diff -q $(VIEWS_DIR)/work/$${mode}_source.sdc $(VIEWS_DIR)/work/$${mode}_resolved.sdc || status=1; \
	done; \
	if [ $$status != 0 ]; then rm -f $(VIEW_SDC_FILES); exit 1; fi

# Netlist, parasitics and GDS as the flow wrote them
$(VIEWS_DIR)/$(VIEW_DESIGN).v: $(call view_layout,6_final.v)
	cp $(PNR_DIR)/6_final.v $@

$(VIEWS_DIR)/$(VIEW_DESIGN).spef: $(call view_layout,6_final.spef)
	cp $(PNR_DIR)/6_final.spef $@

$(VIEWS_DIR)/$(VIEW_DESIGN).gds: $(call view_layout,6_final.gds)
	cp $(PNR_DIR)/6_final.gds $@

# Consistency of the views
# Clock-to-output is compared at a 20 ps clock transition and the constraints' 5 fF load.
VIEW_CHECK = $(PYTHON) checks/views.py --top $(VIEW_DESIGN) --pin-layers M4,M5 --supply-layers M8,M9 \
  --obstruction-layers M1,M2,M3,M4,M5,M6,M7 --clock-slew 20 --load 5

VIEW_CHECK_BUILT = $(VIEW_CHECK) --netlist $(VIEWS_DIR)/$(VIEW_DESIGN).v --lef $(VIEWS_DIR)/$(VIEW_DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner).lib)

views-check:
	$(VIEW_CHECK_BUILT)

# The check on small views of its own: it must pass the consistent set and stop each broken one
# with its own message.
VIEW_CASES := tests/cases/views
VIEW_CASE_LIBS = --lib SS=$(VIEW_CASES)_SS.lib --lib TT=$(VIEW_CASES)_TT.lib --lib FF=$(1)

views-check-bad:
	mkdir -p $(VIEWS_DIR)/cases
	$(VIEW_CHECK) --netlist $(VIEW_CASES).v --lef $(VIEW_CASES).lef \
	  $(call VIEW_CASE_LIBS,$(VIEW_CASES)_FF.lib) > $(VIEWS_DIR)/cases/consistent.log
	! $(VIEW_CHECK) --netlist $(VIEW_CASES).v --lef $(VIEW_CASES)_pin_missing.lef \
	  $(call VIEW_CASE_LIBS,$(VIEW_CASES)_FF.lib) > $(VIEWS_DIR)/cases/pin_missing.log
	grep -q "1 netlist ports missing in the LEF: cs_data\[1\]" $(VIEWS_DIR)/cases/pin_missing.log
	! $(VIEW_CHECK) --netlist $(VIEW_CASES).v --lef $(VIEW_CASES)_mesh_blocked.lef \
	  $(call VIEW_CASE_LIBS,$(VIEW_CASES)_FF.lib) > $(VIEWS_DIR)/cases/mesh_blocked.log
	grep -q "the LEF obstructs M8, M9, beyond" $(VIEWS_DIR)/cases/mesh_blocked.log
	! $(VIEW_CHECK) --netlist $(VIEW_CASES).v --lef $(VIEW_CASES).lef \
	  $(call VIEW_CASE_LIBS,$(VIEW_CASES)_FF_slow.lib) > $(VIEWS_DIR)/cases/fast_slow.log
	grep -q "3 outputs are not faster at FF than at TT" $(VIEWS_DIR)/cases/fast_slow.log
	@echo "the views check passed the consistent set and stopped every broken one"

# Committed copies of the abstract and the timing models
# views/ for the base, views/REVISION for the others (final, fix, final_fix)
VIEW_COMMITTED_DIR ?= $(if $(filter base,$(VIEW_REVISION)),views,views/$(VIEW_REVISION))

views-update: views
	mkdir -p $(VIEW_COMMITTED_DIR)
	cp $(VIEWS_DIR)/$(VIEW_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner).lib) \
	  $(VIEW_COMMITTED_DIR)/

# After new layouts: each revision's abstract and models copied into views/, to be committed with
# the layouts' run record before their sign-off (each layout must have been built)
VIEW_UPDATE_REVISIONS := base eco fix eco_fix lp eco_lp 1g_lp eco_1g_lp sp_lp eco_sp
base_VIEW_UPDATE :=
eco_VIEW_UPDATE = PNR_DIR=$(ECO_PNR_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_REVISION=final
eco_sp_VIEW_UPDATE = PNR_DIR=$(eco_sp_PNR_DIR) VIEWS_DIR=$(eco_sp_VIEWS_DIR) VIEW_REVISION=final_sp
$(foreach revision,fix eco_fix lp eco_lp 1g_lp eco_1g_lp sp_lp,$(eval $(revision)_VIEW_UPDATE = \
  PNR_DIR=$$($(revision)_PNR_DIR) VIEWS_DIR=$$($(revision)_VIEWS_DIR) VIEW_REVISION=$$($(revision)_VIEW_REVISION) \
  $$($(revision)_VIEW_ENV)))

.PHONY: $(addprefix views-update-,$(VIEW_UPDATE_REVISIONS))
$(addprefix views-update-,$(VIEW_UPDATE_REVISIONS)): views-update-%:
	$(MAKE) views-update $($*_VIEW_UPDATE)
