# WARTHOG-IMC build

BUILD ?= build
NUM_CORES ?= 4

# installed flow and kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_HOME PDK_ROOT

STAMP := flow/common/stamp.sh
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

.PHONY: all ci signoff FORCE
all: lane-place

# checks run on every landing
ci:
	bash scripts/ci_checks.sh

FORCE:

# every level rebuilt from a clean checkout, signed off, checked and handed off; hours, outside CI
signoff:
	bash scripts/make_signoff.sh

include flow/imc_lane/rules.mk
-include flow/warthog_imc/rules.mk
include flow/handoff/rules.mk
include flow/common/gds.mk
