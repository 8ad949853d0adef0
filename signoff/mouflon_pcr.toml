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

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]"]
reason = "every spill slot is 128 bytes and aligned to 128 bytes"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a burst carries one record of one to four beats"

[[allow]]
what   = "constant_output"
names  = ["axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]",
          "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]", "axi_awburst[0]", "axi_awburst[1]", "axi_awid"]
reason = "every burst is INCR of 32-byte beats, and writes use one ID so that responses return in order"

[[allow]]
what   = "constant_output"
names  = ["axi_wstrb[*]"]
reason = "every spill beat writes its whole 256 bits"

[[allow]]
what   = "unread_input"
names  = ["axi_bid"]
reason = "AWID is always 0, so BID carries nothing"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]"]
reason = "every register access is a word (interface description, AHB-Lite port)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer, and both have HTRANS[1] set"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]"]
reason = "no register has a field in bits 17 to 11"

# ----------------------------------------------------------------------------
# Crossings between clk and hclk, and the resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_write_path.u_config.u_ahb.request_reg", "u_write_path.u_config.u_core.acknowledge_reg",
          "u_write_path.u_config.u_core.up_reg", "u_write_path.u_config.u_hreset_sync.stage1_reg"]
reason = "request and acknowledge of the configuration handshake, and the up flags of each side, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_write_path.u_config.u_ahb.index[*]_reg", "u_write_path.u_config.u_ahb.mapped_reg",
          "u_write_path.u_config.u_ahb.write_data[*]_reg", "u_write_path.u_config.u_ahb.write_reg"]
reason = "held by the AHB side from its request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_write_path.u_config.u_core.read_data[*]_reg"]
to     = ["u_write_path.u_config.u_ahb.read_data[*]_reg"]
reason = "held by the core side from its acknowledge until the synchronized request falls"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_write_path.u_config.u_hreset_sync.stage0_reg", "u_write_path.u_config.u_hreset_sync.stage1_reg"]
reason = "asserted asynchronously, released through the fabric reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage0_reg", "u_reset_sync.stage1_reg"]
reason = "asserted asynchronously, released through the core reset synchronizer"

# ----------------------------------------------------------------------------
# Faults that the testbench must catch
# ----------------------------------------------------------------------------

# A hull port's queue of create results loses the reset of its read pointer,
# so after rst_n each queued result is read from an earlier record's entry;
# the core-reset rounds with queued count-0 results fail on it.
[[fault]]
patch = "tests/faults/hull_held_read_reset.patch"
fails = "bench:run/test=core_reset,seed=1"
