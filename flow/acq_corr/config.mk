export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = acq_corr
export DESIGN_NICKNAME = acq_corr

# SOURCES
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/acq_pkg.sv) \
  $(PROJECT_ROOT)/rtl/acq_corr.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/corr_*.sv)) \
  $(PROJECT_ROOT)/rtl/acq_sram_512x32.sv \
  $(PROJECT_ROOT)/rtl/acq_sram_512x64.sv \
  $(PROJECT_ROOT)/rtl/acq_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/acq_sync.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/acq_corr_func.sdc
export LANES ?= $(shell sed -n "s/.*parameter int LANES = \([0-9]*\).*/\1/p" $(PROJECT_ROOT)/rtl/acq_pkg.sv)
export VERILOG_TOP_PARAMS = LANES $(LANES)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# SYNTHESIS
# Logic is mapped against the slow corner, where setup is judged.
export LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# On this kit the area script gives faster logic than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
