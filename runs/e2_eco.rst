=====================================================
Runs e2 to e4: release 1.1 ECO routed and signed off
=====================================================

This record follows run e1 (``runs/e1_eco.rst``). It gives the ECO runs that
came after the hold split of ``eco/netlist_change.py`` (commit 4fdf282), what
each one showed and what was changed for the next. Runs e2, m1 and m2 were
made on the 1.0 build of run s8. That build and the logs of those runs were
lost when the machine was replaced; their figures below are those written down
while the runs went. Run e3 is the first one made from an empty cache folder on
the new machine, and every figure of release 1.1 in the documents is from it.
Run e4 repeated it as one ``make signoff`` from a clean clone (section 5).

1 Edit list
===========

With the hold split, the 127 register inputs whose only change is the hold
term (every offset bit and STATUS bit 1) keep their 1.0 gates, 633 in the
synthesis netlist. Their hold net now reads a new term, freeze and not otrack,
of two gates (``r11_hold_track``, INVx1, and ``r11_hold_term``, OR2x2 on the
QN of freeze). Two 1.0 gates that read freeze also serve the weight write, so
each is cloned beside itself (``r11_split47057``, ``r11_split55263``), and the
weight write keeps the 1.0 gates. The other 30 changed inputs (27 packet
registers that read the address check and three bits of the core answer word)
take cones copied from the 1.1 synthesis. The net7158 scan enable of u_ifwht,
the worst slew of 1.0, gets a twin driver (``r11_slew_1``) that takes 36 of its
73 loads. The excerpt from ``netlist_change.txt`` of run e3::

    registers changed    157
    registers added      1 u_config.otrack_q$_SDFFE_PP0P_
    register inputs proved unchanged by SAT sweep  1811 of 1838
    hold split           127 register inputs, 633 gates, 3 cloned, term hold_term_out
    nets split           0, 0 register inputs served by the old cones
    gates kept, rewired  44
    gates copied         133
    pins rewired         86
    reused nets proved   71

Of the three gates to clone, one (the buffer ``_55264_``) was removed by the
1.0 flow, so its clone is only a net, ``r11_split19640``. The placement log
then gave::

    eco_1_1: 136 cells added, 89 cells removed
    eco_1_1: net7158 split, 36 of 73 loads to r11_slew_1
    eco_1_1: u_config.otrack_q$_SDFFE_PP0P_ in chain 2 before u_table.readback_bin_q\[1\]$_DFFE_PP_, link 1.404 um longer
    eco_1_1: 137 cells added after repair
    eco_1_1: 316 nets to route


Against run e1 (667 added and 489 removed cells, 1,099 nets rerouted) the
change is about a fifth of the size.

2 Runs
======

The runs are listed in the following table. Times are wall-clock at 12
threads.

=======  ==========  =========================================================
Run      Commit      What it showed, and what changed for the next run
=======  ==========  =========================================================
e2       4fdf282     ``make release-1.1`` with the route in the place stage.
                     The first attempt's pin-access check counted macro pins,
                     which keep no preferred access point in the database, and
                     cleared 1,353 routed nets; it was stopped. The second
                     gave 1,490 violations after pass 0 and 487 after pass 1,
                     about 370 of them spacing of the 1.0 clock trunks'
                     double-spacing rule against the rails (145 on M1), which
                     the kit's own spacing does not require; it was stopped.
                     Fix (3ccc8d4): the rule is taken off the 128 clock nets
                     before the incremental route, and the check skips macro
                     pins.
m1       3ccc8d4     ``make signoff``. The ECO route went 1,082, 113, 65, 0
                     in about 16 minutes of detailed routing.
                     signoff/hdmc.toml passed again (29 passed), and the own
                     checks of 1.0 passed. hdmc-release_1_1 failed: setup at
                     SS in func mode missed by 12.6 ps on 14 endpoints (TNS
                     -95.4 ps), from u_lms.offset_q[7][1] to the cancel stage
                     at E6, because the copied gate r11_49175 read net
                     _11742_ of a 1.0 inverter 34 um away and slowed the 1.0
                     path through it; yosys renamed the net r11_hold_term,
                     which had the name of its cell, so the netlist and the
                     SPEF disagreed; 12 copied gates read cmd_in_data ports
                     directly, without the port buffer; the goals had no
                     figure, since frozen had not run. Fix (78695a5): after
                     extraction, each new load of a 1.0 net on a missing
                     setup path gets a buffer at the net's driver, new loads
                     of input ports are taken behind the port buffers, the
                     term's nets are named ``*_out``.
m2       78695a5     ``make release-1.1 views``. Route 1,028, 107, 75, 0;
                     the extraction found 15 missing endpoints and added
                     ``r11_isolate_1`` on _11742_ and ``r11_isolate_2`` on
                     _00399_. The second detailed route had 26 violations after
                     pass 0 when the machine was shut down. No result was
                     kept.
e3       78695a5     ``make signoff`` from an empty cache folder on the new
                     machine: section 3.
=======  ==========  =========================================================

3 Run e3
========

Run e3 ran on the replaced machine, with ``build/`` linked to an empty cache
folder, in three calls of ``make signoff`` at NUM_CORES = 12, since two of them
stopped on faults of the ECO stages:

1. At 78695a5 (22:54 UTC). The 1.0 stages took 52 minutes from the platform to
   the ECO database, with the router's violations the same as in run s8 in
   every pass (10,095, 1,085, 779, 24, 3, 3, 0), and the digest check passed::

       check_start: PASS .../eco/6_final.odb is the release 1.0 database (3d4109f895b08062ef496435d745baa5d81b03e95ac3e30234a15bf8bded6248)

   The netlist change then stopped with ``no Liberty cell INVx1_ASAP7_75t_R``:
   make had expanded the wildcard of the Liberty list when it started, before
   the platform existed. Fix (7178165): the list is expanded when the recipe
   runs.
2. At 7178165. The ECO route went 1,028, 107, 75, 0; the isolation step
   buffered _11742_ and _00399_; the second route went 26, 0. signoff/hdmc.toml
   passed (29 passed) with the own checks of 1.0. hdmc-release_1_1 failed
   electrical, ``port_buffers: cmd_in_data[2]``: the port's load in 1.0 is the
   hold buffer hold10687 in front of the port buffer, so the rule that moves
   new port loads behind the buffer named input<n> did not apply, and copied
   gate r11_54344 read the port. The call was stopped during its own checks of
   1.1. Fix (cf62189): the walk follows hold buffers to the port buffer, and
   fails when it finds none.
3. At cf62189 (00:46 UTC), on the same build. The netlist change and the 1.0
   stages were reused. Place stage 1 min 22 s; route, extraction, isolation,
   second route, filler, final report and GDS 22 min 10 s; 1.1 views 6 min 18 s;
   both sign-off runs and the own checks 19 min 32 s.

The route stage's log of call 3::

    eco_1_1: non-default rule taken off 128 clock nets
    eco_1_1: 0 routed nets cleared for pin access
    [INFO DRT-0199]   Number of violations = 1067.
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 0.
    eco_1_1: setup -12.7 ps at g_slice[7].u_cancel.cancel_e6[7]$_DFF_P_/D
    ... (15 endpoints, 14 of them cancel_e6 of slice 7)
    eco_1_1: setup -0.5 ps at u_config.offset_q[4][11]$_DFFE_PP_/D
    eco_1_1: r11_isolate_113833 on _11742_ for r11_49175/A1
    eco_1_1: r11_isolate_213834 on _00399_ for r11_49181/A
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.
    eco_1_1: 2 1.0 nets given a buffer for their new loads

The first detailed route took 7 min 4 s and the second 5 min 56 s. The
setup misses above are the flow's figures from its own extraction with the
flow SDC before the isolation buffers; sign-off found none after them.

3.1 Verdict
-----------

Call 3 of ``make signoff`` ended::

    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  rtl          6 of 6 items passed, 238 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hdmc-release_1_1: run once with --record, and commit it
    SIGNOFF FAIL hdmc-release_1_1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

with every own check passing (four-state run, scan shift, SLVT share 9.91%
and withdrawn shape on 1.0; the four-state run of the patched copy, scan
shift against the 1.1 chain list, SLVT share 9.93% and withdrawn shape on
1.1). ``signoff run signoff/hdmc_eco.toml --record`` on the same build then
wrote the row that ``runs/signoff.csv`` now holds and ended::

    SIGNOFF PASS hdmc-release_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan shift of the 1.1 netlist against the chain list of 1.0 failed, as
R15 expects (``runs/excerpts/e3_scan_with_1_0_list.txt``)::

    2 core_clk     604        no      604    603  flop order differs from chain list
    scan-shift: FAIL (chain 2: flop order differs from chain list)

3.2 Figures
-----------

The figures of sign-off's report (``build/signoff/hdmc-release_1_1``) are
listed in the following table. The 1.0 figures are those of the same
database in runs s8 and e3.

==============================  ======================  ======================
Figure                          Release 1.0             Release 1.1
==============================  ======================  ======================
cells added                     --                      139 (at most 150)
cells removed                   --                      89 (all in
                                                        frozen.except)
cells resized                   --                      0
cells moved                     --                      0 (at most 0)
nets rerouted                   --                      575 (at most 1,300)
scan chains 0 to 7 (flops)      603 x 6, 604, 331       chain 2: 604
setup func SS                   +8.8 ps                 +3.4 ps
setup shift SS                  +190.3 ps               +117.0 ps
setup func FF                   +307.5 ps               +307.2 ps
setup shift FF                  +537.7 ps               +507.1 ps
hold SS, TT, FF (both modes)    +29.4, +22.5, +13.2 ps  +29.4, +22.4, +14.4 ps
worst slew SS                   --                      0.2661 ns, ICG SE of
                                                        slice 7 stage E5
worst slew FF                   0.3129 ns               0.2468 ns
synthesis cells                 40,891                  40,574 (patched copy)
cell area                       6,437.6 um2             6,442.3 um2
wire length                     237,102 um              238,535 um
power (workload, TT)            91.74 mW                91.75 mW
IR drop VDD, VSS                1.92%, 1.94%            1.92%, 1.94%
DRC, LVS, routing               pass                    pass
==============================  ======================  ======================

The worst func setup path of 1.1 is a 1.0 path, u_config.offset_q[2][8] to
g_slice[2].u_cancel.cancel_e6[8], at +3.43 ps against +21.96 ps in 1.0: the
copied gate r11_49107 now loads the flop's QN net 10 um away, and the flop's
clock-to-QN grew from 67.6 to 84.8 ps. The isolation step buffers only
paths that miss, so this one was left (HDMC Design Review, section 2). The
new offset enable does not lengthen the offset update: timed with the
hand-off SDC of func at SS on each database's extracted SPEF, the worst
core_clk path to an offset_q input is +11.43 ps in 1.0 and +11.01 ps in 1.1,
and the worst path through r11_hold_term has +208.7 ps. The worst shift-mode
setup path moved from +190.3 ps to +117.0 ps, now from
u_packet.request_address[4] to u_config.offset_q[1][16]; its cause was not
analysed.

3.3 Time
--------

On this machine the 1.0 flow took 52 minutes from the platform to the ECO
database (call 1), and the ECO of 1.1 took 28 minutes from the copy's
synthesis to the GDS: synthesis 1 min 58 s, netlist change 2 min 45 s (call 1),
place stage 1 min 22 s and route stage with GDS 22 min 10 s (call 3). The
1.1 views took 6 minutes, as those of 1.0.

4 Picture
=========

``runs/img/e3_eco_cells.png`` (``make image-1.1``, ``eco/eco_image.tcl``) shows
the 138 r11_* cells in green and otrack in yellow over the 1.0 placement
(locations read from the 1.1 database). The clones and the hold term lie
within 11 um of freeze at (45.3, 84.8) um, and otrack at (50.7, 85.1) um. The
copied cones form two groups, about 50 cells around (30, 100) um and about 40
around (40, 80) um. r11_slew_1 stands at (6.0, 81.3) um, and the isolation
buffers at (40.3, 136.4) and (42.7, 82.9) um.

5 Run e4: one make signoff from a clean checkout
================================================

Commit cf62189 was cloned into a new folder, with ``build/`` linked to an empty
cache folder, and ``make signoff`` was run once with an empty HOME,
NUM_CORES = 12 and nice 10, from 00:46 to 02:49 UTC (123 minutes). Call 3 of
run e3 (to 01:35) and CI run ci_clean_clone_9 (01:51 to 02:03) shared the
machine with it. At 01:47, during the 1.0 route stage, the clone was
fast-forwarded to c6332a0, which adds only the record row of
hdmc-release_1_1 in ``runs/signoff.csv``, the layout picture, the scan excerpt
and one paragraph of the specification. No stage input changed, and no stage
ran again. make exited 0, and the run ended::

    check_start: PASS .../eco/6_final.odb is the release 1.0 database (3d4109f895b08062ef496435d745baa5d81b03e95ac3e30234a15bf8bded6248)
    views: the release 1.1 LEF equals that of release 1.0
    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    fourstate: PASS
    scan-shift: PASS
    vt-share: PASS (SLVT 9.91%, limit 28.00%)
    check_withdrawn: PASS (1 files, no view or instance of the withdrawn shape)
    SIGNOFF PASS hdmc-release_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fourstate: PASS
    scan-shift: PASS
    vt-share: PASS (SLVT 9.93%, limit 28.00%)
    check_withdrawn: PASS (1 files, no view or instance of the withdrawn shape)

In hdmc-release_1_1, frozen (6 of 6), equiv, rtl, goals (7 of 7) and record
(18 of 18, against the row of run e3) passed. The router's violation counts of
the ECO route were those of e3 call 3 in every pass (1,067, 118, 74, 0; then
34, 0), with the same two isolation buffers. The 1.1 netlist and DEF are
byte-equal to those of e3, and of the 100 figures in sign-off's report only
the bench's simulation time differs. The 1.1 database and GDS are not
byte-equal to e3's (the GDS differs in its header's date); what else differs
in the database was not looked at. Stage times of e4, with the machine
shared: 1.0 to the ECO database 68 minutes, 1.0 views 6 minutes, ECO from the
copy's synthesis to the GDS 25 minutes, 1.1 views 6 minutes, sign-off of both
and the own checks 18 minutes.
