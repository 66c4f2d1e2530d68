# warthog_imc flow: synthesis by ORFS, then the top's own stages

TOP_FLOW_DIR := flow/warthog_imc
BUILD ?= build
TOP_BUILD := $(BUILD)/warthog_imc
TOP_THREADS ?= 4
TOP_LANE_VIEWS_DIR ?= $(BUILD)/imc_lane/views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# views of the partition abstract and the average SRAMs
TOP_LANE_VIEWS = $(TOP_LANE_VIEWS_DIR)/imc_lane.lef $(TOP_LANE_VIEWS_DIR)/imc_lane_slow.lib $(TOP_LANE_VIEWS_DIR)/imc_lane_fast.lib
TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(TOP_LANE_VIEWS_DIR)/imc_lane_slow.lib
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(TOP_LANE_VIEWS_DIR)/imc_lane_fast.lib
TOP_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(TOP_LANE_VIEWS_DIR)/imc_lane_typ.lib
TOP_LANE_NETLIST ?= $(BUILD)/imc_lane/9_eco.v
TOP_LANE_GDS ?= $(BUILD)/imc_lane/9_final.gds
TOP_SDC = constraints/warthog_imc/flow.sdc
TOP_SDC_FILES = $(wildcard constraints/warthog_imc/*.sdc)

# ORFS for synthesis only; TOP_ORFS_ARGS takes extra ORFS settings for a trial
TOP_ORFS_ARGS ?=
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
  LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS_DIR)) NUM_CORES=$(TOP_THREADS) $(TOP_ORFS_ARGS)
TOP_SYNTH_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/warthog_imc/base

# the top's own stages, in OpenROAD from the project's root
TOP_OPENROAD = env PROJECT_DIR=$(CURDIR) COMMON_FLOW_DIR=$(CURDIR)/flow/common TOP_FLOW_DIR=$(CURDIR)/$(TOP_FLOW_DIR) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CORNERS="slow fast" \
  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" TYP_LIB_FILES="$(TOP_TYP_LIBS)" \
  WIRE_CAP_FACTORS="slow 1.12 fast 0.88 typ 1.0" LANE_NETLIST=$(TOP_LANE_NETLIST) \
  openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
STAMP ?= flow/common/stamp.sh
PYTHON_EXE ?= python3

.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-final top-gds top-picture early-top check-bist check-scan-top \
  flat-timing sample-skew flat-ir ir-maps ir-hotspots check-aspect check-pins size-report check-layout check-antenna-strict FORCE
FORCE:

# Stamps are refreshed on every run and change their date only when their inputs' content changes. Synthesis
# reads the partition as a black box, so only its abstract counts there, and its timing counts from placement on.
$(TOP_BUILD)/stamps/synth: FORCE $(TOP_LANE_VIEWS)
	@$(STAMP) $@ $(shell python3 $(TOP_FLOW_DIR)/top_rtl.py .) $(TOP_FLOW_DIR)/top_rtl.py $(TOP_FLOW_DIR)/config.mk \
	  $(TOP_LANE_VIEWS_DIR)/imc_lane.lef -- "$(TOP_ORFS_ARGS)" "$(TOOL_VERSIONS)"
TOP_LANE_TIMING = $(foreach corner,slow typ fast,$(TOP_LANE_VIEWS_DIR)/imc_lane_$(corner).lib)

$(TOP_BUILD)/stamps/floorplan: FORCE
	@$(STAMP) $@ $(addprefix $(TOP_FLOW_DIR)/,plan.tcl routing.tcl floorplan.tcl macros.tcl pins.tcl power.tcl strip_straps.tcl) \
	  flow/common/open.tcl flow/common/make_tracks.tcl flow/common/scan.tcl $(TOP_SDC_FILES)

$(TOP_BUILD)/stamps/place: FORCE
	@$(STAMP) $@ $(TOP_LANE_TIMING) $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOW_DIR)/spread.tcl $(TOP_FLOW_DIR)/scan_chains.tcl flow/common/scan.tcl flow/common/open.tcl \
	  $(TOP_LANE_NETLIST) $(TOP_SDC_FILES)

$(TOP_BUILD)/stamps/cts: FORCE
	@$(STAMP) $@ $(TOP_LANE_TIMING) $(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/spread.tcl $(TOP_FLOW_DIR)/tree.tcl $(TOP_FLOW_DIR)/routing.tcl flow/common/clocks.tcl flow/common/timing.tcl \
	  flow/common/area.tcl flow/common/open.tcl $(TOP_SDC_FILES)

$(TOP_BUILD)/stamps/groute: FORCE
	@$(STAMP) $@ $(TOP_LANE_TIMING) $(TOP_FLOW_DIR)/groute.tcl $(TOP_FLOW_DIR)/ports.tcl $(TOP_FLOW_DIR)/spread.tcl $(TOP_FLOW_DIR)/routing.tcl $(TOP_FLOW_DIR)/plan.tcl \
	  flow/common/timing.tcl flow/common/area.tcl flow/common/open.tcl $(TOP_SDC_FILES) -- "$(GROUTE_SLACK_FLOOR)"

$(TOP_BUILD)/stamps/route: FORCE
	@$(STAMP) $@ $(TOP_LANE_TIMING) $(TOP_FLOW_DIR)/route.tcl $(TOP_FLOW_DIR)/routing.tcl flow/common/area.tcl flow/common/open.tcl

$(TOP_BUILD)/stamps/eco: FORCE
	@$(STAMP) $@ $(TOP_LANE_TIMING) $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_edits.tcl $(TOP_FLOW_DIR)/tree.tcl $(TOP_FLOW_DIR)/routing.tcl \
	  flow/common/timing.tcl flow/common/area.tcl \
	  flow/common/open.tcl $(TOP_SDC_FILES)

$(TOP_BUILD)/stamps/fix: FORCE
	@$(STAMP) $@ $(TOP_LANE_TIMING) $(TOP_FLOW_DIR)/fix.tcl $(TOP_FLOW_DIR)/tree.tcl $(TOP_FLOW_DIR)/eco_edits.tcl $(TOP_FLOW_DIR)/sram_pin_diodes.txt $(TOP_FLOW_DIR)/routing.tcl flow/common/timing.tcl flow/common/area.tcl \
	  flow/common/open.tcl $(TOP_SDC_FILES)

$(TOP_BUILD)/stamps/final: FORCE
	@$(STAMP) $@ $(TOP_FLOW_DIR)/report.tcl $(TOP_FLOW_DIR)/ports.tcl flow/common/timing.tcl flow/common/clocks.tcl flow/common/open.tcl \
	  $(TOP_LANE_VIEWS_DIR)/imc_lane_typ.lib $(TOP_SDC_FILES)

$(TOP_BUILD)/stamps/gds: FORCE
	@$(STAMP) $@ flow/common/stream.py $(TOP_LANE_GDS) -- $(TOP_PICTURE_LEFS) $(TOP_GDS_INPUTS)

# synthesis with imc_lane and the SRAMs as black boxes
$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ORFS) clean_synth
	TMPDIR=/tmp $(TOP_ORFS) synth
	cp $(TOP_SYNTH_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_SYNTH_RESULTS)/1_synth.odb $@

top-synth: $(TOP_BUILD)/1_synth.odb

# floorplan, macros, pins and power grid, each saving its database
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_1_floorplan.log $(TOP_FLOW_DIR)/floorplan.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_2_macros.log $(TOP_FLOW_DIR)/macros.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_3_pins.log $(TOP_FLOW_DIR)/pins.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_4_power.log $(TOP_FLOW_DIR)/power.tcl

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# global and detailed placement at both corners, with a timing report at the slow one
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/stamps/place
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log $(TOP_FLOW_DIR)/place.tcl

top-place: $(TOP_BUILD)/3_place.odb

# clock trees, with the SRAMs hung on register leaves, and repair at both corners
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/stamps/cts
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log $(TOP_FLOW_DIR)/cts.tcl

top-cts: $(TOP_BUILD)/4_cts.odb

# global route with antenna diodes and repair, judged before detailed routing, with pictures of the grid and the cells
TOP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(TOP_LANE_VIEWS_DIR)/imc_lane.lef
# The setup floor lets detailed routing start with the top's late miss at global route (-1.05 ns, run T5),
# so that a routed top exists; the routed ECO repairs it or the miss is listed. Near met is -0.15 ns.
GROUTE_SLACK_FLOOR ?= -1.1
$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/stamps/groute
	GROUTE_SLACK_FLOOR=$(GROUTE_SLACK_FLOOR) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_groute.log $(TOP_FLOW_DIR)/groute.tcl

$(TOP_BUILD)/warthog_imc_cells.png: $(TOP_BUILD)/5_groute.odb $(TOP_FLOW_DIR)/picture.py
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/picture.py $(TOP_BUILD)/5_groute.def $@ cells $(TOP_PICTURE_LEFS)

top-groute: $(TOP_BUILD)/5_groute.odb $(TOP_BUILD)/warthog_imc_cells.png

# detailed route and fill
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/5_groute.odb $(TOP_BUILD)/stamps/route
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_route.log $(TOP_FLOW_DIR)/route.tcl

top-route: $(TOP_BUILD)/6_route.odb

# extraction and timing of the routed database, one session a corner
$(TOP_BUILD)/6_route_%.spef: $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/stamps/final
	REPORT_STAGE=6_route REPORT_CORNER=$* $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_route_$*.log $(TOP_FLOW_DIR)/report.tcl

# ECO on the routed database in two passes, each with the extraction of its input: the sample tree's spread,
# slew, setup and hold
$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/6_route_slow.spef $(TOP_BUILD)/6_route_fast.spef $(TOP_BUILD)/stamps/eco
	ECO_INPUT=6_route ECO_OUTPUT=7_eco $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_eco.log $(TOP_FLOW_DIR)/eco.tcl

$(TOP_BUILD)/7_eco_%.spef: $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/stamps/final
	REPORT_STAGE=7_eco REPORT_CORNER=$* $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_eco_$*.log $(TOP_FLOW_DIR)/report.tcl

$(TOP_BUILD)/7_eco2.odb: $(TOP_BUILD)/7_eco_slow.spef $(TOP_BUILD)/7_eco_fast.spef $(TOP_BUILD)/stamps/eco
	ECO_INPUT=7_eco ECO_OUTPUT=7_eco2 $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_eco2.log $(TOP_FLOW_DIR)/eco.tcl

$(TOP_BUILD)/7_eco2_%.spef: $(TOP_BUILD)/7_eco2.odb $(TOP_BUILD)/stamps/final
	REPORT_STAGE=7_eco2 REPORT_CORNER=$* $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_eco2_$*.log $(TOP_FLOW_DIR)/report.tcl

# the last fixes by rule on the routed database: partition outputs that break the antenna rule, and slow stages
# on the paths short of a setup margin
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/7_eco2_slow.spef $(TOP_BUILD)/7_eco2_fast.spef $(TOP_BUILD)/stamps/fix
	FIX_INPUT=7_eco2 FIX_OUTPUT=final $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/8_fix.log $(TOP_FLOW_DIR)/fix.tcl

top-eco: $(TOP_BUILD)/final.odb

# extraction and final timing, one session a corner
TOP_FINAL_CORNERS = slow typ fast
$(TOP_BUILD)/final_%.spef: $(TOP_BUILD)/final.odb $(TOP_BUILD)/stamps/final
	REPORT_STAGE=final REPORT_CORNER=$* $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/8_final_$*.log $(TOP_FLOW_DIR)/report.tcl

top-final: $(foreach corner,$(TOP_FINAL_CORNERS),$(TOP_BUILD)/final_$(corner).spef)

# GDS from the final DEF, the partition's GDS and the kit's layouts
TOP_GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TOP_SRAM).gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_LANE_GDS) $(TOP_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/common/stream.py warthog_imc $(TOP_BUILD)/final.def $@ $(PLATFORM_DIR)/sg13g2.map \
		--lef $(TOP_PICTURE_LEFS) --gds $(TOP_LANE_GDS) $(TOP_GDS_INPUTS)

top-gds: $(TOP_BUILD)/final.gds

# picture of the final top's wires by layer, committed as doc/images/top_routed.png
$(TOP_BUILD)/warthog_imc_routed.png: $(TOP_BUILD)/final.odb $(TOP_FLOW_DIR)/picture.py
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/picture.py $(TOP_BUILD)/final.def $@ wires $(TOP_PICTURE_LEFS)

top-picture: $(TOP_BUILD)/warthog_imc_routed.png

# constraints of every mode on the synthesized netlist, with the partition's views
early-top: $(TOP_BUILD)/1_synth.odb $(TOP_LANE_VIEWS_DIR)/imc_lane_typ.lib
	signoff run signoff/warthog_imc.toml --early $(TOP_BUILD)/1_synth.v -D lane_views=$(TOP_LANE_VIEWS_DIR)

# memory BIST from AHB-Lite, and scan shift through every chain, on the top's final netlist with the final partitions
check-bist: $(TOP_BUILD)/final.odb $(BUILD)/imc_lane/9_eco.odb
	bash scripts/bist_netlist.sh --out $(BUILD)/checks/bist $(TOP_BUILD)/final.v $(BUILD)/imc_lane/9_eco.v

check-scan-top: $(TOP_BUILD)/final.odb $(BUILD)/imc_lane/9_eco.odb
	bash scripts/scan_shift.sh --out $(BUILD)/checks/scan_top $(TOP_BUILD)/final.v $(BUILD)/imc_lane/9_eco.v

# flat checks across the hierarchy: timing of every mode, sample-domain skew, IR at 1.25 times the power, layout
flat-timing:
	bash scripts/flat_sta.sh timing --jobs 2

sample-skew:
	bash scripts/flat_sta.sh skew --jobs 2

flat-ir:
	bash scripts/flat_ir.sh

# pin order of both levels from their final DEFs, checked and written as tables into doc/
PIN_RUN ?= $(error set PIN_RUN to the run that made the final DEFs)
check-pins: $(TOP_BUILD)/final.odb $(BUILD)/imc_lane/9_eco.odb
	python3 scripts/pin_order.py --run $(PIN_RUN) --out $(BUILD)/checks/pin_order_warthog_imc.rst $(TOP_BUILD)/final.def
	python3 scripts/pin_order.py --run $(PIN_RUN) --out $(BUILD)/checks/pin_order_imc_lane.rst $(BUILD)/imc_lane/9_eco.def

# cells as placed at each level and in total
size-report: $(TOP_BUILD)/final.odb $(BUILD)/imc_lane/9_eco.odb
	SIZE_LANE_DB=$(BUILD)/imc_lane/9_eco.odb SIZE_TOP_DB=$(TOP_BUILD)/final.odb openroad -no_init -no_splash -exit scripts/size_report.tcl

# drop maps of each level's own grid at 1.25 times the workload's power, from the sign-off runs
IR_RUN ?= $(error set IR_RUN to the runs of the sign-off maps, for example L8-T11)
ir-maps:
	@mkdir -p $(BUILD)/checks/ir_maps
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py $(BUILD)/signoff/imc_lane/ir/$$net.voltage.csv $(BUILD)/checks/ir_maps/imc_lane_$$net.png \
	    --net $$net --scale 1.25 --full-mv 12 --title "IMC_LANE $(IR_RUN) $$net X1.25" || exit 1; \
	  python3 scripts/ir_map.py $(BUILD)/signoff/warthog_imc/ir/$$net.voltage.csv $(BUILD)/checks/ir_maps/warthog_imc_$$net.png \
	    --net $$net --scale 1.25 --full-mv 12 --title "WARTHOG_IMC $(IR_RUN) $$net X1.25" || exit 1; \
	done

# hot spots by the rule of doc/plan.rst (Power), on both levels' sign-off maps and the flat map
ir-hotspots:
	bash scripts/ir_hotspots.sh $(BUILD)/checks/hotspots

# the top's outline against the aspect rule of doc/plan.rst
check-aspect:
	python3 scripts/check_aspect.py --def $(TOP_BUILD)/final.def

check-layout:
	bash scripts/check_layout.sh

# antenna check of the top's GDS, partitions and SRAMs read flat, with the stricter copy of the kit's deck
check-antenna-strict: $(TOP_BUILD)/final.gds
	bash scripts/check_antenna_strict.sh --gds $< --top warthog_imc --out $(BUILD)/checks/antenna_strict
