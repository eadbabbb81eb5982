# ==============================================================================
# ceq.toml
# Sign-off configuration of the ceq equalizer
# ==============================================================================

include = "signoff/ceq.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
