# imc_lane flow settings

export DESIGN_NAME = imc_lane
export PLATFORM = ihp-sg13g2

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common
export LANE_FLOW_DIR COMMON_FLOW_DIR PROJECT_DIR

# tap SRAM views
export SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners, with the wire capacitance that sign-off gives the nominal extraction rules
export CORNERS = slow fast
export WIRE_CAP_FACTORS = slow 1.12 fast 0.88 typ 1.0

# constraints
export SDC_FILE ?= $(PROJECT_DIR)/constraints/imc_lane/func.sdc

# synthesis
include $(COMMON_FLOW_DIR)/design.mk
LANE_RTL_LIST := $(call design_rtl,$(PROJECT_DIR)/designs/imc_lane.json)
export VERILOG_FILES = $(wildcard $(addprefix $(PROJECT_DIR)/,$(LANE_RTL_LIST)))
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# floorplan
export FLOORPLAN_UTILIZATION = 0.52
# The tree and repair grew the cell area with scan by 19.2% in L8 and 19.3% with the
# held-update register, and the outline must stay within 1,316,000 um2
export FLOORPLAN_CELL_GROWTH = 1.192
export FLOORPLAN_ASPECT_RATIO = 1.5
export FLOORPLAN_MARGIN = 5
export SRAM_HALO = 10
export SRAM_PIN_HALO = 20
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 0
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# power grid
export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0

# scan
export SCAN_CHAINS = 8

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_8
export CLOCK_PORT_BUFFER = sg13g2_buf_16
export SETUP_WIRE_LENGTH = 450
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
export SETUP_SEQUENCE_UNBUFFERED = unbuffer,sizeup,swap,clone
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(LANE_FLOW_DIR)/fastroute.tcl
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30
# Detailed routing starts down to -0.2 ns: the routed ECO buffers each stage slower than 0.45 ns of slew
# on the paths short of setup, which took the partition from -0.489 ns after routing to +0.138 ns (L8).
export GROUTE_SLACK_FLOOR = -0.2

# fill, without decap cells, which break M1.b
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
