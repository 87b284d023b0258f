# ============================================================================
# ctu_shard.toml  Sign-off configuration of the shard partition
# ============================================================================

include = "signoff/ctu_shard.limits.toml"
design  = "designs/ctu_shard.json"

[files]
synth = "build/ctu_shard/synth.v"
odb   = "build/ctu_shard/final.odb"
gds   = "build/ctu_shard/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctu_shard_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctu_shard_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Only in the bench, which tests the shard where it stands in the top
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
# Port budgets
# ----------------------------------------------------------------------------

# Every shard port is registered inside the shard and driven or read by a
# register in the top strip below it, so the outside of each path is one
# flop and about 40 um of wire. One set serves all four placements. Hold
# on the paths into the shard is repaired at the top against the shard's
# timing view, so inputs change at least 90 ps after the mean clock arrival.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.090, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.090, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Request bits [127:120] are the TCP flags. The state machine reads FIN,
# SYN, RST and ACK only (Cutbank-CTU interface datasheet, section 6.2).
[[allow]]
what   = "unread_input"
names  = ["req_data[123]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "PSH, URG, ECE and CWR are carried with the request but change no line or result"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed views of the partition equal those that make handoff built.
[[rebuilt]]
committed = "handoff/ctu_shard.lef"
built     = "build/handoff/ctu_shard.lef"

[[rebuilt]]
committed = "handoff/ctu_shard_*.lib"
built     = "build/handoff/ctu_shard_*.lib"

[[rebuilt]]
committed = "handoff/ctu_shard_pins.txt"
built     = "build/handoff/ctu_shard_pins.txt"

[[rebuilt]]
committed = "handoff/ctu_shard_scan.txt"
built     = "build/handoff/ctu_shard_scan.txt"
