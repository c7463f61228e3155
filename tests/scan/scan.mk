PYTHON ?= python3
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SCAN_DIR := build/scansim
SCAN_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MACROS := $(SCAN_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SCAN_MODELS := $(SCAN_DIR)/cells.v tests/scan/cell_models.v $(SCAN_MACROS)
SCAN_LATCHES := sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

.PHONY: scan-shift scan-shift-ci scan-shift-corr scan-shift-corr-fault scan-shift-top scan-shift-edges

# Every chain of both final netlists, with the self-tests.
scan-shift: scan-shift-edges scan-shift-corr scan-shift-corr-fault scan-shift-top

# CI shifts the stitched partition, which needs no routing.
scan-shift-ci: $(CORR_BUILD)/4_stitch.odb
	$(MAKE) --no-print-directory scan-shift-edges
	$(MAKE) --no-print-directory scan-shift-corr DB=$(CORR_BUILD)/4_stitch.odb
	$(MAKE) --no-print-directory scan-shift-corr-fault DB=$(CORR_BUILD)/4_stitch.odb

# CELL MODELS
# Liberty gives the combinational cells and flops. The clock gates and the
# latches come from cell_models.v instead.
$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); delete $(SCAN_LATCHES); write_verilog -noattr $@"

# Arguments: folder, netlists in order from the lowest level, options of the
# shift bench.
define SCAN_BUILD
	$(PYTHON) tests/scan/scan_shift.py prepare $(foreach netlist,$(2),--netlist $(netlist)) \
	  $(foreach model,$(SCAN_MODELS),--models $(model)) $(3) --out $(1)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --top-module scan_shift_tb -Mdir $(1)/obj -o Vscan_shift_tb \
	  $(SCAN_MODELS) $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(2) $(1)/scan_shift_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

define SCAN_NETLIST
	@test -f $(2) || { echo "FAIL missing database $(2)"; exit 1; }
	mkdir -p $(dir $(1))
	DB=$(2) NETLIST=$(1) openroad -no_init -exit tests/scan/write_netlist.tcl > $(1:.v=.log) 2>&1 \
	  || { tail -n 20 $(1:.v=.log); exit 1; }
endef

define SCAN_RUN
	$(1)/obj/Vscan_shift_tb +pattern=$(1)/pattern.mem +observed=$(1)/observed_$(2).txt +resets=$(2) \
	  > $(1)/run_$(2).log 2>&1 || { tail -n 20 $(1)/run_$(2).log; exit 1; }
endef

# PARTITION
SCAN_CORR_SHIFT := --top acq_corr --shift-clock core_clk --static scan_en=1 --static core_rst_n=1

scan-shift-corr: DB ?= build/flow/acq_corr/6_final.odb
scan-shift-corr: RECORD ?= $(dir $(DB))reports/scan_chains.txt
scan-shift-corr: $(SCAN_DIR)/cells.v
	$(call SCAN_NETLIST,$(SCAN_DIR)/acq_corr/netlist.v,$(DB))
	$(call SCAN_BUILD,$(SCAN_DIR)/acq_corr,$(SCAN_DIR)/acq_corr/netlist.v,$(SCAN_CORR_SHIFT) --record acq_corr=$(RECORD))
	$(call SCAN_RUN,$(SCAN_DIR)/acq_corr,released)
	$(PYTHON) tests/scan/scan_shift.py check --out $(SCAN_DIR)/acq_corr --observed $(SCAN_DIR)/acq_corr/observed_released.txt

# The check must fail on a copy of the netlist in which two flops of chain 0
# have swapped scan inputs, and the shift itself must show it.
scan-shift-corr-fault: DB ?= build/flow/acq_corr/6_final.odb
scan-shift-corr-fault: RECORD ?= $(dir $(DB))reports/scan_chains.txt
scan-shift-corr-fault: $(SCAN_DIR)/cells.v
	$(call SCAN_NETLIST,$(SCAN_DIR)/acq_corr_fault/intact.v,$(DB))
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_DIR)/acq_corr_fault/intact.v --record $(RECORD) \
	  --chain 0 --out $(SCAN_DIR)/acq_corr_fault/netlist.v
	$(call SCAN_BUILD,$(SCAN_DIR)/acq_corr_fault,$(SCAN_DIR)/acq_corr_fault/netlist.v,$(SCAN_CORR_SHIFT) --record acq_corr=$(RECORD))
	$(call SCAN_RUN,$(SCAN_DIR)/acq_corr_fault,released)
	! $(PYTHON) tests/scan/scan_shift.py check --out $(SCAN_DIR)/acq_corr_fault \
	  --observed $(SCAN_DIR)/acq_corr_fault/observed_released.txt > $(SCAN_DIR)/acq_corr_fault/check.log
	cat $(SCAN_DIR)/acq_corr_fault/check.log
	grep -q '^chain 0: .* FAIL (.* bits differ' $(SCAN_DIR)/acq_corr_fault/check.log

# TOP
# Root multiplexers select scan_clk, so the functional clocks run freely.
SCAN_TOP_NETLISTS := $(SCAN_DIR)/acq_top/acq_corr.v $(SCAN_DIR)/acq_top/netlist.v
SCAN_TOP_SHIFT := --top acq_top --shift-clock scan_clk --static scan_mode=1 --static scan_en=1 \
  --reset core_rst_n --reset rx_rst_n --toggle core_clk=8.333 --toggle rx_fclk=20

# The receiver's reset synchronizers must shift with both reset pins held
# asserted as well as released, so the bench runs twice.
scan-shift-top: DB ?= build/flow/acq_top/6_final.odb
scan-shift-top: RECORD ?= $(dir $(DB))reports/scan_chains.txt
scan-shift-top: PARTITION_DB ?= build/flow/acq_corr/6_final.odb
scan-shift-top: PARTITION_RECORD ?= $(dir $(PARTITION_DB))reports/scan_chains.txt
scan-shift-top: $(SCAN_DIR)/cells.v
	$(call SCAN_NETLIST,$(SCAN_DIR)/acq_top/acq_corr.v,$(PARTITION_DB))
	$(call SCAN_NETLIST,$(SCAN_DIR)/acq_top/netlist.v,$(DB))
	$(call SCAN_BUILD,$(SCAN_DIR)/acq_top,$(SCAN_TOP_NETLISTS),$(SCAN_TOP_SHIFT) \
	  --record acq_corr=$(PARTITION_RECORD) --record acq_top=$(RECORD))
	$(call SCAN_RUN,$(SCAN_DIR)/acq_top,released)
	$(call SCAN_RUN,$(SCAN_DIR)/acq_top,asserted)
	@status=0; \
	for resets in released asserted; do \
	  echo "resets $$resets"; \
	  $(PYTHON) tests/scan/scan_shift.py check --out $(SCAN_DIR)/acq_top \
	    --observed $(SCAN_DIR)/acq_top/observed_$$resets.txt || status=1; \
	done; \
	exit $$status

# LATENCY RULE
# Hand-made chains with both edges and both latch polarities, against
# latencies worked out by hand.
SCAN_EDGES_SHIFT := --top scan_edges --shift-clock core_clk --static scan_en=1 \
  --record scan_edges=tests/cases/scan_edges/chains.txt

scan-shift-edges: $(SCAN_DIR)/cells.v
	mkdir -p $(SCAN_DIR)/edges
	$(call SCAN_BUILD,$(SCAN_DIR)/edges,tests/cases/scan_edges/netlist.v,$(SCAN_EDGES_SHIFT))
	$(call SCAN_RUN,$(SCAN_DIR)/edges,released)
	$(PYTHON) tests/scan/scan_shift.py check --out $(SCAN_DIR)/edges \
	  --observed $(SCAN_DIR)/edges/observed_released.txt | tee $(SCAN_DIR)/edges/check.log
	diff tests/cases/scan_edges/expected.txt $(SCAN_DIR)/edges/check.log
