# HDMC: Hadamard-domain mismatch canceller

HDMC removes the gain, timing-skew and offset mismatch of the eight-way
time-interleaved 9 GS/s ADC of a direct-RF base-station receiver. Each
1.125 GHz core cycle it takes one vector of eight 12-bit samples, rotates it
by an eight-point Hadamard transform, subtracts two weighted terms and an
offset from each of the seven non-common components, and returns the
corrected vector 9 cycles later. A sign-error LMS adapts 128 amplitude bins
of weights held in eight fakeregfile_64x64 macros. The block is one flat
level, `hdmc`, in ASAP7, built with OpenROAD-flow-scripts.

<img src="runs/img/r3_placement.png" width="200" alt="placed layout">

## Targets and results

The targets are the specification's (`signoff/hdmc.limits.toml` and the
requirements). Each figure names the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, setup with 5% OCV | 889 ps, WNS >= 0 | -2.08 ps WNS, -3.35 ps TNS at global route (5 endpoints) | r3_main, global route |
| placed timing before routing | within 5% of the period (-44 ps) | -0.53 ps WNS, -0.93 ps TNS | r3_main, placement |
| hold at SS and FF | >= 0 | +15.5 ps SS, +9.4 ps FF after the tree; met at global route | r3_main, clock tree |
| input-to-output latency | constant, <= 12 cycles | 9 cycles in every run | bench, all twelve runs |
| throughput | 1,000 vectors per 1,000 cycles | 1,000 | bench, `+test=workload` |
| cells at synthesis | planned 41,000 (limit: 1.5 x 100,000) | 40,899 | sign-off `size`, commit 0a77b2a |
| placed cells | about 50,000 | 41,402 placed, 46,097 after tree and repair | r3_main |
| outline | 3:2, long edge west | 101.4 x 152.0 um core | r3_main, floorplan |
| starting utilization | 47% | 47.0% (53% after tree and repair) | r3_main |
| SLVT share | <= 28% of cells | 10.4% | r3_main, global route (`tests/vt_share.tcl`) |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 signal, M8 and M9 mesh | flow settings, `flow/check_floorplan.tcl` |
| static IR drop | <= 3% per rail | not measured yet | |
| withdrawn 128x64 macro | none read or placed | none, in every stage's logs and databases | `tech/check_withdrawn.py` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 99.4% lines, 98.4% branches | sign-off `coverage` |
| gate simulation, equivalence | pass | gatesim 24 of 24, equiv and rtl pass | sign-off on the database after the tree |
| scan | 8 chains | 7 x 669 to 670 on core_clk, 331 on pkt_clk, flushed | `tests/scan` on the placed netlist |


Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and `runs/*.rst`. They were made at commit 7ed16b2.

## Status

The design is **not signed off**. No `make signoff` has run to a verdict
yet. The frozen RTL (0a77b2a) has been taken through placement, the clock tree
and global routing with no overflow. Its detailed routing, the GDS and the
sign-off checks that need a routed database (slack with extracted parasitics,
routing, antennas, power, IR drop, DRC and LVS) have not been run to the end.

Closed: the specification, interface, integration notes and review table
(`doc/`); the cycle-exact reference model and its self-checks; the full RTL;
the self-checking testbench (twelve runs, all passing, mutants and coverage
above their bars); the technology script and its check; the constraints of
both modes; the flow through global routing; CI (`make test`).

Open: detailed routing to GDS and the full sign-off run; static IR drop; the
five endpoints at -2.1 ps after global routing; the empty north and south ends
of the pin-edge band; weak LMS convergence on a broadband input (see
`doc/design_review.rst`, section 2).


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
