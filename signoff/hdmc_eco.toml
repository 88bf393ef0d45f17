# ============================================================================
# hdmc_eco.toml : sign-off configuration of release 1.1, an ECO on 1.0
# ============================================================================

include  = ["signoff/hdmc.limits.toml", "signoff/bumps.toml"]
name     = "hdmc-release_1_1"
design   = "eco/design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/hdmc/release_1_1/1_2_yosys.v"
odb   = "build/orfs/results/asap7/hdmc/release_1_1/6_final.odb"
gds   = "build/orfs/results/asap7/hdmc/release_1_1/6_final.gds"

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
model = ["build/release_1_1/sim/fakeregfile_64x64.sv"]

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

# ---------------------------------------------------------------------------
# Frozen 1.0 layout
# ---------------------------------------------------------------------------
[frozen]
start  = "build/orfs/results/asap7/hdmc/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_49826_", "_49827_", "_49828_", "_49829_", "_49830_", "_49831_",
  "_49832_", "_49833_", "_49889_", "_49890_", "_49891_", "_49892_",
  "_49893_", "_49894_", "_49895_", "_49896_", "_49898_", "_49903_",
  "_49904_", "_49905_", "_49906_", "_49911_", "_49912_", "_49913_",
  "_49914_", "_49915_", "_49916_", "_49918_", "_49926_", "_49927_",
  "_49928_", "_49929_", "_55039_", "_55069_", "_55070_", "_55071_",
  "_55073_", "_55074_", "_55075_", "_55076_", "_55077_", "_55078_",
  "_55079_", "_55081_", "_55085_", "_55086_", "_55090_", "_55091_",
  "_55092_", "_55100_", "_55101_", "_55102_", "_55103_", "_55104_",
  "_55106_", "_55108_", "_55109_", "_55110_", "_55111_", "_55113_",
  "_55114_", "_55116_", "_55118_", "_55119_", "_55120_", "_55121_",
  "_55122_", "_55123_", "_55124_", "_55125_", "_55126_", "_55127_",
  "_55129_", "_55130_", "_57006_", "_57007_", "_57008_", "_57009_",
  "_57053_", "_57054_", "_57055_", "_57056_", "_57057_", "_57058_",
  "_57063_", "_57064_", "place5551", "rebuffer13407", "rebuffer13502"
]
reason = "the 89 1.0 gates that the release 1.1 netlist change leaves without loads: the old next-state logic of the packet unit's command word, word count, state, output valid and argument error, and of three bits of the core answer word, whose new logic is copied from the 1.1 synthesis; the ECO lists them in eco_removed.txt"

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "nets_rerouted"
max    = 1300
