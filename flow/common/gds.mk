# GDS hand-off checks

PYTHON_EXE ?= python3
GDS_MERGED = $(BUILD)/warthog_imc/final.gds $(BUILD)/imc_lane/9_final.gds \
  $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

.PHONY: check-gds-cells

# compare the cells that the top's, the partition's and the kit's layouts share by name
check-gds-cells: $(BUILD)/warthog_imc/final.gds $(BUILD)/imc_lane/9_final.gds
	$(PYTHON_EXE) scripts/check_gds_cells.py $(GDS_MERGED)
