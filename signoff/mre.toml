include = "signoff/mre.limits.toml"
design = "design.json"

# centroid banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# calibration
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# group table, point list, track tables
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
