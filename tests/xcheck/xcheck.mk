XCHECK_DIR := build/xcheck
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/acq_top.json'))['files']))")

.PHONY: xcheck xcheck-selftest

$(XCHECK_DIR)/xreset.vvp: tests/xcheck/xreset_tb.sv designs/acq_top.json $(wildcard rtl/*.sv)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s xreset_tb \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(CELL_VERILOG) $(XCHECK_SOURCES) tests/xcheck/xreset_tb.sv

xcheck: $(XCHECK_DIR)/xreset.vvp
	vvp -n $< | tee $(XCHECK_DIR)/xreset.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xreset.log

# The check must fail when the resets are never asserted
xcheck-selftest: $(XCHECK_DIR)/xreset.vvp
	vvp -n $< +skip_reset | tee $(XCHECK_DIR)/xreset_selftest.log
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/xreset_selftest.log
