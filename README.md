# HDMC: Hadamard-domain mismatch canceller

HDMC removes the gain, timing-skew and offset mismatch of the eight-way
time-interleaved 9 GS/s ADC of a direct-RF base-station receiver. Each
1.125 GHz core cycle it takes one vector of eight 12-bit samples, rotates it
by an eight-point Hadamard transform, subtracts two weighted terms and an
offset from each of the seven non-common components, and returns the
corrected vector 9 cycles later. A sign-error LMS adapts 128 amplitude bins
of weights held in eight fakeregfile_64x64 macros. The block is one flat
level, `hdmc`, in ASAP7, built with OpenROAD-flow-scripts.

<img src="runs/img/s3_route.png" width="200" alt="routed layout">

## Targets and results

The targets are the specification's (`signoff/hdmc.limits.toml` and the
requirements). Each figure names the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, extracted | 889 ps, slack >= 0 | +9.8 ps func, +199 ps shift | s3, `slack` |
| hold at SS, TT and FF | >= 0 | +21.0 ps SS, +12.2 ps TT, +3.3 ps FF (func and shift) | s3, `slack` |
| setup and hold uncertainty | 27 ps, 8 ps | in both SDCs | s3, `sdc` |
| port budgets and port skew | 355 ps in, 400 ps out, 1.25 ns packet; skew 44 ps | met; port skew 21.7 ps core_clk, 15.0 ps pkt_clk | s3, `slack`, `clocks` |
| modes | func and shift | both timed at SS, TT, FF | s3, `corners` |
| slew, capacitance, fanout | Liberty's | 0 over; worst slew 0.2694 ns against 0.32 ns | s3, `electrical` |
| clock slew | 60 ps | 48.9 ps | s3, `clocks` |
| placed timing before routing | within 5% of the period (-44 ps) | -0.53 ps WNS | s3 build, placement |
| input-to-output latency | constant, <= 12 cycles | 9 cycles, spread 0 | s3, `goals` |
| throughput | 1,000 vectors per 1,000 cycles | 1,000 | s3, `goals` |
| cells | about 50,000 placed (limits plan 100,000) | 40,891 at synthesis, 46,194 placed | s3, `size`; `tests/vt_share.tcl` |
| outline | 3:2, long edge west | 101.4 x 152.0 um core, pins on the west edge | s3, `placement`; `flow/check_floorplan.tcl` |
| starting utilization | 47% | 47.0% at floorplan, 53% final | s3 build |
| SLVT share | <= 28% of cells | 10.41% | `tests/vt_share.tcl` in s3 |
| signal and supply layers | M1 to M7, M8 and M9 for power | signals M2 to M7, supply to M9 | s3, `routing` |
| static IR drop | <= 3% per rail | 1.92% VDD, 1.93% VSS at 91.1 mW | s3, `ir` |
| DRC and LVS | no marker beyond a stock block's | DRC pass, LVS pass | s3, `drc`, `lvs` |
| withdrawn 128x64 macro | none read or placed | none in any stage or the GDS | `tech/check_withdrawn.py` in s3 |
| mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 | s3, `mutants` |
| coverage | 90% lines and branches | 100% lines, 98.9% branches (182 of 184) | s5, `coverage` |
| gate simulation, equivalence | pass | gatesim 24 of 24, equiv and rtl pass | s3 |
| scan | 8 chains, flushed on the final netlist | pass (7 chains on core_clk, 1 on pkt_clk) | `tests/scan` in s3 |

Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and `runs/*.rst`. Run s3 is `make signoff` from a clean
checkout of commit 5e66ab6 (frozen RTL 0a77b2a); run s5 is `make signoff`
again on the same build at commit 277a53a.

## Status

The design is **signed off**. `make signoff` was run from a clean checkout of
5e66ab6 (run s3) and rebuilt the whole flow to GDS in 112 minutes. Its first
verdict failed only on bookkeeping: the slew and IR rows of
`signoff/pending` no longer failed, and no figures had been recorded. Those
rows were removed, the figures were written with `--record` (run s4), and
`make signoff` was run again on the same build at commit 277a53a (run s5),
where only the sign-off and the own checks ran, since no flow input had
changed. It ended:

    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the four-state run, the scan shift, the SLVT share and the
withdrawn-shape check all passing. `signoff run --release`, which applies the
release bars, also ended SIGNOFF PASS with 29 passed on that build at commit
277a53a (run s6). The flow figures in the table are those of
the s3 build, and the bench, coverage and mutant figures with the core reset
sweep are those of runs s4 and s5.

Closed: the specification, interface, integration notes and review table
(`doc/`); the cycle-exact reference model; the full RTL, frozen at 0a77b2a;
the self-checking testbench; the technology script and its check; the
constraints of both modes; the flow to GDS with its ECO stage; the scan chains
and their shift simulation; the power grid and bump model (IR drop 1.93%);
`make signoff` from a clean checkout (run s3); CI (`make test`, passed from a
fresh clone at 22d2538 and at 918a972).

Open and known weaknesses (listed in `doc/design_review.rst`, section 2, and
`signoff/pending`): the weak LMS convergence on a broadband input; three
surviving mutants that change no port; two uncovered branches (the packet
ISSUE state waiting for an earlier answer, and test_mode = 1); the empty north
and south ends of the pin-edge band; the thin hold margin at FF (3.3 ps).
The limits plan 100,000 cells against the requirements' about 50,000, and
they add 1.2 mW per macro on top of the macro's own Liberty power, so power
and IR drop are judged at 7.4 mW a macro; both are project rows in
`signoff/pending`. The DRC deck runs on the windows that sign-off draws.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off's function checks (bench, coverage, mutants), the model's self-checks, the four-state run, the flow to placement with the floorplan, supply and withdrawn-shape checks, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each (variant base); a stage reruns when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`, variant eco): SPEF-safe names and an SLVT swap of each driver over the slew limit, then the flow's final report and GDS |
| `make views` | hand-off views of variant eco in `build/handoff/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | the whole flow, `signoff run signoff/hdmc.toml`, and the own checks (scan shift, four-state run, SLVT share, withdrawn shape) |

The block is one level, so the sign-off command's timing is already flat
timing, and no flat run across a hierarchy is needed. Thread counts are pinned
by `NUM_CORES` (12), since routing repeats exactly only at a fixed count.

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
