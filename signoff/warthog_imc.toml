include = "signoff/warthog_imc.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
