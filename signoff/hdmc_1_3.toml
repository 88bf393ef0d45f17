# ============================================================================
# hdmc_1_3.toml : sign-off configuration of release 1.3
# ============================================================================

include  = ["signoff/hdmc.limits.toml", "signoff/bumps.toml"]
name     = "hdmc-release_1_3"
design   = "release_1_3/design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/hdmc/release_1_3/1_2_yosys.v"
odb   = "build/orfs/results/asap7/hdmc/release_1_3_eco/6_final.odb"
gds   = "build/orfs/results/asap7/hdmc/release_1_3_eco/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["release_1_3/hdmc_func_1_3.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdmc_shift.sdc"]

# ---------------------------------------------------------------------------
# Table macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/release_1_3/sim/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for SDFH cells and stitches eight chains after global placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.sync_stage"]
modes  = ["func"]
reason = "asynchronous core reset pin, synchronized by two flops into a synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["pkt_rst_n"]
to     = ["u_pkt_reset_sync.sync_stage"]
modes  = ["func"]
reason = "asynchronous packet reset pin, synchronized by two flops into a synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.sync_stage[1]", "u_pkt_reset_sync.sync_stage[1]"]
reason = "each domain sees the other's synchronized reset through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packet.request_toggle", "u_cross_core.acknowledge_toggle"]
reason = "request and acknowledge toggles of the packet crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_packet.request_opcode", "u_packet.request_address", "u_packet.request_data", "u_packet.buffer_q"]
reason = "request words held stable by the packet side from the request toggle until the acknowledge returns; the core samples them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cross_core.answer_data", "u_cross_core.answer_timeout", "u_table.readback_word"]
reason = "answer words held stable by the core side from the acknowledge toggle until the next request, whatever the core reset does (readback_word is loaded only when a readback is captured); the packet side samples them only after the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Frozen 1.0 boundary
# ---------------------------------------------------------------------------
# Release 1.3 is placed and routed anew, so only what chip integration sees
# of the 1.0 block is held.
[frozen]
start = "build/orfs/results/asap7/hdmc/eco/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------------------
# Speed grade, power and area
# ---------------------------------------------------------------------------
# The locked period limit is a longest value, so the grade is fixed here on
# the first clock's period, core_clk.
[[goal]]
figure = "period_ns"
max    = 0.8

# energy per vector within 5% of 1.2's 64.43 mW at 889 ps
[[goal]]
figure = "power_mw"
max    = 75

# the macro views scale with the clock (estimate 35.5 mW)
[[goal]]
figure = "macro_power_mw"
max    = 36

# clock energy per cycle within 5% of 1.2's 7.11 mW at 889 ps
[[goal]]
figure = "clock_power_mw"
max    = 8.3

# release 1.0's cell area
[[goal]]
figure = "cell_area_um2"
max    = 6437.6
