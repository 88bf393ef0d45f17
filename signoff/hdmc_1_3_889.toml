# ============================================================================
# hdmc_1_3_889.toml : function checks of the 1.3 copy at 889 ps
# ============================================================================

include  = ["signoff/hdmc.limits.toml"]
name     = "hdmc-release_1_3-889"
design   = "release_1_3/design_889.json"
patience = 4

# The locked bench's reference model gives up on run random, seed 1, at
# 800 ps (more than 3,000 candidate states), the same for the 1.2 RTL, so
# coverage and mutants cannot run on the 1.3 configuration. This one runs
# the function checks of the same copy at 889 ps, where they ran for 1.2.
# Only lock, design, bench, coverage and mutants are run from it.

# ---------------------------------------------------------------------------
# Table macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/release_1_3/sim/fakeregfile_64x64.sv"]

