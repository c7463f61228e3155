FLOW_HOME ?= /opt/orfs/flow
# The stage scripts read the flow's home from the environment.
export FLOW_HOME
FLOW_BUILD := build/flow
FLOW_THREADS := 8
LANES ?= $(shell sed -n "s/.*parameter int LANES = \([0-9]*\).*/\1/p" rtl/acq_pkg.sv)

CORR_BUILD := $(FLOW_BUILD)/acq_corr
TOP_BUILD := $(FLOW_BUILD)/acq_top
CORR_VIEWS := $(CORR_BUILD)/views
# The top is built on the routed partition's views. CI's early check takes
# them from the placed partition instead, which needs no routing.
VIEW_STAGE ?= 6_final

CORR_RTL := $(wildcard rtl/acq_pkg.sv) rtl/acq_corr.sv $(sort $(wildcard rtl/corr_*.sv)) \
  rtl/acq_sram_512x32.sv rtl/acq_sram_512x64.sv rtl/acq_clock_gate.sv rtl/acq_sync.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))
STAGE_COMMON := flow/scripts/common.tcl flow/scripts/tracks.tcl flow/scripts/reports.tcl

.PHONY: synth-corr place-corr route-corr gds-corr abstract-corr check-floorplan-corr check-floorplan-corr-fault
.PHONY: synth-top place-top route-top gds-top lanes-corr views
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

# GDS
# The layout is streamed from the final DEF with the kit's cells and macros.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_GDS := $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(sram).gds)
SRAM_LEF := $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(sram).lef)

# Arguments: level, further GDS files, further LEF files.
define GDS
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb $(3)
	@echo "$(1): gds"
	@start=$$$$(date +%s); \
	$$$$PYTHON_EXE $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/$(1)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(3) \
	  --reference-dir $(CURDIR)/$(FLOW_BUILD)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 && \
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(2)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(FLOW_BUILD)/$(1)/logs/6_gds.log; exit 1; }; \
	echo "6_gds $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/reports/times.txt
endef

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
$(eval $(call STAGE,acq_corr,4_stitch,flow/acq_corr/stitch.tcl,$(CORR_BUILD)/3_dpl.odb,flow/scripts/scan_chains.tcl))
$(eval $(call STAGE,acq_corr,4_cts,flow/scripts/cts.tcl,$(CORR_BUILD)/4_stitch.odb,flow/scripts/clock_roots.tcl))
$(eval $(call STAGE,acq_corr,5_grt,flow/scripts/global_route.tcl,$(CORR_BUILD)/4_cts.odb))
$(eval $(call STAGE,acq_corr,5_drt,flow/scripts/detail_route.tcl,$(CORR_BUILD)/5_grt.odb))
$(eval $(call STAGE,acq_corr,5_eco,flow/scripts/eco.tcl,$(CORR_BUILD)/5_drt.odb,flow/scripts/extract.tcl flow/scripts/clock_roots.tcl flow/acq_corr/eco_settings.tcl))
$(eval $(call STAGE,acq_corr,5_eco2,flow/scripts/eco2.tcl,$(CORR_BUILD)/5_eco.odb,flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/clock_roots.tcl flow/acq_corr/eco_settings.tcl))
$(eval $(call STAGE,acq_corr,6_final,flow/scripts/final.tcl,$(CORR_BUILD)/5_eco2.odb))
$(eval $(call GDS,acq_corr,$(SRAM_GDS)))

CORR_VIEW_FILES := $(CORR_VIEWS)/acq_corr.lef $(foreach corner,slow typ fast,$(CORR_VIEWS)/acq_corr_$(corner).lib \
  $(CORR_VIEWS)/acq_corr_latency_$(corner).txt)

$(eval $(call STAGE,acq_top,2_floorplan,flow/acq_top/floorplan.tcl,$(TOP_BUILD)/1_synth.v,$(CORR_VIEW_FILES)))
$(eval $(call STAGE,acq_top,2_place_macros_pins,flow/acq_top/macros_pins.tcl,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call STAGE,acq_top,2_scan,flow/scripts/scan.tcl,$(TOP_BUILD)/2_place_macros_pins.odb))
$(eval $(call STAGE,acq_top,2_pdn,flow/acq_top/pdn.tcl,$(TOP_BUILD)/2_scan.odb))
$(eval $(call STAGE,acq_top,3_gpl,flow/scripts/global_place.tcl,$(TOP_BUILD)/2_pdn.odb))
$(eval $(call STAGE,acq_top,3_dpl,flow/scripts/detail_place.tcl,$(TOP_BUILD)/3_gpl.odb))
$(eval $(call STAGE,acq_top,4_stitch,flow/acq_top/stitch.tcl,$(TOP_BUILD)/3_dpl.odb,flow/scripts/scan_chains.tcl flow/scripts/clock_roots.tcl))
$(eval $(call STAGE,acq_top,4_cts,flow/acq_top/cts.tcl,$(TOP_BUILD)/4_stitch.odb,flow/scripts/clock_roots.tcl))
$(eval $(call STAGE,acq_top,5_grt,flow/scripts/global_route.tcl,$(TOP_BUILD)/4_cts.odb))
$(eval $(call STAGE,acq_top,5_drt,flow/scripts/detail_route.tcl,$(TOP_BUILD)/5_grt.odb))
$(eval $(call STAGE,acq_top,5_eco,flow/scripts/eco.tcl,$(TOP_BUILD)/5_drt.odb,flow/scripts/extract.tcl flow/scripts/clock_roots.tcl flow/acq_top/eco_settings.tcl))
$(eval $(call STAGE,acq_top,5_eco2,flow/acq_top/eco2.tcl,$(TOP_BUILD)/5_eco.odb,flow/scripts/eco2.tcl flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/clock_roots.tcl flow/acq_top/eco_settings.tcl))
$(eval $(call STAGE,acq_top,5_eco3,flow/acq_top/eco_shift.tcl,$(TOP_BUILD)/5_eco2.odb,flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/clock_roots.tcl flow/acq_top/eco_settings.tcl constraints/acq_top_shift.sdc))
$(eval $(call STAGE,acq_top,6_final,flow/acq_top/final.tcl,$(TOP_BUILD)/5_eco3.odb,flow/scripts/final.tcl))
$(eval $(call GDS,acq_top,$(SRAM_GDS) $(CORR_BUILD)/6_final.gds,$(CORR_VIEWS)/acq_corr.lef))

# PARTITION VIEWS
# One session per corner, since a session with several corners loaded gives
# every view the slow clock-to-output.
$(CORR_VIEW_FILES): $(CORR_VIEWS)/views.hash
	@echo "acq_corr: views"
	@mkdir -p $(CORR_VIEWS)
	@for corner in slow typ fast; do \
	  VIEW_STAGE=$(VIEW_STAGE) CORNER=$$corner LEVEL=acq_corr BUILD=$(CORR_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS) \
	    flow/scripts/abstract.tcl > $(CORR_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(CORR_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

$(CORR_VIEWS)/views.hash: $(CORR_BUILD)/$(VIEW_STAGE).odb FORCE
	@mkdir -p $(CORR_VIEWS)
	@flow/scripts/hash_inputs.sh $@ flow/scripts/abstract.tcl $(CORR_BUILD)/$(VIEW_STAGE).odb \
	  constraints/acq_corr_func.sdc $(STAGE_COMMON) flow/acq_corr/settings.tcl VIEW_STAGE=$(VIEW_STAGE)

# TOP VIEWS
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/acq_top.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/acq_top_$(corner).lib)

$(TOP_VIEW_FILES): $(TOP_VIEWS)/views.hash
	@echo "acq_top: views"
	@mkdir -p $(TOP_VIEWS)
	@for corner in slow typ fast; do \
	  VIEW_STAGE=6_final CORNER=$$corner LEVEL=acq_top BUILD=$(TOP_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS) \
	    flow/scripts/abstract.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

$(TOP_VIEWS)/views.hash: $(TOP_BUILD)/6_final.odb $(CORR_VIEW_FILES) FORCE
	@mkdir -p $(TOP_VIEWS)
	@flow/scripts/hash_inputs.sh $@ flow/scripts/abstract.tcl $(TOP_BUILD)/6_final.odb $(CORR_VIEW_FILES) \
	  constraints/acq_top_func.sdc $(STAGE_COMMON) flow/acq_top/settings.tcl

# HAND-OFF VIEWS
# For each level: GDS, LEF, Liberty at the slow, typical and fast corners
# (mode func, from the routed design and its extracted parasitics, each
# corner written in a session of its own), the netlist, one SPEF for each
# corner and the constraints of both modes. Each Liberty file names the mode
# and source in its comment, and MANIFEST.txt lists every file with its
# SHA-256 and what it is.
HANDOFF := build/handoff
views: $(CORR_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds $(CORR_VIEW_FILES) $(TOP_VIEW_FILES)
	@for level in acq_corr acq_top; do \
	  out=$(HANDOFF)/$$level; rm -rf $$out; mkdir -p $$out; \
	  cp $(FLOW_BUILD)/$$level/6_final.gds $$out/$$level.gds; \
	  cp $(FLOW_BUILD)/$$level/6_final.v $$out/$$level.v; \
	  cp $(FLOW_BUILD)/$$level/views/$$level.lef $$out/; \
	  for corner in slow typ fast; do \
	    sed '0,/^  comment *: "";$$/s//  comment : "'$$level' timing model, mode func (scan_en 0, and scan_mode 0 at the top), '$$corner' corner, from the routed design and its extracted parasitics";/' \
	      $(FLOW_BUILD)/$$level/views/$${level}_$$corner.lib > $$out/$${level}_$$corner.lib; \
	    grep -q 'mode func' $$out/$${level}_$$corner.lib || { echo "$$level $$corner: no comment line to state the mode"; exit 1; }; \
	  done; \
	  cp $(FLOW_BUILD)/$$level/6_final.spef $$out/$${level}_typ.spef; \
	  for corner in slow fast; do cp $(FLOW_BUILD)/$$level/6_final_$$corner.spef $$out/$${level}_$$corner.spef; done; \
	  for mode in func shift; do cp constraints/$${level}_$$mode.sdc $$out/; done; \
	  ( cd $$out && for file in *; do \
	      corner=$${file%.*}; corner=$${corner##*_}; \
	      case $$file in \
	        *.gds) what="layout, streamed with the kit's cells and macros" ;; \
	        *.lef) what="abstract: outline, pins, obstructions" ;; \
	        *.lib) what="timing model, mode func, corner $$corner" ;; \
	        *.v) what="routed netlist" ;; \
	        *.spef) what="extracted parasitics, corner $$corner" ;; \
	        *.sdc) what="constraints, mode $$corner" ;; \
	      esac; \
	      echo "$$(sha256sum $$file | cut -d ' ' -f 1)  $$file  $$what"; \
	    done > ../$$level.manifest && mv ../$$level.manifest MANIFEST.txt ); \
	  echo "$$level: $$(ls $$out | wc -l) files in $$out"; \
	done

# TARGETS
synth-corr: $(CORR_BUILD)/1_synth.v
place-corr: $(CORR_BUILD)/3_dpl.odb
route-corr: $(CORR_BUILD)/6_final.odb
gds-corr: $(CORR_BUILD)/6_final.gds
abstract-corr: $(CORR_VIEW_FILES)
synth-top: $(TOP_BUILD)/1_synth.v
place-top: $(TOP_BUILD)/3_dpl.odb
route-top: $(TOP_BUILD)/6_final.odb
gds-top: $(TOP_BUILD)/6_final.gds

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
