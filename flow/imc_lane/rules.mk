# imc_lane partition flow

LANE := $(BUILD)/imc_lane
LANE_CONFIG := flow/imc_lane/config.mk
LANE_SDC ?= constraints/imc_lane/func.sdc
LANE_STAMPS := $(LANE)/stamps
LANE_RESULTS := $(LANE)/orfs/results/ihp-sg13g2/imc_lane/base
LANE_VIEWS := $(LANE)/views

include flow/common/design.mk
LANE_RTL := $(or $(VERILOG_FILES),$(wildcard $(call design_rtl,designs/imc_lane.json)))

# ORFS with the partition's settings, for synthesis and for the own stages
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) WORK_HOME=$(abspath $(LANE)/orfs) \
	NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(LANE_SDC)) LANE_BUILD=$(abspath $(LANE))
lane_stage = $(LANE_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3)

# inputs that every own stage shares
LANE_COMMON := $(LANE_CONFIG) flow/common/open.tcl
LANE_CONSTRAINTS = $(sort $(LANE_SDC) $(wildcard $(dir $(LANE_SDC))*.sdc))

.PHONY: lane-synth lane-floorplan lane-pdn lane-gplace lane-place lane-views \
	ci-flow check-floorplan early-lane clean-lane
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-gplace: $(LANE)/4_gplace.odb
lane-place: $(LANE)/5_place.odb
lane-views: $(LANE_VIEWS)/imc_lane.lef $(LANE_VIEWS)/imc_lane_slow.lib $(LANE_VIEWS)/imc_lane_fast.lib

# synthesis
$(LANE_STAMPS)/synth: FORCE
	@$(STAMP) $@ designs/imc_lane.json $(LANE_RTL) $(LANE_CONFIG) -- "$(TOOL_VERSIONS)"

# ORFS rebuilds by date, so clear its synthesis whenever the stamp moves.
$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth
	$(LANE_ORFS) clean_synth
	TMPDIR=/tmp $(LANE_ORFS) synth
	@grep -A14 "Chip area\|cells$$" $(LANE)/orfs/reports/ihp-sg13g2/imc_lane/base/synth_stat.txt | head -40

# floorplan, scan replacement and pins
$(LANE_STAMPS)/floorplan: FORCE | $(LANE_RESULTS)/1_synth.odb
	@$(STAMP) $@ $(LANE_RESULTS)/1_synth.odb flow/imc_lane/floorplan.tcl flow/imc_lane/pins.tcl \
		flow/common/scan.tcl flow/common/make_tracks.tcl $(LANE_COMMON)

$(LANE)/2_floorplan.odb: $(LANE_STAMPS)/floorplan
	$(call lane_stage,flow/imc_lane/floorplan.tcl,2_floorplan)

# power grid
$(LANE_STAMPS)/pdn: FORCE | $(LANE)/2_floorplan.odb
	@$(STAMP) $@ $(LANE)/2_floorplan.odb flow/imc_lane/pdn.tcl $(LANE_COMMON)

$(LANE)/3_pdn.odb: $(LANE_STAMPS)/pdn
	$(call lane_stage,flow/imc_lane/pdn.tcl,3_pdn)

# global placement and scan stitching
$(LANE_STAMPS)/gplace: FORCE | $(LANE)/3_pdn.odb
	@$(STAMP) $@ $(LANE)/3_pdn.odb flow/imc_lane/gplace.tcl flow/common/scan.tcl \
		flow/imc_lane/fastroute.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE)/4_gplace.odb: $(LANE_STAMPS)/gplace
	$(call lane_stage,flow/imc_lane/gplace.tcl,4_gplace)

# repair, detailed placement and timing
$(LANE_STAMPS)/place: FORCE | $(LANE)/4_gplace.odb
	@$(STAMP) $@ $(LANE)/4_gplace.odb flow/imc_lane/place.tcl flow/common/timing.tcl \
		$(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE)/5_place.odb: $(LANE_STAMPS)/place
	$(call lane_stage,flow/imc_lane/place.tcl,5_place)

# early abstract, one session a corner
$(LANE_STAMPS)/views: FORCE | $(LANE)/5_place.odb
	@$(STAMP) $@ $(LANE)/5_place.odb flow/imc_lane/views.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE_VIEWS)/imc_lane.lef: $(LANE_STAMPS)/views
	$(call lane_stage,flow/imc_lane/views.tcl,6_views_lef,VIEW=lef)

$(LANE_VIEWS)/imc_lane_%.lib: $(LANE_STAMPS)/views
	$(call lane_stage,flow/imc_lane/views.tcl,6_views_$*,VIEW=$*)

# landing checks
ci-flow: $(LANE)/4_gplace.odb
	$(call lane_stage,flow/imc_lane/ci_checks.tcl,ci_checks,CHECK_DB=$(abspath $<))

CHECK_DB ?= $(LANE)/5_place.odb
check-floorplan: $(if $(filter $(LANE)/%,$(CHECK_DB)),$(CHECK_DB))
	$(call lane_stage,scripts/check_floorplan.tcl,check_floorplan,CHECK_DB=$(abspath $(CHECK_DB)))

early-lane: $(LANE)/4_gplace.odb
	signoff run signoff/imc_lane.toml --early $<

clean-lane:
	rm -rf $(LANE)/orfs $(LANE)/stamps $(LANE)/*.odb $(LANE_VIEWS) $(LANE)/reports
