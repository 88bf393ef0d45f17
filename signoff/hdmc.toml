# ============================================================================
# hdmc.toml : sign-off configuration of the hdmc block
# ============================================================================

include = ["signoff/hdmc.limits.toml", "signoff/bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/hdmc/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/hdmc/base/6_final.odb"
gds   = "build/orfs/results/asap7/hdmc/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hdmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdmc_shift.sdc"]

# ---------------------------------------------------------------------------
# Table macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for SDFH cells and stitches eight chains after global placement"

# ---------------------------------------------------------------------------
# Port budgets in shift
# ---------------------------------------------------------------------------
# The specification budgets the data ports in func only. In shift the tester
# drives and samples them at half the 10 ns period, like the scan ports.
[[timing.port]]
name       = "smp_*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "cmd_*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5
