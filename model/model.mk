# Murphi protocol models (run outside CI)

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= gcc
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Each run: name, model, edit applied to a copy of the model, expected result.
# "pass" means no error; anything else is the exact error the run must end with.
# The plan runs switch one fix off and must reproduce its counterexample.
MODEL_RUNS :=
model_comma := ,

define model_run
MODEL_RUNS += $(MODEL_DIR)/$(1).result

$(MODEL_DIR)/$(1).result: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed '$(3)' model/$(2).m > $(MODEL_DIR)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).out 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(MODEL_DIR)/$(1).out | tail -1); \
	found=$$$$(grep -A2 'error trace for' $(MODEL_DIR)/$(1).out | sed -n '3s/^[[:space:]]*//p'); \
	if [ '$(4)' = pass ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).out && result=pass; \
	else \
	  [ $$$$status -eq 1 ] && [ "$$$$found" = '$(4)' ] && result=counterexample; \
	fi; \
	printf '%-28s %-15s %10s states %5s s  %s\n' $(1) "$$$${result:-FAILED}" "$$$${states:-?}" $$$$seconds "$$$${found:-no error}" \
	  > $(MODEL_DIR)/$(1).result.tmp; \
	if [ -z "$$$$result" ]; then cat $(MODEL_DIR)/$(1).result.tmp; exit 1; fi; \
	mv $(MODEL_DIR)/$(1).result.tmp $$@
endef

# line model
$(eval $(call model_run,line_final,line,,pass))
$(eval $(call model_run,line_base,line,s/FINAL_REVISION : true/FINAL_REVISION : false/,pass))
$(eval $(call model_run,line_plan_countdown,line,s/FINAL_REVISION : true/FINAL_REVISION : false/;s/FIX_COUNTDOWN : true/FIX_COUNTDOWN : false/,invariant "every write is copied or leaves its page dirty" failed))
$(eval $(call model_run,line_plan_write_order,line,s/FIX_HOST_PASS : true/FIX_HOST_PASS : false/,deadlock))
$(eval $(call model_run,line_plan_page_release,line,s/FIX_KEEP_PAGE : true/FIX_KEEP_PAGE : false/,invariant "final pass copies every write to a page it has not passed" failed))
$(eval $(call model_run,line_plan_restart_wait,line,s/FIX_RESTART_WAIT : true/FIX_RESTART_WAIT : false/,invariant "final pass copies every write to a page it has not passed" failed))
$(eval $(call model_run,line_plan_queued_page,line,s/FIX_QUEUE_RESTART : true/FIX_QUEUE_RESTART : false/,invariant "final pass copies every write to a page it has not passed" failed))
$(eval $(call model_run,line_check_recall_wait,line,s/since_fall = C/true/g,invariant "final pass copies every write to a page it has not passed" failed))
$(eval $(call model_run,line_check_order,line,/rule "restart from line 0"/$(model_comma)/^end;/ s/next_index := 0/next_index := 1/,line out of order))

# bank model
$(eval $(call model_run,bank,bank,,pass))
$(eval $(call model_run,bank_plan_priority,bank,s/FIX_STARVATION_GUARD : true/FIX_STARVATION_GUARD : false/,invariant "the scan gets a RAM slot within the bound" failed))
$(eval $(call model_run,bank_check_flush,bank,/^      \(device\|host\)_filter.valid := false;$$$$/d;/^      undefine \(device\|host\)_filter.page;$$$$/d,invariant "a filter entry only for a page that is set or on its way" failed))
$(eval $(call model_run,bank_check_queue,bank,s/QUEUE_DEPTH : 6;/QUEUE_DEPTH : 5;/,set queue overflow))

.PHONY: model
model: $(MODEL_RUNS)
	@cat $(MODEL_RUNS)
