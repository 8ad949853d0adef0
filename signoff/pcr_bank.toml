# ============================================================================
# pcr_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/pcr_bank.limits.toml"
design  = "designs/pcr_bank.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]
