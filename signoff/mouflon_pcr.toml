# ============================================================================
# mouflon_pcr.toml : sign-off configuration of the subsystem top
# ============================================================================

include = "signoff/mouflon_pcr.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/mouflon_pcr/1_synth.v"
odb   = "build/mouflon_pcr/10_final.odb"
gds   = "build/mouflon_pcr/views/mouflon_pcr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/mouflon_pcr.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/mouflon_pcr.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened bank
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "pcr_bank"
lef  = "build/pcr_bank/views/pcr_bank.lef"
gds  = "build/pcr_bank/views/pcr_bank.gds"
lib  = { slow = "build/pcr_bank/views/pcr_bank_SS.lib", typical = "build/pcr_bank/views/pcr_bank_TT.lib", fast = "build/pcr_bank/views/pcr_bank_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"
