# warthog_imc synthesis settings

export DESIGN_NAME = warthog_imc
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR PROJECT_DIR

# partition abstract
LANE_VIEWS ?= $(PROJECT_DIR)/build/imc_lane/views
export LANE_LEF = $(LANE_VIEWS)/imc_lane.lef
export LANE_SLOW_LIB = $(LANE_VIEWS)/imc_lane_slow.lib
export LANE_FAST_LIB = $(LANE_VIEWS)/imc_lane_fast.lib

# average SRAM views
export SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SRAM_SLOW_LIB = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export SRAM_FAST_LIB = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# macros as black boxes
export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIB) $(LANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIB) $(LANE_FAST_LIB)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# constraints
export SDC_FILE ?= $(PROJECT_DIR)/constraints/warthog_imc/func.sdc

# The top's own files and the wrappers it shares with the partition. imc_lane itself comes from its Liberty, as a black box with no parameters.
export VERILOG_FILES = $(shell python3 $(TOP_FLOW_DIR)/top_rtl.py $(PROJECT_DIR))
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
