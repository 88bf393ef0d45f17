# ============================================================================
# hdmc.toml : sign-off configuration of the hdmc block
# ============================================================================

include = ["signoff/hdmc.limits.toml", "signoff/bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/hdmc/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/hdmc/eco/6_final.odb"
gds   = "build/orfs/results/asap7/hdmc/eco/6_final.gds"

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
reason = "answer_data and answer_timeout held stable by the core side from the acknowledge toggle until the next request; readback_word is loaded at every core edge of a core reset, so a reset that acts after the acknowledge toggle and before the packet side samples it can replace the word that the packet side takes; the packet side samples them only after the synchronized acknowledge"
