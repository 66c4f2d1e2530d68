# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_CHECK ?= $(BUILD)/checks/handoff
HANDOFF_RUN ?=
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist

# signed-off databases, by default the ones in the build tree
HANDOFF_LANE_BUILD ?= $(LANE)
HANDOFF_LANE_STAGE ?= $(HANDOFF_LANE_BUILD)/9_eco
HANDOFF_LANE_GDS ?= $(HANDOFF_LANE_BUILD)/9_final.gds
HANDOFF_LANE_VIEWS ?= $(HANDOFF_LANE_BUILD)/views
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TOP_STAGE ?= $(HANDOFF_TOP_BUILD)/final
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_BUILD)/final.gds

# kit timing views of each corner
HANDOFF_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
HANDOFF_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
HANDOFF_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib

# Each hand-off file with the file that it is copied or written from, for the manifest
HANDOFF_SOURCES = \
  imc_lane/imc_lane.gds=$(HANDOFF_LANE_GDS) \
  imc_lane/imc_lane.lef=$(HANDOFF_LANE_VIEWS)/imc_lane.lef \
  imc_lane/imc_lane.v=$(HANDOFF_LANE_STAGE).v \
  $(foreach corner,$(HANDOFF_CORNERS),imc_lane/imc_lane_$(corner).lib=$(HANDOFF_LANE_VIEWS)/imc_lane_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),imc_lane/imc_lane_$(corner).spef=$(HANDOFF_LANE_STAGE)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),imc_lane/imc_lane_$(mode).sdc=$(HANDOFF_LANE_STAGE).odb) \
  $(foreach mode,$(HANDOFF_MODES),imc_lane/imc_lane_$(mode)_budgets.txt=$(HANDOFF_LANE_STAGE).odb) \
  warthog_imc/warthog_imc.gds=$(HANDOFF_TOP_GDS) \
  warthog_imc/warthog_imc.lef=$(HANDOFF_TOP_STAGE).odb \
  warthog_imc/warthog_imc.v=$(HANDOFF_TOP_STAGE).v \
  $(foreach corner,$(HANDOFF_CORNERS),warthog_imc/warthog_imc_$(corner).lib=$(HANDOFF_TOP_STAGE).odb) \
  $(foreach corner,$(HANDOFF_CORNERS),warthog_imc/warthog_imc_$(corner).spef=$(HANDOFF_TOP_STAGE)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),warthog_imc/warthog_imc_$(mode).sdc=$(HANDOFF_TOP_STAGE).odb) \
  $(foreach mode,$(HANDOFF_MODES),warthog_imc/warthog_imc_$(mode)_budgets.txt=$(HANDOFF_TOP_STAGE).odb)
HANDOFF_FILES = $(foreach source,$(HANDOFF_SOURCES),$(HANDOFF)/$(firstword $(subst =, ,$(source))))

# OpenROAD from the project's root with the settings in the first argument, the kit's views and, for the top,
# the partition's timing models named by the second
handoff_openroad = env $(1) PROJECT_DIR=$(CURDIR) COMMON_FLOW_DIR=$(CURDIR)/flow/common PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIB_FILES="$(HANDOFF_SLOW_LIBS) $(if $(2),$(2)_slow.lib)" \
  TYP_LIB_FILES="$(HANDOFF_TYP_LIBS) $(if $(2),$(2)_typ.lib)" \
  FAST_LIB_FILES="$(HANDOFF_FAST_LIBS) $(if $(2),$(2)_fast.lib)" \
  HANDOFF_OUT=$(abspath $(@D)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "handoff: copied $< to $@"

.PHONY: handoff check-handoff
handoff: $(HANDOFF)/manifest.csv

# partition: layout, abstract, timing models, netlist and extraction as signed off
$(HANDOFF)/imc_lane/imc_lane.gds: $(HANDOFF_LANE_GDS)
	$(handoff_copy)

$(HANDOFF)/imc_lane/imc_lane.lef: $(HANDOFF_LANE_VIEWS)/imc_lane.lef
	$(handoff_copy)

$(HANDOFF)/imc_lane/imc_lane_%.lib: $(HANDOFF_LANE_VIEWS)/imc_lane_%.lib
	$(handoff_copy)

$(HANDOFF)/imc_lane/imc_lane.v: $(HANDOFF_LANE_STAGE).v
	$(handoff_copy)

$(HANDOFF)/imc_lane/imc_lane_%.spef: $(HANDOFF_LANE_STAGE)_%.spef
	$(handoff_copy)

# partition constraints and port budgets, one session a mode
$(HANDOFF)/imc_lane/imc_lane_%.sdc $(HANDOFF)/imc_lane/imc_lane_%_budgets.txt: $(HANDOFF_LANE_STAGE).odb \
  $(HANDOFF_LANE_STAGE)_slow.spef $(HANDOFF_LANE_STAGE)_fast.spef flow/handoff/constraints.tcl flow/common/open.tcl \
  $(wildcard constraints/imc_lane/*.sdc)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_openroad,HANDOFF_DESIGN=imc_lane HANDOFF_MODE=$* HANDOFF_DB=$(abspath $<) \
	  HANDOFF_SPEF_STEM=$(abspath $(HANDOFF_LANE_STAGE))) -log $(HANDOFF_WORK)/logs/imc_lane_sdc_$*.log flow/handoff/constraints.tcl

# top: layout with the partitions and SRAMs, netlist and extraction as signed off
$(HANDOFF)/warthog_imc/warthog_imc.gds: $(HANDOFF_TOP_GDS)
	$(handoff_copy)

$(HANDOFF)/warthog_imc/warthog_imc.v: $(HANDOFF_TOP_STAGE).v
	$(handoff_copy)

$(HANDOFF)/warthog_imc/warthog_imc_%.spef: $(HANDOFF_TOP_STAGE)_%.spef
	$(handoff_copy)

# top abstract, and a timing model a corner, each in its own session
$(HANDOFF)/warthog_imc/warthog_imc.lef: $(HANDOFF_TOP_STAGE).odb flow/handoff/views.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_openroad,HANDOFF_DESIGN=warthog_imc HANDOFF_VIEW=lef HANDOFF_DB=$(abspath $<)) \
	  -log $(HANDOFF_WORK)/logs/warthog_imc_lef.log flow/handoff/views.tcl

$(HANDOFF)/warthog_imc/warthog_imc_%.lib: $(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_STAGE)_%.spef \
  $(HANDOFF_LANE_VIEWS)/imc_lane_%.lib flow/handoff/views.tcl flow/common/open.tcl $(TOP_SDC_FILES)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_openroad,HANDOFF_DESIGN=warthog_imc HANDOFF_VIEW=$* HANDOFF_DB=$(abspath $<) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_STAGE))_$*.spef,$(abspath $(HANDOFF_LANE_VIEWS))/imc_lane) \
	  -log $(HANDOFF_WORK)/logs/warthog_imc_lib_$*.log flow/handoff/views.tcl

# top constraints and port budgets, one session a mode
$(HANDOFF)/warthog_imc/warthog_imc_%.sdc $(HANDOFF)/warthog_imc/warthog_imc_%_budgets.txt: $(HANDOFF_TOP_STAGE).odb \
  $(HANDOFF_TOP_STAGE)_slow.spef $(HANDOFF_TOP_STAGE)_fast.spef $(HANDOFF_LANE_VIEWS)/imc_lane_slow.lib \
  $(HANDOFF_LANE_VIEWS)/imc_lane_fast.lib flow/handoff/constraints.tcl flow/common/open.tcl $(TOP_SDC_FILES)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_openroad,HANDOFF_DESIGN=warthog_imc HANDOFF_MODE=$* HANDOFF_DB=$(abspath $<) \
	  HANDOFF_SPEF_STEM=$(abspath $(HANDOFF_TOP_STAGE)),$(abspath $(HANDOFF_LANE_VIEWS))/imc_lane) \
	  -log $(HANDOFF_WORK)/logs/warthog_imc_sdc_$*.log flow/handoff/constraints.tcl

# The manifest is written on every call, so that it always names the run and commit of this call.
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) flow/handoff/manifest.py FORCE
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run of the databases, for example HANDOFF_RUN=T10"; exit 1; }
	$(PYTHON_EXE) flow/handoff/manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  --commit "$$(git describe --always --dirty --abbrev=7)" $(HANDOFF_SOURCES)

# read every hand-off file back in a fresh session
check-handoff:
	bash scripts/check_handoff.sh --folder $(HANDOFF) --out $(HANDOFF_CHECK) --threads $(HANDOFF_THREADS)
