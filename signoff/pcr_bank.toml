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

# ----------------------------------------------------------------------------
# Bench of the bank's own ports
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "pcr_bank_tb"
files    = ["tb/pcr_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/pcr_bank/1_synth.v"
odb   = "build/pcr_bank/10_final.odb"
gds   = "build/pcr_bank/views/pcr_bank.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/pcr_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/pcr_bank.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, from flat timing
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["req_tab_index*", "req_tab_valid"]
modes    = ["func"]
input_ns = [0.100, 0.585]

[[timing.port]]
name     = ["req_tab_*"]
modes    = ["func"]
input_ns = [0.100, 0.680]

[[timing.port]]
name     = ["req_wr_data*"]
modes    = ["func"]
input_ns = [0.050, 0.480]

[[timing.port]]
name     = ["req_wr_row[1]", "req_wr_row[2]", "req_wr_row[3]", "req_wr_row[4]",
            "req_wr_row[5]", "req_wr_row[6]", "req_wr_row[7]", "req_wr_row[8]"]
modes    = ["func"]
input_ns = [0.050, 0.410]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.050, 0.424]

[[timing.port]]
name     = ["req_wr_*", "req_rd_*", "req_take*"]
modes    = ["func"]
input_ns = [0.050, 0.355]

[[timing.port]]
name      = ["ret_beat_*"]
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ret_*"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name       = ["scan_*", "test_mode"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name     = ["req_tab_*"]
modes    = ["shift"]
input_ns = [0.100, 3.0]

[[timing.port]]
name     = ["req_wr_*", "req_rd_*", "req_take*", "rst_n"]
modes    = ["shift"]
input_ns = [0.050, 3.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank has no test-mode logic; the port keeps the partition's interface equal to the top's scan controls"
