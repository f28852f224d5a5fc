# OpenROAD-flow-scripts settings for synthesis of hpd

HPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hpd
export DESIGN_NICKNAME = hpd

# Sources
export VERILOG_FILES = $(sort $(wildcard $(HPD_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HPD_ROOT)/constraints/hpd_common.sdc

# SRAM views from the PDK, since the platform lacks the two-port macro
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Mapping at the slow corner and the clk_sys period
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7000

# The area script gives faster logic than the speed script on this kit (7 ns met against a 1.25 ns miss).
# Either script leaves about one buffer per logic cell. Our floorplan stage removes them before it
# measures the area, which REMOVE_ABC_BUFFERS would do in the stock floorplan that we do not run.
export ABC_AREA = 1

# Flat, so that every path between units is timed with real wires and the macros keep names such as u_dump_i.u_ram
export SYNTH_HIERARCHICAL = 0
