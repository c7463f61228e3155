SHELL := /bin/bash
REPORTS_BUILD := build/reports
REPORT_THREADS := 4
REPORT_STA := sta -threads $(REPORT_THREADS) -no_init -no_splash -exit
REPORT_OPENROAD := openroad -no_init -exit -threads $(REPORT_THREADS)

.PHONY: own-reports flat-timing clock-report capture-report sram-slack floorplan-report report-netlists ir-sum
.PHONY: own-reports-fault flat-timing-fault clock-report-fault capture-report-fault sram-slack-fault floorplan-report-fault ir-sum-fault
.PHONY: FORCE
FORCE:

# INPUTS
# The reports read the sign-off tool's netlists and parasitics by default.
# REPORT_SOURCE=placed reads netlists written from each level's latest flow
# database instead, with no parasitics, and the same databases for the
# floorplan.
REPORT_SOURCE ?= signoff

ifeq ($(REPORT_SOURCE),placed)
REPORT_CORR_DB := $(lastword $(wildcard $(addprefix build/flow/acq_corr/,3_dpl.odb 4_cts.odb 6_final.odb)))
REPORT_TOP_DB := $(lastword $(wildcard $(addprefix build/flow/acq_top/,3_dpl.odb 4_cts.odb 6_final.odb)))
REPORT_TOP_NETLIST := $(REPORTS_BUILD)/netlists/acq_top.$(basename $(notdir $(REPORT_TOP_DB))).v
REPORT_CORR_NETLIST := $(REPORTS_BUILD)/netlists/acq_corr.$(basename $(notdir $(REPORT_CORR_DB))).v
REPORT_PARASITICS := none
REPORT_NETLISTS := report-netlists
else
REPORT_CORR_DB := build/flow/acq_corr/6_final.odb
REPORT_TOP_DB := build/flow/acq_top/6_final.odb
REPORT_TOP_NETLIST := build/signoff/acq_top/layout/final.v
REPORT_CORR_NETLIST := build/signoff/acq_corr/layout/final.v
REPORT_PARASITICS := spef
REPORT_NETLISTS :=
endif
REPORT_INPUTS := TOP_NETLIST=$(REPORT_TOP_NETLIST) CORR_NETLIST=$(REPORT_CORR_NETLIST) PARASITICS=$(REPORT_PARASITICS)
REPORT_DATABASES := CORR_DB=$(REPORT_CORR_DB) TOP_DB=$(REPORT_TOP_DB)

# The databases are read as they stand, so that no flow stage runs here, and
# a netlist is written again once its database is newer.
report-netlists:
	@mkdir -p $(REPORTS_BUILD)/netlists
	@test -n "$(REPORT_CORR_DB)" -a -n "$(REPORT_TOP_DB)" || { echo "no placed database of both levels"; exit 1; }
	@for pair in $(REPORT_CORR_DB):$(REPORT_CORR_NETLIST) $(REPORT_TOP_DB):$(REPORT_TOP_NETLIST); do \
	  database=$${pair%%:*}; netlist=$${pair#*:}; \
	  test $$netlist -nt $$database && continue; \
	  echo "netlist $$netlist from $$database"; \
	  printf 'read_db %s\nwrite_verilog %s\n' $$database $$netlist \
	    | $(REPORT_OPENROAD) > $${netlist%.v}.log 2>&1; \
	  test -s $$netlist || { tail -n 5 $${netlist%.v}.log; exit 1; }; \
	done

# SESSIONS
# Arguments: report folder, script, mode, corner, further variables. Each
# session loads one mode and one corner, and a failed session does not stop
# the others of its target.
report_session = echo "== $(2) $(3) $(4)"; \
  MODE=$(3) CORNER=$(4) REPORT=$(1)/$(3)_$(4).txt $(REPORT_INPUTS) $(5) $(REPORT_STA) scripts/$(2).tcl 2>&1 \
    | tee $(1)/$(3)_$(4).log; test $${PIPESTATUS[0]} -eq 0 || status=1

# REPORTS
# Setup is judged at the slow corner and hold at both, in both modes.
flat-timing: $(REPORT_NETLISTS)
	@mkdir -p $(REPORTS_BUILD)/flat-timing
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call report_session,$(REPORTS_BUILD)/flat-timing,flat_timing,$${mode},$${corner}); \
	  done; \
	done; \
	exit $$status

clock-report: $(REPORT_NETLISTS)
	@mkdir -p $(REPORTS_BUILD)/clock-report
	@status=0; \
	for corner in slow fast; do $(call report_session,$(REPORTS_BUILD)/clock-report,clock_report,func,$${corner}); done; \
	exit $$status

capture-report: $(REPORT_NETLISTS)
	@mkdir -p $(REPORTS_BUILD)/capture-report
	@status=0; \
	for corner in slow fast; do $(call report_session,$(REPORTS_BUILD)/capture-report,capture_report,func,$${corner}); done; \
	exit $$status

sram-slack: $(REPORT_NETLISTS)
	@mkdir -p $(REPORTS_BUILD)/sram-slack
	@status=0; \
	$(call report_session,$(REPORTS_BUILD)/sram-slack,sram_slack,func,slow); \
	exit $$status

# The partition's placement-stage checks run on its placed database, and the
# floorplan report takes over their lines, failures included.
PLACEMENT_CHECKS := $(REPORTS_BUILD)/floorplan-report/check_floorplan.log

$(PLACEMENT_CHECKS): FORCE
	@mkdir -p $(@D)
	-LEVEL=acq_corr BUILD=build/flow/acq_corr $(REPORT_OPENROAD) scripts/check_floorplan.tcl > $@ 2>&1

floorplan-report: $(PLACEMENT_CHECKS)
	$(REPORT_DATABASES) CHECK_FLOORPLAN_LOG=$(PLACEMENT_CHECKS) REPORT=$(REPORTS_BUILD)/floorplan-report/floorplan.txt \
	  $(REPORT_OPENROAD) scripts/floorplan_report.tcl 2>&1 | tee $(REPORTS_BUILD)/floorplan-report/floorplan.log; \
	  exit $${PIPESTATUS[0]}

# The drop of both levels per rail, from their sign-off reports.
IR_REPORTS := build/signoff/acq_corr/report.json build/signoff/acq_top/report.json

ir-sum:
	@mkdir -p $(REPORTS_BUILD)/ir-sum
	$(PYTHON) scripts/ir_sum.py $(IR_REPORTS) $(REPORTS_BUILD)/ir-sum/ir_sum.txt

own-reports:
	@status=0; \
	for target in flat-timing clock-report capture-report sram-slack floorplan-report ir-sum; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# FAULTS
# Each report must fail on an input with a known fault. The faulty netlist
# keeps everything else of the input. Its delay cells have no parasitics, so
# the fault sessions read none.
FAULT_BUILD := $(REPORTS_BUILD)/faults
fault_netlist = rm -f $(5); printf 'source scripts/flat_load.tcl\nwrite_delayed_netlist %s %s {%s} %s %s\n' $(1) $(2) '$(3)' $(4) $(5) \
  | $(REPORT_STA) > $(5:.v=.log) 2>&1; test -s $(5) || { tail -n 5 $(5:.v=.log); exit 1; }

# Eight delay cells in front of the rising-edge capture flop of rx_data[2]
$(FAULT_BUILD)/capture_top.v: $(REPORT_NETLISTS) FORCE
	@mkdir -p $(@D)
	$(call fault_netlist,$(REPORT_TOP_NETLIST),acq_top,u_rx_capture/rise_data\[2\]*/D,8,$@)

# Four delay cells in front of the partition's first code memory output register
$(FAULT_BUILD)/sram_corr.v: $(REPORT_NETLISTS) FORCE
	@mkdir -p $(@D)
	$(call fault_netlist,$(REPORT_CORR_NETLIST),acq_corr,u_code/u_memory/read_data\[0\]*/D,4,$@)

# Four delay cells in front of u_corr1's clock pin
$(FAULT_BUILD)/clock_top.v: $(REPORT_NETLISTS) FORCE
	@mkdir -p $(@D)
	$(call fault_netlist,$(REPORT_TOP_NETLIST),acq_top,u_corr1/core_clk,4,$@)

fault_session = MODE=$(2) CORNER=$(3) REPORT=$(FAULT_BUILD)/$(1).txt $(REPORT_INPUTS) PARASITICS=none $(4) \
  $(REPORT_STA) scripts/$(1).tcl > $(FAULT_BUILD)/$(1).log 2>&1

# The delayed capture flop must be among the violating rx_fclk endpoints.
flat-timing-fault: $(FAULT_BUILD)/capture_top.v
	! $(call fault_session,flat_timing,func,slow,TOP_NETLIST=$<)
	grep -q "^setup wns rx_fclk .* FAIL$$" $(FAULT_BUILD)/flat_timing.log
	grep -q "^u_rx_capture/rise_data\[2\].*/D .*(VIOLATED)$$" $(FAULT_BUILD)/flat_timing.txt

capture-report-fault: $(FAULT_BUILD)/capture_top.v
	! $(call fault_session,capture_report,func,slow,TOP_NETLIST=$<)
	grep -q "^rx_data\[2\] rising, setup margin .* FAIL$$" $(FAULT_BUILD)/capture_report.log
	! grep -q "^rx_data\[2\] falling, setup margin .* FAIL$$" $(FAULT_BUILD)/capture_report.log

sram-slack-fault: $(FAULT_BUILD)/sram_corr.v
	! $(call fault_session,sram_slack,func,slow,CORR_NETLIST=$<)
	test $$(grep -c "^u_corr[0-3]/u_code/u_memory/u_macro read .* FAIL$$" $(FAULT_BUILD)/sram_slack.log) -eq 4

# The delay moves only u_corr1's clock pin, so its figure must fail and lie
# at least 1 ns beyond u_corr0's in the same report.
clock-report-fault: $(FAULT_BUILD)/clock_top.v
	! $(call fault_session,clock_report,func,slow,TOP_NETLIST=$<)
	grep -q "^core_clk pin to u_corr1/core_clk .* FAIL$$" $(FAULT_BUILD)/clock_report.log
	awk '/^core_clk pin to u_corr[01]\/core_clk / { value[$$4] = $$5 } \
	  END { exit !(value["u_corr1/core_clk"] - value["u_corr0/core_clk"] >= 1.0) }' $(FAULT_BUILD)/clock_report.log

# u_corr1 moved 20 um east widens the north channel beyond 30 um.
floorplan-report-fault: $(PLACEMENT_CHECKS)
	@mkdir -p $(FAULT_BUILD)
	printf 'source scripts/flat_load.tcl\nwrite_moved_partition %s u_corr1 20 %s\n' $(REPORT_TOP_DB) $(FAULT_BUILD)/moved_top.odb \
	  | $(REPORT_OPENROAD) > $(FAULT_BUILD)/moved_top.log 2>&1
	test -s $(FAULT_BUILD)/moved_top.odb
	! $(REPORT_DATABASES) TOP_DB=$(FAULT_BUILD)/moved_top.odb \
	  CHECK_FLOORPLAN_LOG=$(PLACEMENT_CHECKS) REPORT=$(FAULT_BUILD)/floorplan.txt \
	  $(REPORT_OPENROAD) scripts/floorplan_report.tcl > $(FAULT_BUILD)/floorplan.log 2>&1
	grep -q "^channel between u_corr0 and u_corr1 .* FAIL$$" $(FAULT_BUILD)/floorplan.log
	grep -q "^channel between u_corr2 and u_corr3 .* PASS$$" $(FAULT_BUILD)/floorplan.log

# A partition whose VDD drop is raised to 1.2% must fail its share and the
# sum must still be judged.
ir-sum-fault:
	@mkdir -p $(FAULT_BUILD)
	$(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  [i.update(text='1.2 % (at most 1)') for i in r['checks']['ir']['items'] if i['name'] == 'drop/VDD']; \
	  json.dump(r, open(sys.argv[2], 'w'))" build/signoff/acq_corr/report.json $(FAULT_BUILD)/ir_partition.json
	! $(PYTHON) scripts/ir_sum.py $(FAULT_BUILD)/ir_partition.json build/signoff/acq_top/report.json $(FAULT_BUILD)/ir_sum.txt
	grep -q "^VDD drop inside the partition .* FAIL$$" $(FAULT_BUILD)/ir_sum.txt
	grep -q "^VDD drop, partition and top together .* PASS$$" $(FAULT_BUILD)/ir_sum.txt

own-reports-fault: ir-sum-fault flat-timing-fault clock-report-fault capture-report-fault sram-slack-fault floorplan-report-fault

# STRICTER ANTENNA READING
# scripts/antenna_strict.py runs a copy of the kit's antenna deck in which a
# diode counts on a layer only where that layer's metal joins it to the gate,
# on each level's GDS as it stands (no flow stage runs here). It is the
# project's own check, not sign-off's; make signoff runs both levels beside
# the sign-off runs.
ANTENNA_THREADS := 2
.PHONY: antenna-strict antenna-corr antenna-top antenna-check-test
antenna-strict: antenna-corr antenna-top
antenna-corr:
	$(PYTHON) scripts/antenna_strict.py --gds $(CORR_BUILD)/6_final.gds --top acq_corr --out $(REPORTS_BUILD)/antenna/acq_corr --threads $(ANTENNA_THREADS)
antenna-top:
	$(PYTHON) scripts/antenna_strict.py --gds $(TOP_BUILD)/6_final.gds --top acq_top --out $(REPORTS_BUILD)/antenna/acq_top --threads $(ANTENNA_THREADS)

# The check on the generated layouts of tests/cases/antenna: each verdict
# must be the one that the generator's notes give, and the gate within the
# allowance must be listed.
ANTENNA_CASES := build/antenna-cases
antenna-check-test:
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	$(PYTHON) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)/gds
	@status=0; \
	for case in wire_no_diode:1 wire_diode_m1:0 wire_diode_m3:1 wire_short:0 wire_allowed:0 wire_over:1; do \
	  name=$${case%:*}; expect=$${case#*:}; \
	  $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/gds/$$name.gds --top antenna_case --out $(ANTENNA_CASES)/$$name --threads 1 > /dev/null; got=$$?; \
	  if [ $$got -ne $$expect ]; then echo "antenna check on $$name: exit $$got, expected $$expect"; status=1; \
	  else echo "antenna check on $$name: exit $$got as expected"; fi; \
	done; \
	grep -q "metal ratio 209.6 from Metal2 on, limit 200: stands" $(ANTENNA_CASES)/wire_allowed/antenna.txt || { echo "antenna check on wire_allowed: the gate is not listed"; status=1; }; \
	grep -q "metal ratio 221.6 from Metal2 on, limit 200: fails" $(ANTENNA_CASES)/wire_over/antenna.txt || { echo "antenna check on wire_over: the gate is not listed as failing"; status=1; }; \
	exit $$status
