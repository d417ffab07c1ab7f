# Mutants of the release 1.1 change
# Each mutant inverts or sticks one bit of the logic that the fix adds: the armed term of each port
# register, or the AND that joins it to the port's valid. Each is applied on top of the revision's
# patched sources, and the marker edge case run (FIX_CASE_RUN) must catch it: the run ends in
# BENCH FAIL, or hangs until the time limit. A mutant that passes is a survivor and fails the
# target. The same run on the unmutated sources must pass first, so that a broken run is never taken
# for a caught mutant; a run that does not build or start fails the target too.
# Targets: fix-mutants, eco_fix-mutants, and fix-mutants-bad, in which a mutant that changes nothing
# must survive and fail the check.

FIX_MUTANTS := $(sort $(basename $(notdir $(wildcard tests/cases/fix_mutant_*.patch))))
FIX_MUTANT_BAD := tests/cases/fix_mutant_bad_comment.diff

# $(1) revision, $(2) mutant patch files (may be empty for the control run only), $(3) result folder
define fix_mutant_runs
	rm -rf $(3)
	mkdir -p $(3)
	status=0; \
	for patch_file in control $(2); do \
	  name=$$(basename $$patch_file .patch); name=$${name%.diff}; \
	  work=$(3)/$$name; \
	  mkdir -p $$work; \
	  cp -r $($(1)_SRC)/rtl $($(1)_SRC)/tb $$work/; \
	  if [ $$patch_file != control ]; then \
	    patch -d $$work -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file > $$work/patch.log 2>&1 \
	      || { echo "ERROR $$name: the mutant does not apply"; cat $$work/patch.log; status=1; continue; }; \
	  fi; \
	  printf '%s\n' $($(1)_BENCH_FILES) $($(1)_RTL_FILES) $($(1)_SRC)/tb/models/*.sv \
	    | sed "s|^$($(1)_SRC)/|$$work/|" > $$work/files.f; \
	  echo $(FIX_SIM_CELLS) >> $$work/files.f; \
	  $(call fix_simulate,$$work/files.f,$($(1)_CASE),$$work/run.log,$(3)/sim_cache); \
	  code=$$(cat $$work/run.log.status); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$work/run.log | tail -1); \
	  if [ $$patch_file = control ]; then \
	    if [ "$$code" = 0 ] && [ "$$result" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$work/run.log; then \
	      echo "control   passes, as it must"; \
	    else \
	      echo "ERROR control: the unmutated run does not pass (exit $$code), so no mutant can be judged"; \
	      tail -5 $$work/run.log; exit 1; \
	    fi; \
	  elif [ "$$code" = 124 ]; then \
	    echo "caught    $$name (the run hangs until the time limit)"; \
	  elif grep -q 'BENCH FAIL' $$work/run.log; then \
	    echo "caught    $$name: $$(grep -m1 'BENCH FAIL' $$work/run.log)"; \
	  elif [ "$$code" = 0 ] && [ "$$result" = "BENCH PASS" ]; then \
	    echo "SURVIVOR  $$name"; status=1; \
	  else \
	    echo "ERROR $$name: the run neither passed nor failed on the bench (exit $$code)"; \
	    tail -5 $$work/run.log; status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: fix-mutants eco_fix-mutants fix-mutants-bad

fix-mutants: fix-sources
	$(call fix_mutant_runs,fix,$(addprefix tests/cases/,$(addsuffix .patch,$(FIX_MUTANTS))),build/fix/mutants)
	@echo "fix-mutants: all $(words $(FIX_MUTANTS)) mutants of the change caught"

eco_fix-mutants: eco_fix-sources
	$(call fix_mutant_runs,eco_fix,$(addprefix tests/cases/,$(addsuffix .patch,$(FIX_MUTANTS))),build/eco_fix/mutants)
	@echo "eco_fix-mutants: all $(words $(FIX_MUTANTS)) mutants of the change caught"

# A mutant that changes only a comment must survive, and the check must then fail.
fix-mutants-bad: fix-sources
	! $(MAKE) --no-print-directory fix-mutant-bad-run > build/fix/mutants_bad.txt 2>&1
	grep '^SURVIVOR  fix_mutant_bad_comment' build/fix/mutants_bad.txt
	@echo "fix-mutants-bad: a mutant that changes nothing survives and fails the check, as it must"

.PHONY: fix-mutant-bad-run
fix-mutant-bad-run:
	$(call fix_mutant_runs,fix,$(FIX_MUTANT_BAD),build/fix/mutants_bad)
