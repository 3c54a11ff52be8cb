# ----------------------------------------------------------------------------
# festoon_rse.toml : sign-off configuration of festoon_rse
# ----------------------------------------------------------------------------

include = "signoff/festoon_rse.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_2_yosys.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "w"
sdc  = ["constraints/festoon_rse_w.sdc"]

[[mode]]
name = "n"
sdc  = ["constraints/festoon_rse_n.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/festoon_rse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
