# Simulator command of the scan shift check, run in the check's folder on its source list
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SIM = $(SIM) sim -f sources.f --top scan_shift_tb -nospecify \
  --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS)
