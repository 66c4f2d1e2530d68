include = "signoff/imc_lane.limits.toml"
design = "designs/imc_lane.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
