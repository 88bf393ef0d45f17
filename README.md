# HDMC: Hadamard-domain mismatch canceller

HDMC removes the gain, timing-skew and offset mismatch of the eight-way
time-interleaved 9 GS/s ADC of a direct-RF base-station receiver. Each
1.125 GHz core cycle it takes one vector of eight 12-bit samples, rotates it
by an eight-point Hadamard transform, subtracts two weighted terms and an
offset from each of the seven non-common components, and returns the
corrected vector 9 cycles later. A sign-error LMS adapts 128 amplitude bins
of weights held in eight fakeregfile_64x64 macros. The block is one flat
level, `hdmc`, in ASAP7, built with OpenROAD-flow-scripts.

<img src="runs/img/r3_route.png" width="200" alt="routed layout">

## Targets and results

The targets are the specification's (`signoff/hdmc.limits.toml` and the
requirements). Each figure names the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, extracted | 889 ps, slack >= 0 | +5.8 ps func, +164 ps shift | s1 sign-off, `slack` |
| hold at SS and FF | >= 0 | +19.2 ps SS, +3.2 ps FF (func and shift) | s1 sign-off, `slack` |
| setup and hold uncertainty | 27 ps, 8 ps | in both SDCs | s1 sign-off, `sdc` |
| port budgets | 355 ps in, 400 ps out, 1.25 ns packet | met; port skew 22.5 ps | s1 sign-off, `slack`, `clocks` |
| modes | func and shift | both timed at SS, TT, FF | s1 sign-off, `corners` |
| slew, capacitance, fanout | Liberty's | 16 pins over slew by 6.9 ps | s1 sign-off, `electrical` (open) |
| placed timing before routing | within 5% of the period (-44 ps) | -0.53 ps WNS | r3_main, placement |
| input-to-output latency | constant, <= 12 cycles | 9 cycles, spread 0 | s1 sign-off, `goals` |
| throughput | 1,000 vectors per 1,000 cycles | 1,000 | s1 sign-off, `goals` |
| cells | planned 41,000 at synthesis, about 50,000 placed | 40,891 at synthesis, 46,097 placed | s1 sign-off, `size`, `placement` |
| outline | 3:2, long edge west | 101.4 x 152.0 um core, pins on the west edge | s1 sign-off, `placement`; `flow/check_floorplan.tcl` |
| starting utilization | 47% | 47.0% at floorplan, 53.1% final | r3_main; s1 sign-off |
| SLVT share | <= 28% of cells | 10.4% | `tests/vt_share.tcl` on the final database |
| signal and supply layers | M1 to M7, M8 and M9 for power | signals M2 to M7 (1,097 um on M7) | s1 sign-off, `routing` |
| static IR drop | <= 3% per rail | 3.30% VDD, 3.72% VSS at 91.0 mW (open) | s2 sign-off on the ECO database, `ir` |
| DRC and LVS | no marker beyond a stock block's | 0 DRC violations, LVS pass | s1 sign-off, `drc`, `lvs` |
| withdrawn 128x64 macro | none read or placed | none in any stage or the GDS | `tech/check_withdrawn.py` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | s1 sign-off, `mutants` |
| coverage | 90% lines and branches | 99.4% lines, 98.4% branches | s1 sign-off, `coverage` |
| gate simulation, equivalence | pass | gatesim, equiv and rtl pass | s1 sign-off |
| scan | 8 chains, flushed | 603 flops in six chains and 604 in one on core_clk, 331 on pkt_clk | `tests/scan` on the final netlist |

Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and `runs/*.rst`. They were made from the frozen RTL 0a77b2a
with the flow scripts of commit 7ed16b2, and the ECO stage of commit fce0fc9.

## Status

The design is **not signed off**. The frozen RTL (0a77b2a) was taken through
the whole flow to GDS (run r3_main) and the sign-off command was run on it
(run s1). Run s1 ended SIGNOFF FAIL with 24 checks passed, among them setup
and hold in both modes at every corner, DRC, LVS, routing, equivalence, gate
simulation, crossings, mutants, coverage and the goals. It failed on:

- `parasitics`, `power` and `ir`: the scan port buffers were named with bare
  brackets, which the SPEF reader takes for a bus index. An ECO stage
  (`flow/eco_names.tcl`, `make eco`) renames them on the routed database;
  on its output `parasitics` and `power` pass (run s2, 91.0 mW on the workload).
- `electrical`: 16 pins on one net of 47 loads have a slew of 0.3269 ns against
  Liberty's 0.32 ns at SS. This is listed in `signoff/pending`.
- `record`: no earlier recorded run existed. Run s2 wrote `runs/signoff.csv`
  with its power figure.

Run s2 found the static IR drop over the limit on both rails: 3.30% on VDD and
3.72% on VSS, worst at the macro clock buffers in the channels between the
macro pairs. The workload power of 91.0 mW is about three times the
estimate of the specification. This is listed in `signoff/pending`.

No `make signoff` has yet run from a clean checkout; runs r3_main and s1 were
made stage by stage in one build folder. Run r3_main used 14 threads for
detailed routing and the Makefile uses 8, so a rebuild may route differently.

Closed: the specification, interface, integration notes and review table
(`doc/`); the cycle-exact reference model; the full RTL, frozen at 0a77b2a;
the self-checking testbench; the technology script and its check; the
constraints of both modes; the flow to GDS; the scan chains and their shift
simulation; CI (`make test`).

Open: the IR drop (a denser grid over the table strip, or more feed points per bump); the slew ECO and a clean full sign-off run; a run of `make signoff`
from a clean checkout; the empty north and south ends of the pin-edge band;
the weak LMS convergence on a broadband input (`doc/design_review.rst`,
section 2).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off's function checks (bench, coverage, mutants), the model's self-checks, the four-state run, the flow to placement with the floorplan, supply and withdrawn-shape checks, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views in `build/handoff/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | the whole flow from a clean checkout, `signoff run signoff/hdmc.toml`, and the own checks (scan shift, four-state run, SLVT share, withdrawn shape) |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout,
and Python 3 with NumPy. `build/` holds every result and is never committed.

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
| `flow/` | ORFS settings and the floorplan, grid, scan, clock-tree and routing scripts |
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and the records of the runs that decided something |
