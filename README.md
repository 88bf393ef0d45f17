# HDMC: Hadamard-domain mismatch canceller

HDMC removes the gain, timing-skew and offset mismatch of the eight-way
time-interleaved 9 GS/s ADC of a direct-RF base-station receiver. Each
1.125 GHz core cycle it takes one vector of eight 12-bit samples, rotates it
by an eight-point Hadamard transform, subtracts two weighted terms and an
offset from each of the seven non-common components, and returns the
corrected vector 9 cycles later. A sign-error LMS adapts 128 amplitude bins
of weights held in eight fakeregfile_64x64 macros. The block is one flat
level, `hdmc`, in ASAP7, built with OpenROAD-flow-scripts.

<img src="runs/img/s8_route.png" width="200" alt="routed layout"> <img src="runs/img/e3_eco_cells.png" width="200" alt="release 1.1 ECO cells marked">

## Release 1.0

Release 1.0 is commit 5e00776, on the RTL frozen at 0a77b2a. It was signed off
by run s8, `make signoff` from a clean checkout of that commit with `build/`
linked to an empty cache folder, which ended

    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the four-state run, the scan shift, the SLVT share and the withdrawn-shape
check passing, and by run s9, `signoff run signoff/hdmc.toml --release` on the
same build, which also ended SIGNOFF PASS. The records are
`runs/s8_release.rst` and `runs/s7_closure.rst`. The commits after 5e00776
change no input of the 1.0 stages: run e3 rebuilt 1.0 at 78695a5 from an
empty cache folder on a replaced machine, with the same router violation
counts in every pass and the same database SHA-256, and signoff/hdmc.toml
passed again (29 passed) with the own checks.

## Release 1.1

Release 1.1 adds offset tracking (CONTROL bit 1, otrack) and a read-only
REVISION register at 0x04 (HDMC Interface, section 4.1; HDMC Specification,
section 5.5). Nothing changes at the ports, pins, outline, macros, clocks,
modes or latency. It is built as an ECO on the signed-off 1.0 database, and
release 1.0 stays buildable from the same checkout: `rtl/`, `constraints/`,
`flow/`, `design.json`, `signoff/hdmc.toml` and the 1.0 stages are those of
1.0. The change is a patch in `eco/` (`rtl.patch`, `bench.patch`), which make
applies to a copy in `build/release_1_1`.

`make release-1.1` rebuilds or reuses the 1.0 database, compares its SHA-256
with the full digest in `eco/release_1_0.sha256` (`flow/check_digest.sh`, which
fails on a database with one flop moved), synthesizes the copy, derives the
gate edits from the two syntheses (`eco/netlist_change.py`, with every reused
net and every unchanged register proved by an ABC SAT sweep) and applies them
to the 1.0 database with every 1.0 cell locked (`eco/eco_1_1.tcl`), then
routes incrementally, buffers new loads of 1.0 nets on paths that miss after
extraction, routes again and writes the GDS (`eco/eco_1_1_route.tcl`). Its
sign-off configuration is `signoff/hdmc_eco.toml` (name hdmc-release_1_1),
with the locked limits, a [frozen] table and its own goals.

Release 1.1 is **signed off** by run e4, one `make signoff` from a clean
clone of cf62189 with `build/` linked to an empty cache folder (fast-forwarded
during its 1.0 route stage to c6332a0, which adds only the record row and
documents), which rebuilt 1.0 with its digest, ran both configurations and the
own checks, built both sets of views and exited 0:

    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures were first written by run e3, on commits 7178165 and cf62189
(the ECO stages) after its 1.0 stages had been rebuilt at 78695a5 from an
empty cache folder, and by `signoff run signoff/hdmc_eco.toml --record` on
that build:

    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with frozen (0 changes to ports, pins, pin order, outline and the placement of
kept cells), equiv, rtl and the goals passing, and the own checks of 1.1
(four-state run of the patched copy, scan shift against the 1.1 chain list,
SLVT share 9.93%, withdrawn shape) passing. The 1.1 views in
`build/handoff_1_1` have a LEF equal to that of 1.0. Run e4 gave the same figures (its netlist and DEF are byte-equal to
e3's). The record is
`runs/e2_eco.rst`.

| Figure | Release 1.0 (runs s8 and e3, one database) | Release 1.1 (run e3) |
|---|---|---|
| cells added, removed, resized, moved | none | 139, 89, 0, 0 (goals: at most 150 added, 0 moved) |
| nets rerouted | none | 575 (goal: at most 1,300) |
| scan chains (flops) | 603 x 6, 604, 331 | chain 2 one longer (604): otrack, link 1.404 um longer |
| setup at SS, func and shift | +8.8 ps, +190.3 ps | +3.4 ps, +117.0 ps |
| hold at SS, TT, FF | +29.4, +22.5, +13.2 ps | +29.4, +22.4, +14.4 ps |
| setup at FF, func and shift | +307.5 ps, +537.7 ps | +307.2 ps, +507.1 ps |
| worst slew | 0.3129 ns at FF (u_ifwht scan enable) | 0.2661 ns at SS, 0.2468 ns at FF (limit 0.32) |
| power, IR drop | 91.74 mW, 1.92% VDD, 1.94% VSS | 91.75 mW, 1.92% VDD, 1.94% VSS |
| time | 52 min, full flow to the ECO database (run e3) | 28 min, copy synthesis to GDS (run e3) |

## Targets and results

The targets are the specification's (`signoff/hdmc.limits.toml` and the
requirements). Every figure below is from run s8 unless its run is named.

| Target | Limit | Measured | Check |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, extracted | 889 ps, slack >= 0 | +8.8 ps func, +190.3 ps shift | `slack` |
| hold at SS, TT and FF | >= 0 | +29.4 ps SS, +22.5 ps TT, +13.2 ps FF (func and shift) | `slack` |
| setup and hold uncertainty | 27 ps, 8 ps | in both SDCs | `sdc` |
| port budgets and port skew | 355 ps in, 400 ps out, 1.25 ns packet; skew 44 ps | met; port skew 21.0 ps core_clk, 15.6 ps pkt_clk | `slack`, `clocks` |
| modes | func and shift | both timed at SS, TT, FF | `corners` |
| slew, capacitance, fanout | Liberty's | 0 over; worst slew 0.3129 ns at FF against 0.32 ns | `electrical` |
| clock slew | 60 ps | 53.0 ps | `clocks` |
| input-to-output latency | constant, <= 12 cycles | 9 cycles, spread 0 | `goals` |
| throughput | 1,000 vectors per 1,000 cycles | 1,000 | `goals` |
| outline | fixed at freeze, die <= 16,100 um2 | die 104.058 x 154.710 um (16,098.8 um2), core 101.358 x 152.010 um | `goals`; `flow/check_floorplan.tcl` |
| starting utilization | 47% | 47.0% at floorplan, 54.5% final | `flow/check_floorplan.tcl`, `placement` |
| cells | about 50,000 placed | 40,891 at synthesis, 48,964 placed | `size`, `placement` |
| SLVT share | <= 28% of cells | 9.91% | `tests/vt_share.tcl` |
| signal and supply layers | M1 to M7, M8 and M9 for power | signals M2 to M7, supply to M9 | `routing` |
| static IR drop | <= 3% per rail | 1.92% VDD, 1.94% VSS at 91.7 mW | `ir` |
| DRC and LVS | no marker beyond a stock block's | DRC pass, LVS pass | `drc`, `lvs` |
| withdrawn 128x64 macro | none read or placed | none in any stage, the GDS or the hand-off views | `tech/check_withdrawn.py` |
| mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 | `mutants` |
| coverage | 90% lines and branches | 100% lines (464), 100% branches (184) | `coverage` |
| gate simulation, equivalence | pass | gatesim 24 of 24, equiv and rtl pass | `gatesim`, `equiv`, `rtl` |
| scan | 8 chains, flushed on the final netlist | pass (7 chains on core_clk, 1 on pkt_clk) | `tests/scan` |
| CI | about 20 minutes | 11 min 54 s from a fresh clone of 53ea7a1 with an empty HOME, with the checks of the 1.1 copy | run ci_clean_clone_9 |

The power figures and the macro paths rest on the typical-only view of the
register file, so they are estimates. Two settings of the limits differ on
purpose from the figures of the requirements. The `cells` setting of 100,000
is a ceiling for the size check, which allows synthesized cells up to 1.5
times it, set at twice the planned size because synthesis settings alone move
the count by half; the planned size stays about 50,000 placed cells. The
`macro_mw` setting adds the requirement's 1.2 mW to each macro view's own
power (6.2 mW on the workload), so power and IR drop are judged at 7.4 mW a
macro, which is harder than the requirement.

## Status

Closed: the specification, interface, integration notes and review table
(`doc/`); the cycle-exact reference model; the full RTL, frozen at 0a77b2a;
the self-checking testbench with the scan capture run; the technology script
and its check; the constraints of both modes; the flow to GDS with the
outline fixed at freeze, the 20 ps hold margin and its ECO stage; the scan
chains and their shift simulation; the power grid and bump model; the
hand-off views with stand-alone SDCs per mode and corner, SPEF per RC corner,
extracted timing reports and the memory list (`make views`); `make signoff`
and the release bars from a clean checkout (runs s8 and s9); CI (`make test`,
two lanes in parallel).

Release 1.1 is closed: the patch and the bench phases of the patched copy,
the netlist change, the ECO stages, the ECO configuration and its record, the
1.1 views with the LEF compared with that of 1.0, the own checks of 1.1 and the
CI checks of the patched copy (runs e3 and e4, `runs/e2_eco.rst`). No item of either
release is pending, and `signoff/pending` does not exist.

The known weaknesses below are listed in `doc/design_review.rst`, section 2.

- the LMS converges only weakly on a broadband input (about 4 dB on the gain
  and skew spurs and 12 dB on the offset spurs after 1,048,576 vectors);
- three mutants survive, each shown by reading the RTL to change no port;
- the packet ISSUE wait is reached only by a pkt_rst_n pulse shorter than the
  specified minimum, and no test would miss it;
- the north and south ends of the pin-edge band stay nearly empty;
- in release 1.0 the worst slew, on the scan enable of u_ifwht, is 0.3129 ns
  at FF against 0.32 ns (release 1.1 splits that net: 0.2468 ns at FF);
- the DRC deck runs only on the windows that sign-off draws;
- in release 1.1 a copied gate of the core answer word loads the flop
  u_config.offset_q[2][8] 10 um away, and its 1.0 path to the cancel stage of
  slice 2 fell from +21.96 ps to +3.43 ps at SS, the block's worst; the ECO
  buffers new loads only on paths that miss;
- the ECO takes the clock trunks' double-spacing rule off before its route, so
  the 1.1 database carries no such rule for a later ECO.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test, in two lanes side by side: sign-off's function checks (bench, coverage, mutants), the model's self-checks and the four-state run on three CPUs, for 1.0 and then for the patched copy of 1.1; the flow to placement with the floorplan, supply and withdrawn-shape checks and `signoff run --early` on the others. Each part's log is in `build/test/logs/` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each (variant base); a stage reruns when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`, variant eco): SPEF-safe names and an SLVT swap of each driver over the slew limit, then the flow's final report and GDS |
| `make views` | hand-off views of variant eco in `build/handoff/`, and those of release 1.1 in `build/handoff_1_1/` with its LEF compared with that of 1.0: GDS, LEF, Liberty per corner, netlist, SPEF per RC corner, stand-alone SDC per mode and corner (each timed against its sign-off SDC), timing and clock reports, memory list |
| `make release-1.1` | release 1.1: the patched copy in `build/release_1_1`, its synthesis, the digest check of the 1.0 database, the netlist change and the ECO (variant release_1_1) |
| `make digest-1.0`, `digest-1.1` | compares the rebuilt database of a release with its recorded SHA-256 (`eco/release_1_0.sha256`, `eco/release_1_1.sha256`); `make record-digest-1.1` writes the record from a rebuild |
| `make image-1.1` | the 1.1 layout with the ECO cells marked (`eco/eco_image.tcl`, `runs/img/e3_eco_cells.png`) |
| `make model-1.1` | the offset-tracking study of HDMC Specification, section 5.5, on the patched model |
| `make signoff` | the whole flow, `signoff run signoff/hdmc.toml` and the own checks (scan shift, four-state run, SLVT share, withdrawn shape), then release 1.1: `signoff run signoff/hdmc_eco.toml` and the same checks on the ECO netlist (`make checks-1.1`) |

The block is one level, so the sign-off command's timing is already flat
timing, and no flat run across a hierarchy is needed. Thread counts are pinned
by `NUM_CORES` (12), since routing repeats exactly only at a fixed count.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with read_slang and its ABC (`yosys-abc`, for the proofs of the 1.1
netlist change), GNU patch, Verilator, Icarus Verilog 13, KLayout,
Python 3 with NumPy, and bash with taskset for the two CI lanes. `build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the fakeregfile_64x64 macro |
| `tb/` | self-checking testbench and its reference |
| `model/` | cycle-exact Python reference model, adaptation study, case generator |
| `tests/` | test inputs (`cases/`) and the own checks (four-state run, scan shift, SLVT share) |
| `tech/` | technology script that removes the withdrawn 128x64 views, and its check |
| `constraints/` | SDC of the func and shift modes, and the flow's SDC |
| `flow/` | ORFS settings, the fixed outline, and the floorplan, grid, scan, clock-tree, routing, ECO and hand-off view scripts |
| `signoff/` | sign-off configurations of 1.0 and 1.1, locked limits, bump feed points |
| `eco/` | release 1.1: the RTL and bench patch, its design description, the digest of 1.0, the netlist change, the ECO script and its make rules |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and the records of the runs that decided something |
