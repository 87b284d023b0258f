# ============================================================================
# ctu_top.toml  Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/ctu_top.limits.toml", "signoff/coverage.toml", "signoff/ctu_top_power.toml"]
design   = "designs/ctu_top.json"
patience = 3

[files]
synth = "build/ctu_top/synth.v"
odb   = "build/ctu_top/final.odb"
gds   = "build/ctu_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "ctu_shard"
lef   = "build/ctu_shard/views/ctu_shard.lef"
gds   = "build/ctu_shard/final.gds"
lib   = { slow = "build/ctu_shard/views/ctu_shard_SS.lib", typical = "build/ctu_shard/views/ctu_shard_TT.lib", fast = "build/ctu_shard/views/ctu_shard_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The AXI4-Lite slave ignores address bits [1:0] and both protection fields,
# and every writable register bit is in byte 0 (Cutbank-CTU interface
# datasheet, section 7.1).
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "accesses are word-wide, so the byte address within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]",
          "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "the register block makes no privileged or secure distinction, so the protection fields are not used"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
          "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
          "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
          "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable register bit is in byte 0, so write data above bit 1 and the strobes of bytes 1 to 3 change nothing"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed views of the block equal those that make handoff built.
[[rebuilt]]
committed = "handoff/ctu_top.lef"
built     = "build/handoff/ctu_top.lef"

[[rebuilt]]
committed = "handoff/ctu_top_*.lib"
built     = "build/handoff/ctu_top_*.lib"

[[rebuilt]]
committed = "handoff/ctu_top_pins.txt"
built     = "build/handoff/ctu_top_pins.txt"

[[rebuilt]]
committed = "handoff/ctu_top_scan.txt"
built     = "build/handoff/ctu_top_scan.txt"
