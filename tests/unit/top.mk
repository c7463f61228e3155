TOP_SMOKE_DIR := build/top/smoke
TOP_SMOKE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_SMOKE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TOP_SMOKE_MODELS := $(TOP_SMOKE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TOP_SMOKE_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(TOP_SMOKE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(TOP_SMOKE_CELLS)/sg13g2_udp.v $(TOP_SMOKE_CELLS)/sg13g2_stdcell.v
TOP_SMOKE_PACKAGES := $(wildcard rtl/*_pkg.sv)
TOP_SMOKE_RTL := $(TOP_SMOKE_PACKAGES) $(filter-out $(TOP_SMOKE_PACKAGES),$(wildcard rtl/*.sv))
TOP_SMOKE_BENCH := tests/unit/top_smoke_tb.sv

.PHONY: top-smoke

# BUILD
$(TOP_SMOKE_DIR)/Vtop_smoke_tb: $(TOP_SMOKE_RTL) $(TOP_SMOKE_BENCH)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --x-assign unique --x-initial unique \
	  --top-module top_smoke_tb -Mdir $(@D) -o Vtop_smoke_tb \
	  $(TOP_SMOKE_MODELS) $(TOP_SMOKE_RTL) $(TOP_SMOKE_BENCH) > $(@D)/build.log 2>&1

# RUN
top-smoke: $(TOP_SMOKE_DIR)/Vtop_smoke_tb
	$(TOP_SMOKE_DIR)/Vtop_smoke_tb +verilator+seed+1 > $(TOP_SMOKE_DIR)/run.log 2>&1 || true
	grep -e '^search' -e '^cancellation' -e '^error' -e '^BENCH' $(TOP_SMOKE_DIR)/run.log
	test "$$(grep -v -e '^- ' $(TOP_SMOKE_DIR)/run.log | tail -n 1)" = "BENCH PASS"
