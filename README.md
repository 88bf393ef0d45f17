# HDMC: Hadamard-domain mismatch canceller

HDMC removes the gain, timing-skew and offset mismatch of the eight-way
time-interleaved 9 GS/s ADC of a direct-RF base-station receiver. Each
1.125 GHz core cycle it takes one vector of eight 12-bit samples, rotates it
by an eight-point Hadamard transform, subtracts two weighted terms and an
offset from each of the seven non-common components, and returns the
corrected vector 9 cycles later. A sign-error LMS adapts 128 amplitude bins
of weights held in eight fakeregfile_64x64 macros. The block is one flat
level, `hdmc`, in ASAP7, built with OpenROAD-flow-scripts.

<img src="runs/img/s8_route.png" width="200" alt="routed layout"> <img src="runs/img/e3_eco_cells.png" width="200" alt="release 1.1 ECO cells marked"> <img src="runs/img/g4_route.png" width="200" alt="release 1.2 routed layout"> <img src="runs/img/g4_macro_gates.png" width="200" alt="release 1.2 macro clock gates marked"> <img src="runs/img/k2_route.png" width="200" alt="release 1.3 routed layout, run k2"> <img src="runs/img/x5_1_0_1_eco_cells.png" width="200" alt="release 1.0.1 ECO cells marked, run x5">

## Release 1.0

Release 1.0 keeps the two faults of the command crossing (HDMC
Specification, section 12.6), and release 1.0.1, its ECO with the mend, takes
its place for integration (Releases 1.0.1, 1.1.1 and 1.2.1 below). Its
database stays buildable as the base of that ECO.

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
passed again (29 passed) with the own checks. The development build of runs
f1 and f3 rebuilt 1.0 once more from an empty cache folder on another
replaced machine, at commit 963fa7e, and `make release-1.1` found its
database equal to the record.

## Release 1.1

Release 1.1 keeps the two faults of the command crossing (HDMC
Specification, section 12.6), and release 1.1.1, its ECO with the mend, takes
its place for integration (Releases 1.0.1, 1.1.1 and 1.2.1 below). Its
database stays buildable as the base of that ECO.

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

## Release 1.2

Release 1.2 keeps the two faults of the command crossing (HDMC
Specification, section 12.6), and release 1.2.1, its ECO with the mend, takes
its place for integration (Releases 1.0.1, 1.1.1 and 1.2.1 below). Its
database stays buildable as the base of that ECO.

Release 1.2 is a new implementation of the 1.1 function that gates each
macro clock and removes most hold buffers (HDMC Specification, section 11).
Each macro's rclk passes an ICGx8DC gate enabled by read_enable_q of its bank
and its wclk one enabled by write_enable_q, the flops that already drive
ren_in and wen_in, so the block stays cycle-exact to 1.1 at every port.
Ports, pins, outline, macro places, grid, bumps, clocks, modes, constraints,
registers and latency are those of 1.1. The change is an RTL patch in
`release_1_2/` (`rtl.patch`), applied after the 1.1 patches to a copy in
`build/release_1_2`, and the flow is a full one from synthesis in variant
release_1_2 with settings of its own (`release_1_2/config.mk`,
`config_late.mk`): a clock-tree hook that places each macro gate beside its
pin, the scan chains ordered again by clock gate and leaf arrival after the
tree, the scan hops repaired to a 10 ps hold margin and the others to 20 ps,
the hold buffers HB1xp67 to HB4xp67 allowed, and an ECO stage that swaps Vt
on the routed database for setup, slew and hold. The 1.0 stages keep their
inputs, so the 1.0 digest still holds and 1.1 is still built by its ECO. The
sign-off configuration is `signoff/hdmc_1_2.toml` (name hdmc-release_1_2),
with the locked limits, the 1.0 database as the start of its [frozen] table
and the 1.2 goals.

Release 1.2 is commit be2198d. The 1.2 figures are from run g4 at commit
83a9080 (the development build, `runs/r12_release.rst`), whose `signoff run
signoff/hdmc_1_2.toml --record` ended

    SIGNOFF PASS hdmc-release_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with frozen, equiv, rtl and the goals passing, and the own checks of 1.2
(four-state run of the copy, scan shift against the 1.2 chain list, SLVT
share 11.48%, withdrawn shape, 1,012 hold buffers) passing. Run g5 then added a step that
keeps signal wires inside the core's east edge, so that the 1.2 LEF equals
that of 1.0 (one net had been routed 45 nm into the margin).

Release 1.2 is **signed off** by run e5, a clean clone of 5f56ab7 with
`build/` linked to an empty cache folder. It ran `make views` there (1.0
rebuilt with its digest, 1.1 by its ECO), was fast-forwarded to 972b2ef for
`make release-1.2` and, while that ran, to later commits that changed the
ECO stage before it was reached. A first `make signoff` at 85bcba8 stopped
at the LEF compare of the 1.2 views, which run g5 then fixed. At be2198d,
`make signoff` rebuilt the 1.2 ECO stage and the views and exited 0:

    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the own checks of every release, the digest compares of 1.0, 1.1 and
1.2, and the 1.2 LEF equal to that of 1.0. The DEF of the 1.2 database of
run e5 is byte-equal to that of run g5, built in another checkout, and its
sign-off figures equal those of run g4 in the table below within 0.01 ps
(record 16 of 16 within 2%), with the goals 8 of 8.

| Figure | 1.1 (run e3) | 1.2 (run g4) | 1.2 target |
|---|---|---|---|
| power on the workload at TT | 91.75 mW | 64.43 mW | at most 70 mW |
| macro power (views and macro_mw) | 59.15 mW | 32.89 mW | at most 36 mW |
| clock power | 7.16 mW (1.0: 7.1556 mW, run e3) | 7.11 mW | at most 1.0's |
| cell area | 6,442.35 um2 | 6,106.3 um2 | at most 6,437.6 um2 |
| hold buffers (`make hold-count`) | 6,114 (1.0, run r12_count) | 1,012 | at most 1,500 |
| scan hops joining two gates | 2,372 (1.0) | 108 | |
| setup at SS, func and shift | +3.4 ps, +117.0 ps | +8.4 ps, +188.2 ps | >= 0 |
| hold at SS, TT, FF | +29.4, +22.4, +14.4 ps | +24.9, +14.2, +5.3 ps | >= 0 |
| worst slew | 0.2661 ns at SS | 0.3054 ns at SS | 0.32 ns |
| IR drop VDD, VSS | 1.92%, 1.94% | 1.11%, 1.14% | 3% |
| placed cells | 49,014 | 44,064 | |

The repair log of 1.0 gave 2,925 hold buffers, and the plan took that
figure. The database holds 6,114: the message counts only the buffers made
after the last rolled-back insertion (run r12_count). 77% of them served scan
hops, so the plan's assumption held and the targets stand.

## Release 1.3

Release 1.3 is the 1.25 GHz speed grade: the 1.2 function with core_clk at
800 ps, for the 10 GS/s converter (HDMC Specification, section 12). Ports,
pins, outline, macro places, grid, bumps, registers and latency are those of
1.2, so it also serves the 9 GS/s converter. The RTL patch
(`release_1_3/rtl.patch`, after those of 1.1 and 1.2) registers the LMS base
a cycle early, keeps the step magnitudes, U select and error sign beside the
LMS adders, registers 2^ostep and its mask at the OSTEP write, builds the loop
adders, the cancel sum and the inverse butterflies as prefix trees whose
joining nodes synthesis keeps, and gates U and LW per macro column. It also
mends the two faults of the command crossing under a reset of one domain
(HDMC Specification, section 12.6): the readback word is loaded only at a
capture, so a core reset no longer replaces it before the pkt side has taken
it, and a pkt reset drops a readback that is not yet served and ends the
command in the crossing. Releases 1.0, 1.1 and 1.2 keep both faults; the
testbench runs core_reset_readback and pkt_reset_readback fail on them (run
c1, `runs/r14_crossing.rst`). Releases 1.0.1, 1.1.1 and 1.2.1 carry the
mends into them (next section). Outside these two cases 1.3 is cycle-exact
to 1.2 at every port.

Variant release_1_3 is a full flow at 800 ps (`release_1_3/config.mk`: both
800 ps SDCs and ABC_CLOCK_PERIOD_IN_PS = 800) whose clock-tree hook balances
the gated branches, feeds each macro gate from its earliest leaf and bounds
scan hops, whose route keeps the east margin clear, and whose ECO stage swaps
Vt for setup, slew and hold and then runs `release_1_3/eco_slew.tcl`. That
step splits any net with a pin over the Liberty slew limit (none in the
signed-off layout) and moves a register clock pin that the tree builder left
more than 40 um from its leaf buffer, and more than twice as far as that
leaf's other loads, to the nearest leaf of the same clock (one pin,
`u_table.weights_e4[107]/CLK`, HDMC Specification, section 12.3). The nets
it changes are routed again with the clock trunks' rule, set before the
router reads the design, and the step fails on a new wire nearer to a trunk
than the rule's spacing; the database is written before the extraction of
its check, which would drop the router's patches.
The 1.3 flow SDC bounds the scan_en and test_mode trees by two core cycles
rather than one, since both are static and no sign-off mode times them.
`signoff/hdmc_1_3.toml` (name hdmc-release_1_3) has the goals of the grade,
and `signoff/hdmc_1_3_889.toml` runs the function checks of the same copy at
889 ps.

Release 1.3 is **signed off** by run k2, `make release-1.3` in the
development build (stages up to the final report from run f3, at the inputs
of commit cbb0851, which later commits do not change) with the ECO stage of
commit 8a507c4, whose route step was completed by hand from its routed
database in the way that commit does it (`runs/r15_clock.rst`).
`signoff run signoff/hdmc_1_3.toml --record` ended

    SIGNOFF PASS hdmc-release_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with bench, coverage, mutants, gate simulation, equivalence, crossings, DRC,
LVS, clocks (57.5 ps of clock slew at TT, limit 60), power and IR drop
passing, the goals 9 of 9 (period 0.8 ns) and the figures recorded in
`runs/signoff.csv` (excerpt `runs/excerpts/k2_signoff.txt`). The own checks
of 1.3 (`make checks-1.3`: four-state run, scan shift, SLVT share 17.54%,
withdrawn shape, 1,429 hold buffers) passed on it.
`signoff run signoff/hdmc_1_3.toml --release` on the same build then ended
`SIGNOFF PASS hdmc-release_1_3: 30 passed; not applicable: antenna, rebuilt,
levels, faults`, with the recorded figures compared.
Run k3 then ran that ECO stage from its start by make from commit 8a507c4, and
its DEF, GDS, database and netlist are equal byte for byte to those that
sign-off passed; the DEF digest in `release_1_3/release_1_3.sha256` is
recorded from them.

The function checks of the copy pass at 800 ps and at 889 ps: bench 12 runs
(16 of 16 items), coverage 100% of lines and branches, mutants 27 of 30 and
18 of 20 (runs c3 and c4, `runs/r14_crossing.rst`). The bounded proof
against the 1.2 synthesis (`make proof-1.3`) passes from both starts: from
the reset alone with the resets free (12 steps, 796 s), and from the start
that clears freeze by a write with both resets held high after the sequence
(9 steps, 431 s), since there 1.3 answers a reset during a readback
otherwise than 1.2 by design, which the bench runs core_reset_readback and
pkt_reset_readback check. Neither is an induction proof.

| Figure | 1.2 (run g4, 889 ps) | 1.3 (run k2, 800 ps) | 1.3 target |
|---|---|---|---|
| period of core_clk | 0.889 ns | 0.8 ns | at most 0.8 ns |
| setup at SS, func and shift | +8.4 ps, +188.2 ps | +9.8 ps, +190.2 ps | >= 0 |
| hold at SS, TT, FF | +24.9, +14.2, +5.3 ps | +11.4, +12.6, +7.2 ps | >= 0 |
| worst slew | 0.3054 ns at SS | 0.3190 ns at FF | 0.32 ns |
| clock slew | 45.3 ps | 57.5 ps at TT | 60 ps |
| port skew at SS, core_clk | 35.1 ps | 38.0 ps | 40 ps |
| SLVT share, hold buffers | 11.48%, 1,012 | 17.54%, 1,429 | 28%, 1,500 |
| power on the workload (TT) | 64.43 mW | 70.96 mW | at most 75 mW |
| macro power | 32.89 mW | 35.26 mW | at most 36 mW |
| clock power | 7.11 mW | 7.54 mW | at most 8.3 mW |
| cell area | 6,106.3 um2 | 6,408.6 um2 | at most 6,437.6 um2 |
| IR drop | 1.11%, 1.14% | 1.33% | 3% |
| placed cells | 44,064 | 46,878 | |

The earlier 1.3 layouts (runs a1 to a7 and the release run e6) came from a
synthesis that did not repeat and carried neither crossing mend; their
records are `runs/r13_closure.rst` and `runs/r13_release.rst`.

## Releases 1.0.1, 1.1.1 and 1.2.1

Releases 1.0.1, 1.1.1 and 1.2.1 are releases 1.0, 1.1 and 1.2 with the two
mends of the command crossing that 1.3 carries (HDMC Specification, sections
12.6 and 13), each made as an ECO on the signed-off database of its base
release. An integrator takes them in place of their base releases:

| Instead of | Take | Built by | Sign-off configuration |
|---|---|---|---|
| 1.0 | 1.0.1 | `make release-1.0.1` (ECO on the 1.0 database, variant eco) | `signoff/hdmc_1_0_1.toml` |
| 1.1 | 1.1.1 | `make release-1.1.1` (ECO on the 1.1 database, variant release_1_1) | `signoff/hdmc_1_1_1.toml` |
| 1.2 | 1.2.1 | `make release-1.2.1` (ECO on the 1.2 database, variant release_1_2_eco) | `signoff/hdmc_1_2_1.toml` |

The RTL change is `crossing_eco/rtl.patch`, the mend hunks of the 1.3 patch
alone, which make applies after the base release's own patches to a copy in
`build/release_1_0_1`, `build/release_1_1_1` or `build/release_1_2_1`; the
copy is synthesized with the base release's settings for sign-off's
equivalence check. `crossing_eco/eco.tcl` compares the digest of the base
database, makes the gate change register by register (8 new cells; the
scan flop `u_cross_core.dropped_q` removed with the gates and the hold buffer
left without loads, its chain one flop shorter), places the new cells with every other cell
locked and repairs them, and `crossing_eco/route.tcl` routes the changed nets
alone. Each configuration has the base release's targets, a [frozen] table
that keeps ports, pins, pin order, outline and placement and names the
removed cells, goals of no moved cell, at most 20 added cells and at most 200
rerouted nets, a bench with core_reset_readback and pkt_reset_readback, and
two fault entries that plant each half of the old RTL
(`crossing_eco/faults/`) and require those runs to fail. The crossing reason
of u_table.readback_word states what the mended RTL does.

The three are **signed off** by run x5 (`runs/x1_crossing_eco.rst`), each
built by make in the development build with the ECO scripts of commit
77dcc8e on its rebuilt base, whose digest equalled the record. `signoff run
signoff/hdmc_1_X_1.toml --record` ended

    SIGNOFF PASS hdmc-release_1_0_1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS hdmc-release_1_1_1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS hdmc-release_1_2_1: 30 passed; not applicable: antenna, rebuilt, levels, record

with frozen, goals and the fault check (2 of 2: each half of the old RTL is
caught by its bench run) passing (excerpt `runs/excerpts/x5_signoff.txt`).
`signoff run signoff/hdmc_1_X_1.toml --release` on the same builds then ended
SIGNOFF PASS with 31 passed for each (not applicable: antenna, rebuilt,
levels), the recorded figures compared (run x6).
The own checks (`make checks-1.0.1`, `checks-1.1.1`, `checks-1.2.1`: four-state
run, scan shift along the new chain list, SLVT share, withdrawn shape, and
for 1.2.1 the hold-buffer count, 1,012) passed on them, and the DEF digests in
`crossing_eco/` are recorded from them. Their hand-off views (`make
views-1.0.1`, `views-1.1.1`, `views-1.2.1`) are in `build/handoff_1_0_1`,
`build/handoff_1_1_1` and `build/handoff_1_2_1`, each hand-off SDC timed
against its sign-off SDC within 1.0 ps and each LEF equal to that of 1.0, with
the scan chain list that the ECO wrote. The figures against the base
releases are listed below (sign-off of run x5 and `runs/signoff.csv`).

| Figure | 1.0 | 1.0.1 | 1.1 | 1.1.1 | 1.2 | 1.2.1 |
|---|---|---|---|---|---|---|
| setup at SS, func and shift | +8.8, +190.3 ps | +8.8, +190.4 ps | +3.4, +117.0 ps | +3.3, +116.2 ps | +8.4, +188.2 ps | +7.4, +187.8 ps |
| hold at FF | +13.2 ps | +13.2 ps | +14.4 ps | +14.2 ps | +5.3 ps | +5.4 ps |
| power on the workload (TT) | 91.74 mW | 91.71 mW | 91.75 mW | 91.72 mW | 64.43 mW | 64.41 mW |
| cell area | 6,437.6 um2 | 6,437.4 um2 | 6,442.4 um2 | 6,442.2 um2 | 6,106.3 um2 | 6,106.2 um2 |
| cells added, removed, moved | | 8, 5, 0 | | 8, 5, 0 | | 8, 4, 0 |
| nets rerouted (goal 400) | | 247 | | 26 | | 25 |
| mutants caught, all and control | | 28 of 30, 18 of 20 | | 28 of 30, 18 of 20 | | 27 of 30, 18 of 20 |

The first sign-off of 1.0.1 (run x4) failed setup by 5.9 ps at SS on the path
into the new gate of readback_pending_q, which the ECO had placed halfway
to the pkt reset synchronizer; the ECO now places a gate that feeds a
register beside that register and repairs setup to 20 ps.

## Targets and results

The targets are the specification's (`signoff/hdmc.limits.toml` and the
requirements). Every figure below is from run s8 for 1.0 and from run g4 for
1.2 unless its run is named.

| Target | Limit | 1.0 (run s8) | 1.2 (run g4) | Check |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, extracted | 889 ps, slack >= 0 | +8.8 ps func, +190.3 ps shift | +8.4 ps func, +188.2 ps shift | `slack` |
| hold at SS, TT and FF | >= 0 | +29.4 ps SS, +22.5 ps TT, +13.2 ps FF (func and shift) | +24.9 ps SS, +14.2 ps TT, +5.3 ps FF (func and shift) | `slack` |
| setup and hold uncertainty | 27 ps, 8 ps | in both SDCs | in both SDCs | `sdc` |
| port budgets and port skew | 355 ps in, 400 ps out, 1.25 ns packet; skew 44 ps | met; port skew 21.0 ps core_clk, 15.6 ps pkt_clk | met; port skew 35.1 ps core_clk, 16.9 ps pkt_clk | `slack`, `clocks` |
| modes | func and shift | both timed at SS, TT, FF | both timed at SS, TT, FF | `corners` |
| slew, capacitance, fanout | Liberty's | 0 over; worst slew 0.3129 ns at FF against 0.32 ns | 0 over; worst slew 0.3054 ns at SS against 0.32 ns | `electrical` |
| clock slew | 60 ps | 53.0 ps | 45.3 ps | `clocks` |
| input-to-output latency | constant, <= 12 cycles | 9 cycles, spread 0 | 9 cycles, spread 0 | `goals` |
| throughput | 1,000 vectors per 1,000 cycles | 1,000 | 1,000 | `goals` |
| outline | fixed at freeze, die <= 16,100 um2 | die 104.058 x 154.710 um (16,098.8 um2), core 101.358 x 152.010 um | as 1.0 (frozen: ports, pins, pin order, outline) | `goals`; `flow/check_floorplan.tcl` |
| starting utilization | 47% | 47.0% at floorplan, 54.5% final | 47.0% at floorplan | `flow/check_floorplan.tcl`, `placement` |
| cells | about 50,000 placed | 40,891 at synthesis, 48,964 placed | 40,881 at synthesis, 44,064 placed | `size`, `placement` |
| SLVT share | <= 28% of cells | 9.91% | 11.48% | `tests/vt_share.tcl` |
| signal and supply layers | M1 to M7, M8 and M9 for power | signals M2 to M7, supply to M9 | as 1.0 | `routing` |
| static IR drop | <= 3% per rail | 1.92% VDD, 1.94% VSS at 91.7 mW | 1.11% VDD, 1.14% VSS at 64.4 mW | `ir` |
| DRC and LVS | no marker beyond a stock block's | DRC pass, LVS pass | DRC pass, LVS pass | `drc`, `lvs` |
| withdrawn 128x64 macro | none read or placed | none in any stage, the GDS or the hand-off views | none | `tech/check_withdrawn.py` |
| mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 (1.2 copy) | `mutants` |
| coverage | 90% lines and branches | 100% lines (464), 100% branches (184) | 100% lines (467), 100% branches (185) | `coverage` |
| gate simulation, equivalence | pass | gatesim 24 of 24, equiv and rtl pass | gatesim 24 of 24, equiv and rtl pass | `gatesim`, `equiv`, `rtl` |
| scan | 8 chains, flushed on the final netlist | pass (7 chains on core_clk, 1 on pkt_clk) | pass against the 1.2 chain list | `tests/scan` |
| CI | about 20 minutes | 11 min 54 s from a fresh clone of 53ea7a1 with an empty HOME, with the checks of the 1.1 copy | 20 min 25 s from a fresh clone of 184ab21 with an empty HOME on 7 CPUs, beside a flow on the others, with the checks of the 1.1 and 1.2 copies (12 parts) | runs ci_clean_clone_9 and ci_clean_clone_10 |

Releases 1.0.1 and 1.2.1, which take the places of 1.0 and 1.2, pass
sign-off against the same limits (run x5), and their main figures are listed
under Releases 1.0.1, 1.1.1 and 1.2.1.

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
CI checks of the patched copy (runs e3 and e4, `runs/e2_eco.rst`).

Release 1.2 is closed: the count before the change (run r12_count), the RTL
patch with its proof against the 1.1 synthesis, the function checks of the
1.2 copy, the 1.2 flow and its ECO stage, the configuration with its goals
and record, the own hold-buffer count, the 1.2 views with the LEF compared
with that of 1.0, the own checks of 1.2, the recorded digests of the 1.1
database and of the 1.2 DEF (two 1.2 builds at different paths gave the same
DEF and GDS; the 1.2 database itself is not byte-repeatable, and 1.1 was
rebuilt only once), stage stamps that hash contents and relative paths only
(the 1.0 digest held in run e5), the CI parts of 1.2, and
the documents (runs g1 to g4 and e5, `runs/r12_release.rst`). No target of
1.2 is pending. `signoff/pending` lists the four mutants of the 1.2 copy that
the bench cannot catch (survivors 5, 12, 13 and 107), each with its
reason. Survivor 13 is new in 1.2 (one macro gate's SE stuck at 1), and the
proof of `make proof-1.2` fails on it. No item of 1.0 or 1.1 is pending.

Releases 1.0, 1.1 and 1.2 keep their databases and sign-off runs. Since
then their configurations state in the crossing reason what their RTL does,
and their shared bench gained a stronger run saturation and two runs that
only the 1.3 lists name; their benches pass 16 of 16 with it (runs c2 and
c4), but their whole configurations were not run again.

Releases 1.0.1, 1.1.1 and 1.2.1 are closed and signed off (run x5,
Releases 1.0.1, 1.1.1 and 1.2.1 above): the RTL patch of the crossing mend,
the gate change and route scripts, the configurations with frozen tables,
goals and fault entries, the own checks, the DEF digests, the CI part and
the documents. They take the places of 1.0, 1.1 and 1.2, whose faults stay
in those releases.

Release 1.3 is closed and signed off (run k2, Release 1.3 above): the count
of the 1.2 misses at 800 ps (run r13_count), the RTL patch with the crossing
mends, the 800 ps SDCs and variant, the clock-tree, route and ECO hooks with
the slew split and the clock pin move, the sign-off configuration with its
goals and record, the function checks at 800 and 889 ps, the proof from both
starts, the own checks, the DEF digest, the 1.3 hand-off views of run k3 (`build/handoff_1_3`, each hand-off SDC timed against its sign-off SDC, the LEF equal to that of 1.0),
the CI lane and the documents. `signoff/pending` lists only the mutants that
the bench cannot catch, each with its reason; no target of 1.3 is pending.
Open:

- the release run: no single `make signoff` from a clean checkout has built
  every release at the 1.3 commit or later (about five hours with 1.0.1, 1.1.1
  and 1.2.1); the 1.3 layout was built in the development build, its ECO
  stage twice (runs k2 and k3, equal byte for byte), and the layouts of
  1.0.1, 1.1.1 and 1.2.1 once each (run x5), so the repeatability of their
  DEF digests is not shown (the first 1.0.1 placement gave the same DEF on
  two machines, runs x3 and x4);
- the starting utilization: the 1.3 synthesis fills the 1.0 outline to
  49% against the 47% target (the outline is frozen);
- the scan hop bound: the hop lengths of this layout were not measured (run
  a7: 1 to 19 hops a chain over 40 um, up to 153 um); in run k2 the latest
  capture of a hop follows its launch by 45.0 ps at SS (make
  clock-branches-1.3);
- branch balance: the gated branch means of run k2 spread over 39.1 ps at SS
  and 21.9 ps at FF (make clock-branches-1.3);
- the proof is bounded (9 and 12 steps), not an induction, and the start
  that clears freeze holds both resets high after the sequence.

CI at commit bb4c56b passed 18 parts in 43 min 43 s from a fresh clone with
an empty HOME on 14 CPUs (run ci_clean_clone_18), against the aim of about
20 minutes; the hand-off views of four releases were built on 7 of those
CPUs during its first 38 minutes. The new part, the bench and four-state run
of the 1.0.1, 1.1.1 and 1.2.1 copies, took 11 min 59 s in the lane of the
function checks of 1.0 to 1.2, and the function checks of 1.3 at 800 and 889
ps took 14 min 34 s each. The later commits change the views rules, which no
CI part runs, and documents.

The known weaknesses below are listed in `doc/design_review.rst`, section 2.

- the broadband calibration corrects the offsets but not the gain and skew
  mismatch in general. Over seeds 1 to 500 of the reference model (run
  m3_adaptation), 1,048,576 training vectors lowered the offset spurs of a
  frozen test tone by 2.4 to 24.7 dB, while in that run its image spurs
  changed by -8.6 to +13.0 dB, falling for some draws and tones and rising
  for others;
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
  the 1.1 database carries no such rule for a later ECO;
- in release 1.2 no step balances the gated branches: the spread of their
  mean arrivals rose from 23.4 to 33.7 ps at FF, the LMS gates u_gate_last and
  u_gate_update spread 44 and 48 ps across the four columns, and no gate was
  split per column; port skew at SS rose from 21.0 to 35.1 ps (limit 44.5);
- in release 1.2 the scan hops keep 5.3 ps of hold at FF (13.2 ps in 1.0),
  since they are repaired to 10 ps, and the scan order jumps between leaf nets
  by arrival, so some hops are long (113 um);
- REVISION still reads 0x0000_0101 in release 1.2, so software cannot tell it
  from 1.1;
- the 1.2 database differs run to run in a few hundred bytes of internal
  order from global route on (cause not found), so its digest is taken of the
  DEF; the 1.2 ECO stage takes the clock trunks' double-spacing rule off, as
  the 1.1 ECO does;
- the resizer's hold-buffer message undercounts after a rolled-back insertion,
  so the flow logs' hold figures are not the count (`make hold-count` is).
- releases 1.0, 1.1 and 1.2 keep the two crossing faults of HDMC
  Specification, section 12.6 (a readback answered OK with a wrong word after
  a core reset, and a waiting readback that outlives a pkt reset, delays the
  next command by up to 1,024 core cycles and sets STATUS bit 2), so an
  integrator takes 1.0.1, 1.1.1 or 1.2.1 in their place;
- the ECO of 1.0.1, 1.1.1 and 1.2.1 repairs hold on its new paths to zero
  slack, not to the flow's 20 ps; its route takes the clock trunks'
  double-spacing rule off and gives it to the changed nets, so a neighbour
  that the router rips up and routes again (up to 227 in 1.0.1) is held only
  to the kit's spacing from a trunk;
- on a core reset the pkt side relies on seeing the synchronized reset no
  later than the acknowledge toggle falls, which the crossings check does not
  judge (HDMC Design Review, section 2);
- mutant 102 of the 1.3 copy survives: with the mend the readback bin cannot
  change while a readback is pending, so no port differs;
- in release 1.3 the column-2 and column-3 macro gates hang on one core_clk
  leaf up to 87 um from its buffer, and their clock inputs read up to 231 ps
  of slew at TT (outputs at most 32.6 ps), which sign-off does not judge.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test, in two lanes side by side: sign-off's function checks (bench, coverage, mutants), the model's self-checks and the four-state run on three CPUs, for 1.0 and then for the patched copies of 1.1 and 1.2 (model and four-state run), then the bench and four-state run of the copies of 1.0.1, 1.1.1 and 1.2.1; on the others the 1.2 flow to placement with the floorplan, supply and withdrawn-shape checks and `signoff run --early`, the proof of the 1.2 synthesis against that of 1.1, and sign-off's function checks of the 1.2 copy. Each part's log is in `build/test/logs/` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each (variant base); a stage reruns when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`, variant eco): SPEF-safe names and an SLVT swap of each driver over the slew limit, then the flow's final report and GDS |
| `make views` | hand-off views of variant eco in `build/handoff/`, and those of releases 1.1, 1.2, 1.3, 1.0.1, 1.1.1 and 1.2.1 in `build/handoff_1_1/` and so on, each with its LEF compared with that of 1.0: GDS, LEF, Liberty per corner, netlist, SPEF per RC corner, stand-alone SDC per mode and corner (each timed against its sign-off SDC), timing and clock reports, memory list |
| `make release-1.1` | release 1.1: the patched copy in `build/release_1_1`, its synthesis, the digest check of the 1.0 database, the netlist change and the ECO (variant release_1_1) |
| `make release-1.2` | release 1.2: the patched copy in `build/release_1_2`, the full flow in variant release_1_2 (`release-1.2-synth` to `release-1.2-final` stop at a stage) and the ECO stage in variant release_1_2_eco |
| `make proof-1.2`, `function-1.2`, `model-1.2`, `fourstate-1.2` | the proof of the 1.2 synthesis against that of 1.1 (`release_1_2/equivalence.py`), and the function checks of the 1.2 copy |
| `make release-1.3`, `proof-1.3`, `function-1.3`, `function-1.3-889`, `checks-1.3`, `digest-1.3`, `count-1.3`, `clock-branches-1.3`, `image-1.3` | release 1.3: the patched copy in `build/release_1_3`, the full flow at 800 ps in variant release_1_3 and its ECO stage (Vt swaps, then `release_1_3/eco_slew.tcl`: the slew split and the move of far register clock pins), the bounded proof against the 1.2 synthesis, the function checks at 800 and 889 ps, the own checks, the DEF compare with `release_1_3/release_1_3.sha256`, the count of misses at 800 ps and the branch measure |
| `make hold-count`, `clock-branches`, `power-split` | own measures on a database (`HOLD_DB`): the hold buffers by kind, failing above `HOLD_MAX` (1,500); the clock arrival of each gated branch, scan hop and macro clock pin; the power split from sign-off's instance table |
| `make gate-drive` | delay and slew of the macro clock gate candidates at each corner |
| `make digest-1.0`, `digest-1.1`, `digest-1.2` | compares the rebuilt database of a release with its recorded SHA-256 (`eco/release_1_0.sha256`, `eco/release_1_1.sha256`, `release_1_2/release_1_2.sha256`); `make record-digest-1.1` and `record-digest-1.2` write a record from a rebuild |
| `make image-1.1` | the 1.1 layout with the ECO cells marked (`eco/eco_image.tcl`, `runs/img/e3_eco_cells.png`) |
| `make image-1.2` | the 1.2 layout and the same with the clock gates marked (`runs/img/g4_route.png`, `runs/img/g4_macro_gates.png`) |
| `make release-1.0.1`, `release-1.1.1`, `release-1.2.1`, `checks-1.0.1` (and of 1.1.1, 1.2.1), `digest-1.0.1`, `views-1.0.1`, `image-1.0.1` | releases 1.0.1, 1.1.1 and 1.2.1: the copy with `crossing_eco/rtl.patch`, its synthesis, the digest compare of the base database, the gate change and route on it (variants release_1_0_1, release_1_1_1, release_1_2_1), the own checks, the DEF compare with `crossing_eco/release_1_X_1.sha256`, the hand-off views in `build/handoff_1_X_1` and the layout with the new cells marked |
| `make test-crossing-eco` | sign-off's design and bench checks and the four-state run of the three mended copies (a part of `make test`) |
| `make model-1.1` | the offset-tracking study of HDMC Specification, section 5.5, on the patched model |
| `make signoff` | the whole flow, `signoff run signoff/hdmc.toml` and the own checks (scan shift, four-state run, SLVT share, withdrawn shape), then release 1.1: `signoff run signoff/hdmc_eco.toml`, the same checks on the ECO netlist (`make checks-1.1`) and the digest compare, then release 1.2: `signoff run signoff/hdmc_1_2.toml`, the same checks with the hold-buffer count (`make checks-1.2`) and the digest compare, then release 1.3: `signoff run signoff/hdmc_1_3.toml`, `make checks-1.3`, the digest compare, the function checks at 889 ps and `make proof-1.3`; releases 1.0.1 and 1.1.1 follow 1.1 and release 1.2.1 follows 1.2, each with its configuration, its own checks and its digest compare |

The block is one level, so the sign-off command's timing is already flat
timing, and no flat run across a hierarchy is needed. Thread counts are pinned
by `NUM_CORES` (12) for 1.0 and 1.1 and by `R12_CORES` and `R13_CORES` (8)
for 1.2 and 1.3, since routing repeats exactly only at a fixed count; the
1.3 synthesis does not repeat (Status).

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with read_slang and its ABC (`yosys-abc`, for the proofs of the 1.1
netlist change and of the 1.2 synthesis), GNU patch, Verilator, Icarus Verilog 13, KLayout,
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
| `signoff/` | sign-off configurations of 1.0, 1.1, 1.2, 1.3 (at 800 and at 889 ps), 1.0.1, 1.1.1 and 1.2.1, locked limits, bump feed points, pending list |
| `eco/` | release 1.1: the RTL and bench patch, its design description, the digests of 1.0 and 1.1, the netlist change, the ECO script and its make rules |
| `release_1_2/` | release 1.2: the RTL patch, its design description, the flow settings and hooks (clock tree, scan order, scan hold, ECO), the proof, the own count and measures, the digest of 1.2 and the make rules |
| `release_1_3/` | release 1.3: the RTL patch with the crossing mends, its design descriptions, the 800 ps SDCs, the flow settings and hooks (clock tree, scan order, route, ECO with the slew split and the clock pin move), the proof, the count, the digest of 1.3 and the make rules |
| `crossing_eco/` | releases 1.0.1, 1.1.1 and 1.2.1: the RTL patch of the crossing mend, the design descriptions, the gate change and route scripts, the fault patches and their planting script, the DEF digests and the make rules |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and the records of the runs that decided something |
