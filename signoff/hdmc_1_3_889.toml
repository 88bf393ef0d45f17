# ============================================================================
# hdmc_1_3_889.toml : function checks of the 1.3 copy at 889 ps
# ============================================================================

include  = ["signoff/hdmc.limits.toml"]
name     = "hdmc-release_1_3-889"
design   = "release_1_3/design_889.json"
patience = 4

# Release 1.3 also serves the 9 GS/s converter, so its copy is run at 889 ps
# as well. Only lock, design, bench, coverage and mutants are run from it.

# ---------------------------------------------------------------------------
# Table macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/release_1_3/sim/fakeregfile_64x64.sv"]

