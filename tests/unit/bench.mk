BENCH_DIR := build/bench
BENCH_DESIGN ?= designs/acq_top.json
BENCH_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_CELLS)/sg13g2_udp.v $(BENCH_CELLS)/sg13g2_stdcell.v
BENCH_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")

# Options of the sign-off build
BENCH_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --prefix Vbench --top-module acq_tb -o bench

# Run names and plusargs
define BENCH_RUNS
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for entry in design["bench"]["plusargs"]:
    name = ",".join(word.lstrip("+") for word in entry.split())
    print(name, entry, f"+period_ns={period:g}")
endef
export BENCH_RUNS

.PHONY: bench

$(BENCH_DIR)/obj/bench: tb/acq_tb.sv $(BENCH_DESIGN) $(wildcard rtl/*.sv)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --output-groups $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_SOURCES) tb/acq_tb.sv > $(BENCH_DIR)/verilate.log 2>&1
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vbench.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_DIR)/compile.log 2>&1

# Last line BENCH PASS, no BENCH FAIL
bench: $(BENCH_DIR)/obj/bench
	$(PYTHON) -c "$$BENCH_RUNS" $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt
	failed=0; \
	while read -r name args; do \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$args > $$log 2>&1 < /dev/null; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^\s*$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-28s %6.1f s\n' $$name $$seconds; \
	  else \
	    printf 'FAIL  %-28s %6.1f s  %s\n' $$name $$seconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
