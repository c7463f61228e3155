RX_UNIT_DIR := build/rx
RX_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
RX_CELL_MODELS := $(RX_CELL_DIR)/verilog/sg13g2_udp.v $(RX_CELL_DIR)/verilog/sg13g2_stdcell.v
RX_CELL_LIBERTY := $(RX_CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RX_UNIT_RTL := rtl/acq_sync.sv rtl/acq_clock_gate.sv rtl/acq_clock_reset.sv rtl/acq_rx_capture.sv rtl/acq_rx_fifo.sv
RX_UNIT_BENCH := tests/unit/rx_unit_tb.sv
RX_UNIT_SEEDS := 1 2 3 4 5 6 7 8
RX_SYNTH_TOPS := acq_rx_capture acq_rx_fifo acq_clock_reset

.PHONY: rx-unit rx-unit-selftest rx-lint rx-synth

# BUILD
# The kit models are waived from lint so that warnings point at project code
$(RX_UNIT_DIR)/kit_waiver.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "$(RX_CELL_DIR)/verilog/*"\n' > $@

$(RX_UNIT_DIR)/icarus/rx_unit.vvp: $(RX_UNIT_RTL) $(RX_UNIT_BENCH)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s rx_unit_tb $(RX_CELL_MODELS) $(RX_UNIT_RTL) $(RX_UNIT_BENCH) 2> $(@D)/compile.log

# Splitting the bench's initial block into several C++ functions loses the
# join state of a fork, so function splitting is turned off.
$(RX_UNIT_DIR)/verilator/Vrx_unit_tb: $(RX_UNIT_RTL) $(RX_UNIT_BENCH) $(RX_UNIT_DIR)/kit_waiver.vlt
	mkdir -p $(@D)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-ZERODLY \
	  --x-assign unique --x-initial unique --output-split-cfuncs 0 \
	  --top-module rx_unit_tb -Mdir $(@D) -o Vrx_unit_tb \
	  $(RX_UNIT_DIR)/kit_waiver.vlt $(RX_CELL_MODELS) $(RX_UNIT_RTL) $(RX_UNIT_BENCH) > $(@D)/build.log

# RUN
# Icarus drives X outside the valid window; Verilator drives random values
# there and starts every flop at a random value.
rx-unit: $(RX_UNIT_DIR)/icarus/rx_unit.vvp $(RX_UNIT_DIR)/verilator/Vrx_unit_tb
	vvp -n $(RX_UNIT_DIR)/icarus/rx_unit.vvp > $(RX_UNIT_DIR)/icarus/rx_unit.log
	tail -n 2 $(RX_UNIT_DIR)/icarus/rx_unit.log
	grep -q '^RX UNIT PASS' $(RX_UNIT_DIR)/icarus/rx_unit.log
	for seed in $(RX_UNIT_SEEDS); do \
	  $(RX_UNIT_DIR)/verilator/Vrx_unit_tb +random_outside +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(RX_UNIT_DIR)/verilator/rx_unit_$$seed.log; \
	  grep '^RX UNIT' $(RX_UNIT_DIR)/verilator/rx_unit_$$seed.log; \
	  grep -q '^RX UNIT PASS' $(RX_UNIT_DIR)/verilator/rx_unit_$$seed.log || exit 1; \
	done

# Without the flush the held sample must show up as unexpected
rx-unit-selftest: $(RX_UNIT_DIR)/icarus/rx_unit.vvp
	vvp -n $(RX_UNIT_DIR)/icarus/rx_unit.vvp +skip_flush > $(RX_UNIT_DIR)/icarus/rx_unit_selftest.log
	grep -q '^RX UNIT FAIL' $(RX_UNIT_DIR)/icarus/rx_unit_selftest.log

# LINT
rx-lint: $(RX_UNIT_DIR)/kit_waiver.vlt
	for top in $(RX_SYNTH_TOPS); do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $$top \
	    $(RX_UNIT_DIR)/kit_waiver.vlt $(RX_UNIT_RTL) $(addprefix -v ,$(RX_CELL_MODELS)) || exit 1; \
	done

# SYNTHESIS
rx-synth:
	mkdir -p $(RX_UNIT_DIR)/synth
	for top in $(RX_SYNTH_TOPS); do \
	  yosys -q -l $(RX_UNIT_DIR)/synth/$$top.log -p " \
	    read_liberty -lib $(RX_CELL_LIBERTY); \
	    read_slang $(RX_UNIT_RTL) --top $$top; \
	    synth -top $$top -flatten; \
	    select -assert-none t:\$$dlatch* t:\$$_DLATCH*; \
	    dfflibmap -liberty $(RX_CELL_LIBERTY); \
	    abc -liberty $(RX_CELL_LIBERTY); \
	    opt_clean; \
	    check -assert; \
	    tee -o $(RX_UNIT_DIR)/synth/$$top.stat stat -liberty $(RX_CELL_LIBERTY)" || exit 1; \
	done
