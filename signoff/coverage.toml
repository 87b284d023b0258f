# ============================================================================
# coverage.toml  Coverage exclusions of the top level
# ============================================================================

# Included by the top level only. The module below is not part of the shard
# partition, where the exclusion would match nothing.

# ----------------------------------------------------------------------------
# AXI slave
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "ctu_axi_regs"
text   = ["default: begin"]
reason = "access_state has three codes. The AXI reset loads ACCESS_IDLE and every arm assigns a named code, so the fourth code exists only before the first AXI reset"
