# ============================================================================
# hdmc_1_0_1.toml : sign-off configuration of release 1.0.1, the crossing mend as an ECO on 1.0
# ============================================================================

include  = ["signoff/hdmc.limits.toml", "signoff/bumps.toml"]
name     = "hdmc-release_1_0_1"
design   = "crossing_eco/design_1_0_1.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/hdmc/release_1_0_1/1_2_yosys.v"
odb   = "build/orfs/results/asap7/hdmc/release_1_0_1/6_final.odb"
gds   = "build/orfs/results/asap7/hdmc/release_1_0_1/6_final.gds"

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
model = ["build/release_1_0_1/sim/fakeregfile_64x64.sv"]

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
reason = "answer words held stable by the core side from the acknowledge toggle until the next request: a core reset leaves them (readback_word is loaded only when a readback is captured), and a pkt reset ends a command before its acknowledge toggles; the packet side samples them only after the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Frozen 1.0 layout
# ---------------------------------------------------------------------------
[frozen]
start  = "build/orfs/results/asap7/hdmc/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_56876_",
  "_56877_",
  "_74103_",
  "hold11741",
  "u_cross_core.dropped_q$_SDFFE_PP0P_"
]
reason = "the 5 1.0 cells that the crossing mend removes: u_cross_core.dropped_q, the two gates of its next state and the hold buffer of its old scan hop, which it leaves without loads, and the gate of the old readback gate enable; the ECO lists them in eco_removed.txt"

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 20

# The change has 20 nets to route, and the detailed router rips up and
# routes again the neighbours that its first pass meets around them (256
# nets in all in run x4 on 1.0.1).
[[goal]]
figure = "nets_rerouted"
max    = 400

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# Each plants one half of the RTL before the mend in the copy, so that the
# bench run that checks it is seen to fail on the unmended crossing.
[[fault]]
name  = "core_reset_word"
build = "sh crossing_eco/faults/plant.sh 1_0_1 core_reset_word"
fails = "bench:run/test=core_reset_readback"

[[fault]]
name  = "pkt_reset_wait"
build = "sh crossing_eco/faults/plant.sh 1_0_1 pkt_reset_wait"
fails = "bench:run/test=pkt_reset_readback"
