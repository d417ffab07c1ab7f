# Workload at smaller IN_FLIGHT sizes, against the entry loop of the specification
# $(in_flight_simulate) comes from tools/in_flight.mk.

IN_FLIGHT_DIR := build/in_flight
IN_FLIGHT_SIZES := 34 35
IN_FLIGHT_LOOP := 4
IN_FLIGHT_SECONDS ?= 900
IN_FLIGHT_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
IN_FLIGHT_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: in-flight in-flight-bad

# Each size runs on a copy of the RTL whose top has that IN_FLIGHT as its default, since the bench
# instantiates dte_top without parameters. The copy must differ from the RTL in that line alone.
in-flight:
	$(if $(in_flight_simulate),,$(error in_flight_simulate is not set: include tools/in_flight.mk))
	status=0; \
	for size in $(IN_FLIGHT_SIZES); do \
	  dir=$(IN_FLIGHT_DIR)/size_$$size; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sed 's/^\( *parameter int IN_FLIGHT *= *\)36,$$/\1'$$size',/' rtl/dte_top.sv > $$dir/dte_top.sv; \
	  test "$$(diff rtl/dte_top.sv $$dir/dte_top.sv | grep -c '^>')" = 1 \
	    || { echo "FAIL in_flight_$$size: IN_FLIGHT's default line of rtl/dte_top.sv was not found"; exit 1; }; \
	  printf '%s\n' $(IN_FLIGHT_BENCH_FILES) $(filter-out rtl/dte_top.sv,$(RTL_FILES)) $$dir/dte_top.sv \
	    $(IN_FLIGHT_MODELS) > $$dir/files.f; \
	  $(call in_flight_simulate,$$dir/files.f,$$dir/workload.log); \
	  python3 checks/in_flight.py $$dir/workload.log --size $$size --loop $(IN_FLIGHT_LOOP) \
	    --status $$dir/workload.log.status || status=1; \
	done; \
	exit $$status

# The check must reject a run that copies at full rate with too few entries, and one that failed.
in-flight-bad:
	mkdir -p $(IN_FLIGHT_DIR)/bad
	! python3 checks/in_flight.py tests/cases/in_flight_full_rate.txt --size 34 --loop $(IN_FLIGHT_LOOP) \
	  > $(IN_FLIGHT_DIR)/bad/full_rate.txt
	grep -q "FAIL in_flight_34: copy rate 100.00% at IN_FLIGHT 34, expected 94.44%" $(IN_FLIGHT_DIR)/bad/full_rate.txt
	! python3 checks/in_flight.py tests/cases/in_flight_failed.txt --size 35 --loop $(IN_FLIGHT_LOOP) \
	  > $(IN_FLIGHT_DIR)/bad/failed.txt
	grep -q "FAIL in_flight_35: the bench did not pass" $(IN_FLIGHT_DIR)/bad/failed.txt
	@echo "the IN_FLIGHT check stopped both bad runs"
