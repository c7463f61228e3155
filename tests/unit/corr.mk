THREADS ?= 4
CORR_DIR := build/corr
CORR_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORR_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CORR_SOURCES := rtl/acq_pkg.sv rtl/acq_corr.sv $(sort $(wildcard rtl/corr_*.sv)) \
  rtl/acq_sram_512x32.sv rtl/acq_sram_512x64.sv rtl/acq_clock_gate.sv
CORR_MODELS := $(CORR_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CORR_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CORR_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(CORR_CELLS)/sg13g2_udp.v $(CORR_CELLS)/sg13g2_stdcell.v

.PHONY: corr-unit

# One binary holds benches at LANES = 8, 12 and 14.
$(CORR_DIR)/unit/Vcorr_unit_tb: tests/unit/corr_unit_tb.sv $(CORR_SOURCES)
	mkdir -p $(CORR_DIR)/unit
	verilator --binary --timing --assert -j $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module corr_unit_tb \
	  --Mdir $(CORR_DIR)/unit -o Vcorr_unit_tb \
	  $(CORR_MODELS) $(CORR_SOURCES) tests/unit/corr_unit_tb.sv

corr-unit: $(CORR_DIR)/unit/Vcorr_unit_tb
	$< | tee $(CORR_DIR)/unit.log
	grep -q '^CORR UNIT PASS' $(CORR_DIR)/unit.log
