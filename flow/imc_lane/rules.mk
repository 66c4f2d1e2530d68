# imc_lane partition flow

LANE := $(BUILD)/imc_lane
LANE_CONFIG := flow/imc_lane/config.mk
LANE_SDC ?= constraints/imc_lane/func.sdc
LANE_STAMPS := $(LANE)/stamps
LANE_RESULTS := $(LANE)/orfs/results/ihp-sg13g2/imc_lane/base
LANE_VIEWS := $(LANE)/views
LANE_EARLY_VIEWS := $(LANE)/views_early
LANE_FINAL_CORNERS := slow fast typ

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

.PHONY: lane-synth lane-floorplan lane-pdn lane-gplace lane-place lane-cts lane-groute lane-route \
	lane-eco lane-grid lane-gds lane-views lane-views-early ci-flow check-floorplan early-lane clean-lane check-antenna-strict-lane
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-gplace: $(LANE)/4_gplace.odb
lane-place: $(LANE)/5_place.odb
lane-cts: $(LANE)/6_cts.odb
lane-groute: $(LANE)/7_groute.odb
lane-route: $(LANE)/8_route.odb $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE)/8_route_$(corner).spef)
lane-eco: $(LANE)/9_eco.odb $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE)/9_eco_$(corner).spef)
lane-grid: $(LANE)/9_grid.odb
lane-gds: $(LANE)/9_final.gds
lane-views: $(LANE_VIEWS)/imc_lane.lef $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE_VIEWS)/imc_lane_$(corner).lib)
lane-views-early: $(LANE_EARLY_VIEWS)/imc_lane.lef $(LANE_EARLY_VIEWS)/imc_lane_slow.lib $(LANE_EARLY_VIEWS)/imc_lane_fast.lib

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

# clock tree, repair at both corners and detailed placement
$(LANE_STAMPS)/cts: FORCE | $(LANE)/5_place.odb
	@$(STAMP) $@ $(LANE)/5_place.odb flow/imc_lane/cts.tcl flow/imc_lane/report.tcl flow/common/timing.tcl \
		flow/common/clocks.tcl flow/common/area.tcl flow/imc_lane/fastroute.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE)/6_cts.odb: $(LANE_STAMPS)/cts
	$(call lane_stage,flow/imc_lane/cts.tcl,6_cts)
	$(call lane_stage,flow/imc_lane/report.tcl,6_cts_slow,REPORT_STAGE=6_cts REPORT_CORNER=slow)
	$(call lane_stage,flow/imc_lane/report.tcl,6_cts_fast,REPORT_STAGE=6_cts REPORT_CORNER=fast)
	$(call lane_stage,flow/imc_lane/report.tcl,6_cts_typ,REPORT_STAGE=6_cts REPORT_CORNER=typ)

# global route, antenna and incremental repair, judged before detailed routing
$(LANE_STAMPS)/groute: FORCE | $(LANE)/6_cts.odb
	@$(STAMP) $@ $(LANE)/6_cts.odb flow/imc_lane/groute.tcl flow/imc_lane/picture.py flow/common/timing.tcl \
		flow/common/area.tcl flow/imc_lane/fastroute.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE)/7_groute.odb: $(LANE_STAMPS)/groute
	$(call lane_stage,flow/imc_lane/groute.tcl,7_groute) || { test ! -f $(LANE)/7_groute_failed.def || \
		$(PYTHON_EXE) flow/imc_lane/picture.py $(LANE)/7_groute_failed.def $(LANE)/reports/7_groute_congestion.rpt \
			$(LANE)/reports/7_groute_congestion.png $(LANE_PICTURE_LEFS); exit 1; }
	$(PYTHON_EXE) flow/imc_lane/picture.py $(LANE)/7_groute.def $(LANE)/reports/7_groute_congestion.rpt \
		$(LANE)/reports/7_groute_congestion.png $(LANE_PICTURE_LEFS)

# detailed route, fill and the routed netlist and DEF
$(LANE_STAMPS)/route: FORCE | $(LANE)/7_groute.odb
	@$(STAMP) $@ $(LANE)/7_groute.odb flow/imc_lane/route.tcl flow/common/area.tcl $(LANE_COMMON)

$(LANE)/8_route.odb: $(LANE_STAMPS)/route
	$(call lane_stage,flow/imc_lane/route.tcl,8_route)

# extraction and final timing, one session a corner
$(LANE_STAMPS)/final: FORCE | $(LANE)/8_route.odb
	@$(STAMP) $@ $(LANE)/8_route.odb flow/imc_lane/report.tcl flow/common/timing.tcl flow/common/clocks.tcl \
		flow/common/area.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE)/8_route_%.spef: $(LANE_STAMPS)/final
	$(call lane_stage,flow/imc_lane/report.tcl,8_final_$*,REPORT_STAGE=8_route REPORT_CORNER=$* REPORT_SPEF=$(abspath $@))

# ECO on the routed database for the last electrical misses, then extraction and timing again
$(LANE_STAMPS)/eco: FORCE | $(LANE)/8_route.odb $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE)/8_route_$(corner).spef)
	@$(STAMP) $@ $(LANE)/8_route.odb $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE)/8_route_$(corner).spef) \
		flow/imc_lane/eco.tcl flow/imc_lane/sram_pin_diodes.txt flow/common/timing.tcl flow/common/area.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE)/9_eco.odb: $(LANE_STAMPS)/eco
	$(call lane_stage,flow/imc_lane/eco.tcl,9_eco)

$(LANE_STAMPS)/final_eco: FORCE | $(LANE)/9_eco.odb
	@$(STAMP) $@ $(LANE)/9_eco.odb flow/imc_lane/report.tcl flow/common/timing.tcl flow/common/clocks.tcl \
		flow/common/area.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE)/9_eco_%.spef: $(LANE_STAMPS)/final_eco
	$(call lane_stage,flow/imc_lane/report.tcl,9_final_$*,REPORT_STAGE=9_eco REPORT_CORNER=$* REPORT_SPEF=$(abspath $@))

# grid clean-up on the routed database, special wires only, so the netlist and the views stay the ECO's
$(LANE_STAMPS)/grid: FORCE | $(LANE)/9_eco.odb
	@$(STAMP) $@ $(LANE)/9_eco.odb flow/imc_lane/grid_fix.tcl $(LANE_COMMON)

$(LANE)/9_grid.odb: $(LANE_STAMPS)/grid
	$(call lane_stage,flow/imc_lane/grid_fix.tcl,9_grid)

# GDS from the final DEF and the kit's layouts
LANE_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LANE_GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
$(LANE_STAMPS)/gds: FORCE | $(LANE)/9_grid.odb
	@$(STAMP) $@ $(LANE)/9_grid.def flow/common/stream.py -- $(LANE_PICTURE_LEFS) $(LANE_GDS_INPUTS)

$(LANE)/9_final.gds: $(LANE_STAMPS)/gds
	$(PYTHON_EXE) flow/common/stream.py imc_lane $(LANE)/9_grid.def $@ $(PLATFORM_DIR)/sg13g2.map \
		--lef $(LANE_PICTURE_LEFS) --gds $(LANE_GDS_INPUTS)

# final abstract and timing models, one session a corner
$(LANE_STAMPS)/views: FORCE | $(LANE)/9_eco.odb $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE)/9_eco_$(corner).spef)
	@$(STAMP) $@ $(LANE)/9_eco.odb $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE)/9_eco_$(corner).spef) \
		flow/imc_lane/views.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE_VIEWS)/imc_lane.lef: $(LANE_STAMPS)/views
	$(call lane_stage,flow/imc_lane/views.tcl,9_views_lef,VIEW=lef VIEW_STAGE=9_eco VIEW_DIR=$(abspath $(LANE_VIEWS)))

$(LANE_VIEWS)/imc_lane_%.lib: $(LANE_STAMPS)/views
	$(call lane_stage,flow/imc_lane/views.tcl,9_views_$*,VIEW=$* VIEW_STAGE=9_eco VIEW_DIR=$(abspath $(LANE_VIEWS)) \
		VIEW_SPEF=$(abspath $(LANE)/9_eco_$*.spef))

# early abstract of the placed partition, for the top's first trials
$(LANE_STAMPS)/views_early: FORCE | $(LANE)/5_place.odb
	@$(STAMP) $@ $(LANE)/5_place.odb flow/imc_lane/views.tcl $(LANE_CONSTRAINTS) $(LANE_COMMON)

$(LANE_EARLY_VIEWS)/imc_lane.lef: $(LANE_STAMPS)/views_early
	$(call lane_stage,flow/imc_lane/views.tcl,6_views_lef,VIEW=lef VIEW_STAGE=5_place VIEW_DIR=$(abspath $(LANE_EARLY_VIEWS)))

$(LANE_EARLY_VIEWS)/imc_lane_%.lib: $(LANE_STAMPS)/views_early
	$(call lane_stage,flow/imc_lane/views.tcl,6_views_$*,VIEW=$* VIEW_STAGE=5_place VIEW_DIR=$(abspath $(LANE_EARLY_VIEWS)))

# landing checks
ci-flow: $(LANE)/4_gplace.odb
	$(call lane_stage,flow/imc_lane/ci_checks.tcl,ci_checks,CHECK_DB=$(abspath $<))

CHECK_DB ?= $(LANE)/5_place.odb
check-floorplan: $(if $(filter $(LANE)/%,$(CHECK_DB)),$(CHECK_DB))
	$(call lane_stage,scripts/check_floorplan.tcl,check_floorplan,CHECK_DB=$(abspath $(CHECK_DB)))

early-lane: $(LANE)/4_gplace.odb
	signoff run signoff/imc_lane.toml --early $<

clean-lane:
	rm -rf $(LANE)/orfs $(LANE)/stamps $(LANE)/*.odb $(LANE)/*.def $(LANE)/*.v $(LANE)/*.spef $(LANE)/*.gds \
		$(LANE)/*.guide $(LANE_VIEWS) $(LANE_EARLY_VIEWS) $(LANE)/reports

# scan shift simulation through the final netlist's chains
check-scan-lane: $(LANE)/9_eco.odb
	bash scripts/scan_shift.sh --out $(BUILD)/checks/scan_lane $(LANE)/9_eco.v

# antenna check of the partition's GDS with the stricter copy of the kit's deck
check-antenna-strict-lane: $(LANE)/9_final.gds
	bash scripts/check_antenna_strict.sh --gds $< --top imc_lane --out $(BUILD)/checks/antenna_strict_lane
