# ============================================================================
# ctu_top.toml  Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/ctu_top.limits.toml", "signoff/coverage.toml"]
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
