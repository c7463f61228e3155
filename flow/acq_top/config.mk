export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = acq_top
export DESIGN_NICKNAME = acq_top

# SOURCES
# The partition is a hardened block here. Its sources are still read, since
# the front end elaborates a black box before it drops the body.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = acq_corr
export SDC_FILE = $(PROJECT_ROOT)/constraints/acq_top_func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The 512x64 view only lets the partition sources elaborate.
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# SYNTHESIS
export LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/acq_top/synth_canonicalize.tcl
