FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
FLOW_THREADS := 4
LANES ?= $(shell sed -n "s/.*parameter int LANES = \([0-9]*\).*/\1/p" rtl/acq_pkg.sv)

CORR_BUILD := $(FLOW_BUILD)/acq_corr
TOP_BUILD := $(FLOW_BUILD)/acq_top
CORR_VIEWS := $(CORR_BUILD)/views

CORR_RTL := $(wildcard rtl/acq_pkg.sv) rtl/acq_corr.sv $(sort $(wildcard rtl/corr_*.sv)) \
  rtl/acq_sram_512x32.sv rtl/acq_sram_512x64.sv rtl/acq_clock_gate.sv rtl/acq_sync.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))
STAGE_COMMON := flow/scripts/common.tcl flow/scripts/tracks.tcl flow/scripts/reports.tcl

.PHONY: synth-corr place-corr abstract-corr check-floorplan-corr check-floorplan-corr-fault
.PHONY: synth-top place-top lanes-corr
.PHONY: FORCE
FORCE:

# SYNTHESIS
# ORFS dates its own steps, so each run starts from a clean synthesis folder
# once the content of the inputs has changed.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs PROJECT_ROOT=$(CURDIR) LANES=$(LANES) \
  NUM_CORES=$(FLOW_THREADS)
orfs_netlist = $(CURDIR)/$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
orfs_stat = $(FLOW_BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt

define SYNTHESIS
$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.hash
	@echo "$(1): synthesis"
	@start=$$$$(date +%s); \
	{ $(call orfs,$(1)) clean_synth && $(call orfs,$(1)) $(call orfs_netlist,$(1)); } \
	  > $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/1_synth.log; exit 1; }; \
	cp $(call orfs_netlist,$(1)) $$@; \
	flow/scripts/count_cells.sh $(call orfs_stat,$(1)) $(3) > $(FLOW_BUILD)/$(1)/reports/synth_cells.txt; \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/reports/times.txt

$(FLOW_BUILD)/$(1)/1_synth.hash: FORCE
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@flow/scripts/hash_inputs.sh $$@ flow/$(1)/config.mk constraints/$(1)_func.sdc $(2) LANES=$(LANES)
endef

$(eval $(call SYNTHESIS,acq_corr,$(CORR_RTL)))
$(eval $(call SYNTHESIS,acq_top,$(TOP_RTL) flow/acq_top/synth_canonicalize.tcl,acq_corr))

# PHYSICAL STAGES
# Arguments: level, stage, script, previous database, further inputs.
define STAGE
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).hash
	@echo "$(1): $(2)"
	@rm -f $$@
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD=$(FLOW_BUILD)/$(1) openroad -no_init -exit -threads $(FLOW_THREADS) $(3) \
	  > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	test -f $$@ || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/reports/times.txt

$(FLOW_BUILD)/$(1)/$(2).hash: $(4) $(5) FORCE
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@flow/scripts/hash_inputs.sh $$@ $(3) $(4) $(5) $(STAGE_COMMON) flow/$(1)/settings.tcl \
	  constraints/$(1)_func.sdc threads=$(FLOW_THREADS)
endef

$(eval $(call STAGE,acq_corr,2_floorplan,flow/acq_corr/floorplan.tcl,$(CORR_BUILD)/1_synth.v))
$(eval $(call STAGE,acq_corr,2_place_macros_pins,flow/acq_corr/macros_pins.tcl,$(CORR_BUILD)/2_floorplan.odb))
$(eval $(call STAGE,acq_corr,2_scan,flow/scripts/scan.tcl,$(CORR_BUILD)/2_place_macros_pins.odb))
$(eval $(call STAGE,acq_corr,2_pdn,flow/acq_corr/pdn.tcl,$(CORR_BUILD)/2_scan.odb))
$(eval $(call STAGE,acq_corr,3_gpl,flow/scripts/global_place.tcl,$(CORR_BUILD)/2_pdn.odb))
$(eval $(call STAGE,acq_corr,3_dpl,flow/scripts/detail_place.tcl,$(CORR_BUILD)/3_gpl.odb))

CORR_VIEW_FILES := $(CORR_VIEWS)/acq_corr.lef $(foreach corner,slow typ fast,$(CORR_VIEWS)/acq_corr_$(corner).lib)

$(eval $(call STAGE,acq_top,2_floorplan,flow/acq_top/floorplan.tcl,$(TOP_BUILD)/1_synth.v,$(CORR_VIEW_FILES)))
$(eval $(call STAGE,acq_top,2_place_macros_pins,flow/acq_top/macros_pins.tcl,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call STAGE,acq_top,2_scan,flow/scripts/scan.tcl,$(TOP_BUILD)/2_place_macros_pins.odb))
$(eval $(call STAGE,acq_top,2_pdn,flow/acq_top/pdn.tcl,$(TOP_BUILD)/2_scan.odb))
$(eval $(call STAGE,acq_top,3_gpl,flow/scripts/global_place.tcl,$(TOP_BUILD)/2_pdn.odb))
$(eval $(call STAGE,acq_top,3_dpl,flow/scripts/detail_place.tcl,$(TOP_BUILD)/3_gpl.odb))

# PARTITION VIEWS
# One session per corner, since a session with several corners loaded gives
# every view the slow clock-to-output.
$(CORR_VIEW_FILES): $(CORR_VIEWS)/views.hash
	@echo "acq_corr: views"
	@mkdir -p $(CORR_VIEWS)
	@for corner in slow typ fast; do \
	  CORNER=$$corner LEVEL=acq_corr BUILD=$(CORR_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS) \
	    flow/scripts/abstract.tcl > $(CORR_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(CORR_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

$(CORR_VIEWS)/views.hash: $(CORR_BUILD)/3_dpl.odb FORCE
	@mkdir -p $(CORR_VIEWS)
	@flow/scripts/hash_inputs.sh $@ flow/scripts/abstract.tcl $(CORR_BUILD)/3_dpl.odb \
	  constraints/acq_corr_func.sdc $(STAGE_COMMON) flow/acq_corr/settings.tcl

# TARGETS
synth-corr: $(CORR_BUILD)/1_synth.v
place-corr: $(CORR_BUILD)/3_dpl.odb
abstract-corr: $(CORR_VIEW_FILES)
synth-top: $(TOP_BUILD)/1_synth.v
place-top: $(TOP_BUILD)/3_dpl.odb

check-floorplan-corr: $(CORR_BUILD)/3_dpl.odb
	LEVEL=acq_corr BUILD=$(CORR_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The checker must reject a placed partition with a moved macro and a pin on
# a layer above the partition's routing.
check-floorplan-corr-fault: $(CORR_BUILD)/3_dpl.odb
	@rm -rf $(FLOW_BUILD)/check_fault && mkdir -p $(FLOW_BUILD)/check_fault
	BUILD=$(CORR_BUILD) FAULT_BUILD=$(FLOW_BUILD)/check_fault openroad -no_init -exit \
	  flow/scripts/break_floorplan.tcl > $(FLOW_BUILD)/check_fault/break.log 2>&1
	! LEVEL=acq_corr BUILD=$(FLOW_BUILD)/check_fault openroad -no_init -exit -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_fault/check.log 2>&1
	grep -q "FAIL macro" $(FLOW_BUILD)/check_fault/check.log
	grep -q "FAIL pin layer" $(FLOW_BUILD)/check_fault/check.log

# Cell counts at the first synthesis for each candidate LANES.
lanes-corr:
	@for lanes in 8 9 10 11 12 13 14; do \
	  $(MAKE) --no-print-directory FLOW_BUILD=$(FLOW_BUILD)/lanes/$$lanes LANES=$$lanes \
	    $(FLOW_BUILD)/lanes/$$lanes/acq_corr/1_synth.v || exit 1; \
	  echo "LANES $$lanes: $$(grep '^cells ' $(FLOW_BUILD)/lanes/$$lanes/acq_corr/reports/synth_cells.txt)"; \
	done
