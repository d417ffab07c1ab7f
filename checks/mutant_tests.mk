# Tests for the sign-off command's surviving mutants
# Each run patches its own copy of rtl and tb, so the revisions' shared source folders are left
# alone while other targets use them.

include tools/mutant_tests.mk

MUTANT_TESTS_DIR ?= build/mt
MUTANT_TEST_BAD := tests/cases/mutant_bad_comment.diff

# Revisions: their patches, the folder that their file lists name, the RTL and the design's bench
mutant_dte_PATCHES :=
mutant_dte_SRC := .
mutant_dte_RTL = $(RTL_FILES)
mutant_dte_BENCH := tb/dte_ref_pkg.sv tb/dte_tb.sv
mutant_eco_PATCHES := $(ECO_PATCHES)
mutant_eco_SRC := $(ECO_SRC)
mutant_eco_RTL = $(ECO_RTL_FILES)
mutant_eco_BENCH = $(ECO_BENCH_FILES)
mutant_fix_PATCHES = $(fix_PATCHES)
mutant_fix_SRC := $(fix_SRC)
mutant_fix_RTL = $(fix_RTL_FILES)
mutant_fix_BENCH = $(fix_BENCH_FILES)
mutant_eco_fix_PATCHES = $(eco_fix_PATCHES)
mutant_eco_fix_SRC := $(eco_fix_SRC)
mutant_eco_fix_RTL = $(eco_fix_RTL_FILES)
mutant_eco_fix_BENCH = $(eco_fix_BENCH_FILES)

# Tests: top, files of the design's bench that it takes, its own files, plusargs, revisions, mutants,
# and mutants that no port can show (UNSEEN). An unseen mutant's run must pass with the port trace of
# the unmutated run, which the bench prints.
gate_TOP := dte_gate_tb
gate_TAKES := dte_ref_pkg.sv dte_tb.sv
gate_FILES := tests/bench/dte_gate_tb.sv
gate_PLUSARGS := +test=rearm +seed=13
gate_REVISIONS := fix eco_fix
gate_MUTANTS := mutant_log_gate_enable_stuck1 mutant_host_enable_stuck1

queue_TOP := dte_directed_tb
queue_TAKES := dte_ref_pkg.sv
queue_FILES := tests/bench/dte_directed_tb.sv
queue_PLUSARGS := +case=queue_merge
queue_REVISIONS := dte eco fix eco_fix
queue_MUTANTS := mutant_bank_entry_match_stuck1

claim_TOP := dte_directed_tb
claim_TAKES := dte_ref_pkg.sv
claim_FILES := tests/bench/dte_directed_tb.sv
claim_PLUSARGS := +case=claim_order
claim_REVISIONS := dte eco fix eco_fix
claim_MUTANTS := mutant_claim_open_request_stuck1

# The claim-queue wait mutant moves only the cycle in which the next page is offered, and that always
# falls inside the copy of the page before
countdown_TOP := dte_directed_tb
countdown_TAKES := dte_ref_pkg.sv
countdown_FILES := tests/bench/dte_directed_tb.sv
countdown_PLUSARGS := +case=claim_countdown
countdown_REVISIONS := dte eco fix eco_fix
countdown_MUTANTS :=
countdown_UNSEEN := mutant_claim_queue_wait_bit2

MUTANT_TESTS := gate queue claim countdown

# $(1) revision, $(2) test, $(3) mutant patch files, $(4) result folder, $(5) unseen mutant patch files
define mutant_test_runs
	mkdir -p $(4)
	status=0; \
	for patch_file in control $(3) $(5); do \
	  name=$$(basename $$patch_file .patch); name=$${name%.diff}; \
	  label="$(1) $(2) $$name"; \
	  work=$(4)/$(1)_$(2)_$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp -r rtl tb $$work/; \
	  for release_patch in $(mutant_$(1)_PATCHES); do \
	    patch -d $$work -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$release_patch > $$work/patch.log 2>&1 \
	      || { echo "ERROR $$label: $$release_patch does not apply"; cat $$work/patch.log; exit 1; }; \
	  done; \
	  if [ $$patch_file != control ]; then \
	    patch -d $$work -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file > $$work/patch.log 2>&1 \
	      || { echo "ERROR $$label: the mutant does not apply"; cat $$work/patch.log; status=1; continue; }; \
	  fi; \
	  printf '%s\n' $(filter $(addprefix %/,$($(2)_TAKES)),$(mutant_$(1)_BENCH)) $(mutant_$(1)_RTL) \
	    tb/models/*.sv | sed -E "s|^($(mutant_$(1)_SRC)/)?|$$work/|" > $$work/files.f; \
	  printf '%s\n' $($(2)_FILES) $(FIX_SIM_CELLS) >> $$work/files.f; \
	  $(call bench_simulate,$$work/files.f,$($(2)_TOP),$($(2)_PLUSARGS),$$work/run.log,$(MUTANT_TESTS_DIR)/sim_cache); \
	  code=$$(cat $$work/run.log.status); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$work/run.log | tail -1); \
	  trace=$$(grep -m1 '^port trace' $$work/run.log); \
	  if [ $$patch_file = control ]; then \
	    if [ "$$code" = 0 ] && [ "$$result" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$work/run.log; then \
	      echo "control   $(1) $(2) passes, as it must"; \
	      control_trace=$$trace; \
	    else \
	      echo "ERROR control $(1) $(2): the unmutated run does not pass (exit $$code), so no mutant can be judged"; \
	      tail -5 $$work/run.log; exit 1; \
	    fi; \
	  elif case " $(5) " in *" $$patch_file "*) true;; *) false;; esac; then \
	    if [ "$$code" != 0 ] || [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$work/run.log; then \
	      echo "ERROR $$label: the bench fails on a mutant that no port was to show (exit $$code)"; \
	      tail -5 $$work/run.log; status=1; \
	    elif [ -z "$$trace" ] || [ "$$trace" != "$$control_trace" ]; then \
	      echo "ERROR $$label: the port trace differs from the unmutated run's, so a port shows the mutant"; \
	      status=1; \
	    else \
	      echo "unseen    $$label: passes with the unmutated run's $$trace"; \
	    fi; \
	  elif [ "$$code" = 124 ]; then \
	    echo "caught    $$label (the run hangs until the time limit)"; \
	  elif grep -q 'BENCH FAIL' $$work/run.log; then \
	    echo "caught    $$label: $$(grep -m1 'BENCH FAIL' $$work/run.log)"; \
	  elif [ "$$code" = 0 ] && [ "$$result" = "BENCH PASS" ]; then \
	    echo "SURVIVOR  $$label"; status=1; \
	  else \
	    echo "ERROR $$label: the run neither passed nor failed on the bench (exit $$code)"; \
	    tail -5 $$work/run.log; status=1; \
	  fi; \
	done; \
	exit $$status
endef

# One target for each test and revision. The unmutated run must pass before any mutant is judged,
# and a mutant run must end in BENCH FAIL or hang; one that passes or does not build fails it. An
# unseen mutant's run must pass and print the unmutated run's port trace.
# $(1) test, $(2) revision
define mutant_test_target
.PHONY: mutant-test-$(1)-$(2)
mutant-test-$(1)-$(2):
	$$(call mutant_test_runs,$(2),$(1),$$(addprefix tests/cases/,$$(addsuffix .patch,$$($(1)_MUTANTS))),$$(MUTANT_TESTS_DIR)/runs,$$(addprefix tests/cases/,$$(addsuffix .patch,$$($(1)_UNSEEN))))
endef

$(foreach test,$(MUTANT_TESTS),$(foreach revision,$($(test)_REVISIONS),$(eval $(call mutant_test_target,$(test),$(revision)))))

MUTANT_TEST_TARGETS := $(foreach test,$(MUTANT_TESTS),$(foreach revision,$($(test)_REVISIONS),mutant-test-$(test)-$(revision)))

.PHONY: mutant-tests mutant-tests-bad mutant-test-bad-run

# Every test runs even after a failure, and the target fails if one did
mutant-tests:
	status=0; \
	for target in $(MUTANT_TEST_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	[ $$status = 0 ] && echo "mutant-tests: every mutant caught by its test on every revision named, and every unseen one shows nothing at the ports"; \
	exit $$status

# A mutant that changes only a comment must survive, and the check must then fail.
mutant-tests-bad:
	mkdir -p $(MUTANT_TESTS_DIR)
	! $(MAKE) --no-print-directory mutant-test-bad-run > $(MUTANT_TESTS_DIR)/bad.txt 2>&1
	grep '^SURVIVOR  fix queue mutant_bad_comment' $(MUTANT_TESTS_DIR)/bad.txt
	@echo "mutant-tests-bad: a mutant that changes nothing survives and fails the check, as it must"

mutant-test-bad-run:
	$(call mutant_test_runs,fix,queue,$(MUTANT_TEST_BAD),$(MUTANT_TESTS_DIR)/bad)
