=========================================================
Runs g1 to g4 and e5: release 1.2 built and signed off
=========================================================

This record follows run r12_count (``runs/r12_count.rst``), which counted the
hold buffers and split the power of the 1.0 database before anything changed.
It gives the 1.2 runs, what each showed and what was changed for the next.
Runs g1 to g4 were made in the development build, whose 1.0 and 1.1 stages
are those of run e3. Run e5 rebuilt every release from a clean clone with an
empty cache folder (section 5).

1 RTL patch and proof
=====================

The patch ``release_1_2/rtl.patch`` adds ``hdmc_macro_clock_gate`` (an
ICGx8DC_ASAP7_75t_L, chosen from ``make gate-drive``, HDMC Specification,
section 11.2) and puts one gate on each macro clock pin inside
``hdmc_table_ram``, enabled by ren_in or wen_in, which are read_enable_q and
write_enable_q of the bank. It also lists the new file in the copy's
``design.json``. The four-state run models an LVT cell by its RVT twin, since
the kit has Verilog models of its RVT cells only.

``make proof-1.2`` (``release_1_2/equivalence.py``) compares the syntheses of
the 1.1 and 1.2 copies. It matched 4,626 registers and gates by name and
proved 10,547 points equal (every output port, every register input and
every macro pin but rclk and wclk), 7,919 by structure and 2,628 by an ABC
SAT sweep, with none different or undecided. Its second part found each of
the 16 macro clock pins driven by an ICGx8DC on core_clk with SE equal to
scan_en and ENA equal to the macro's ren_in or wen_in. It failed, as it must,
on a synthesis of a copy whose u_ram_b0_c0 read gate was enabled by wen_in
("rclk gate ... ENA = ren_in: differs"), on a netlist with one gate changed
from AND2 to OR2, on a netlist with one SE tied high and with a conflict limit
of 1 (708 points undecided, counted as failures).

The function checks of the copy (``make function-1.2``) passed with the
thresholds of 1.0: bench 16 of 16, lines 467 of 467, branches 185 of 185,
mutants 27 of 30 and 19 of 20 in control. Survivors 5, 12 and 107 are those
of 1.0 and 1.1. Survivor 13 is new: SE of one macro read gate stuck at 1
only frees that macro's clock, which the macro ignores while ren_in is low,
so the locked bench cannot see it, while the proof fails on it. The four
survivors stand in ``signoff/pending``. The model test passed 15 of 15 and the
four-state run of the copy passed its five checks over 2,052 core cycles.

2 Flow runs
===========

Run g1 built 1.2 from synthesis to the clock tree with the 1.0 settings, the
new clock-tree hook and the scan order of HDMC Specification, section 11.4,
and with HB1xp67 to HB4xp67 open to hold repair. After the new order, 2,235
of the 4,546 hops captured later than they launched, but only 35 by more
than 2 ps. The repair still inserted 2,332 hold buffers, 1,975 of them on
scan inputs, because a hop on one leaf has about 13 ps of hold slack at FF in
the flow's view and every hop under the 20 ps margin took one.

Run g2 repaired the scan inputs to a margin of their own, 10 ps, after the
other endpoints at 20 ps, at the tree and at global route. The tree stage
then inserted 930 buffers on functional paths and 34 on scan inputs, and
global route 48 more, with no overflow. Sign-off (``signoff run
signoff/hdmc_1_2.toml``) failed on one path::

    fail setup/func/SS: -0.002252 ns (at least 0), u_config.ostep[2]$_SDFFE_PP1P_/QN
         to u_config.offset_q[7][9]$_DFFE_PP_/D; 1 of 9806 endpoints miss
    hold/func/FF: 0.000132 ns, u_lms.hold1_word_q[70]$_DFF_P_/QN to u_lms.update_word[216]$_SDFF_PP0_/SI

The hold path is a hop between two gates whose capture leaf sits at the end
of a long wire of the u_lms.clock_update tree (222.6 ps against a launch at
157.5 ps at FF). The flow's final report had the same setup figure
(-2.25 ps) and +2.28 ps of hold.

Run g3 added the timing steps to the 1.2 ECO stage
(``release_1_2/eco_timing.tcl``). The resizer's own Vt swap crashed
(``repair_timing -sequence vt_swap``, signal 11), and a first script of our
own crashed when it read path ends after a swap or after a later search
(signal 6 in OpenSTA's edge table, signal 11), so each step now reads its
paths whole, swaps, writes the database and leaves the next step to read it.
The setup step swapped 16 cells of four paths to a faster Vt, the hold step
3 launching flops to RVT. Sign-off passed every check but record, with
+8.4 ps of setup and +5.3 ps of hold, and the worst slew was 0.3199 ns at SS
against 0.32 ns, on the SI pin of u_lms.weights_e6_q[62], 113 um from the
flop before it in the chain.

Run g4 added the drivers of pins over 90% of the slew limit at SS to the
setup step. Of six such pins, one was driven by a flop (the others by hold
buffers, which keep their Vt, or by cells already SLVT), which took its SLVT
twin. ``signoff run signoff/hdmc_1_2.toml --record`` wrote the record row and
ended::

    SIGNOFF PASS hdmc-release_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the worst slew at 0.3054 ns at SS. The own checks of 1.2 (``make
checks-1.2``) passed: four-state run, scan shift against the 1.2 chain list,
SLVT share 11.48%, withdrawn shape and 1,012 hold buffers. The scan shift of
the same netlist with the 1.0 chain list failed on every chain ("flop order
differs from chain list"), as it must.

Run e5 (section 5) then found that the 1.2 LEF differed from that of 1.0:
every obstruction of the LEF was 0.059 um wider, since the router had taken
one net (net6252) 45 nm beyond the core's east edge, into the margin where no
pin stands, and the LEF takes its obstructions from the extent of the routed
block. Run g5 added ``release_1_2/eco_margin.tcl`` to the ECO stage, ahead of
the swaps. It found the one net, blocked the margin on every routing layer,
took the clock trunks' double-spacing rule off (with it kept, the router's
first pass reported 483 violations on the trunks, as in the 1.1 ECO), routed
the net again (no violation after the last pass) and removed the blockage.
The routed block then ends at the core's edge (102.708 um), as 1.0's does.
The swaps were the same as in run g4. Sign-off was not run on the g5 build
itself, since its DEF is byte-equal to that of run e5, which was signed off.

3 Before and after
==================

The power of the workload at TT is split by group in the following table,
from sign-off's power report (``make power-split``; 1.0 from run r12_count,
1.2 from run g4, ``runs/excerpts/r12_g4_power.txt``).

===============  ============  ============
Group            1.0 (mW)      1.2 (mW)
===============  ============  ============
clock            7.16          7.11
sequential       8.89          9.24
combinational    16.55         15.19
macro views      49.55         23.29
macro_mw         9.60          9.60
internal         67.95         40.67
switching        13.10         13.06
leakage          1.10          1.10
total            91.74         64.43
===============  ============  ============

The internal and switching lines hold the macro views but not macro_mw. The
hold buffers took 1.78 mW in 1.0 and take 0.23 mW in 1.2, and the clock gates
0.09 mW and 0.26 mW.

The hold buffers are counted by kind in HDMC Specification, section 11.5
(6,114 in 1.0, 1,012 in 1.2, ``runs/excerpts/r12_g4_hold.txt``). The clock
branches, the scan hops and the worst paths are compared in the following
table (``make clock-branches``, FF unless named; sign-off for the paths).

====================================  ======================  ======================
Figure                                1.0 (run r12_count)     1.2 (run g4)
====================================  ======================  ======================
spread of the branch means, FF        23.4 ps                 33.7 ps
spread of the branch means, SS        44.5 ps                 59.5 ps
spread of all core_clk registers, FF  51.4 ps                 53.4 ps
macro clock pins, FF                  104.8 to 164.1 ps       103.8 to 177.3 ps
hops joining two gates                2,372 of 4,545          108 of 4,546
hops capturing later than launch      2,295                   2,285
of them by more than 10 ps            not counted             16
chain lengths                         603 x 5, 604 x 2, 331   603 x 5, 604 x 2, 331
setup at SS, func                     +8.8 ps                 +8.4 ps
setup at SS, shift                    +190.3 ps               +188.2 ps
hold at SS, TT, FF                    +29.4, +22.5, +13.2 ps  +24.9, +14.2, +5.3 ps
worst slew                            0.3129 ns at FF         0.3054 ns at SS
====================================  ======================  ======================

The spread of the branch means is the own measure of the skew between gated
branches: the spread of the mean clock arrival of the registers behind each
core_clk gate and of the ungated registers. It grew in 1.2, because no step
of the 1.2 flow balances the branches (section 6). The worst setup path of
1.2 runs from u_lms.component[0].base_select_q[4] to u_lms.update_word[19]
and the worst hold path is the scan hop from u_lms.hold2_word_q[139] to
u_lms.hold1_word_q[165], in both modes.

4 Run times
===========

The stage times of run e5 are listed in the following table, from the dates
of its stage stamps. Release 1.0 ran at 12 threads and 1.2 at 8, each pinned
to eight CPUs, while the development runs and CI used the others, so both
are longer than on a quiet machine (run e3 built 1.0 in 52 min).

=============  ==============  ==============
Stage          1.0 (min)       1.2 (min)
=============  ==============  ==============
synthesis      2.4             2.2
floorplan      1.3             1.4
placement      6.2             5.7
clock tree     6.1             4.1
route          50.7            41.3
final          3.8             3.2
ECO stage      4.1             5.4
total          74.7            63.3
=============  ==============  ==============

The 1.1 ECO of run e5 took 38 min from its copy to its GDS.

5 Release run e5
================

Run e5 was a clean clone of 5f56ab7 beside the development checkout, with ``build/`` linked to an empty cache folder. ``make views``
rebuilt 1.0 in 74.7 min with the database digest of run e3 (3d4109f8...), the
1.1 ECO in 38 min and all views. The clone was then fast-forwarded to
972b2ef for ``make release-1.2`` and, while that ran, to later commits that
changed the 1.2 ECO stage before it was reached and added records and
documents. The 1.1 digest (63912e99...) was recorded from this build. A
first ``make signoff`` at 85bcba8 stopped at the LEF compare of the 1.2
views (section 2). At be2198d, ``make signoff`` took 56 min: it re-ran the
syntheses of the two copies, whose outputs were unchanged, so no later stage
of 1.1 or 1.2 ran again, rebuilt the 1.2 ECO stage and the 1.2 views, and
exited 0::

    views: the release 1.2 LEF equals that of release 1.0
    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_digest: PASS .../release_1_1/6_final.odb is the release 1.1 database (63912e99...)
    check_digest: PASS .../release_1_2_eco/6_final.def is the release 1.2 database (b1cdfd81...)
    hold-count: PASS (1012 hold buffers, limit 1500)

The own checks of all three releases passed. The 1.2 record held 16 of 16
figures within 2% of run g4 (setup +8.39 ps, hold +5.35 ps, 64.434 mW). The
1.2 DEF digest was recorded from this build's ECO stage while the run went,
and the DEF of run g5, built at another checkout path, has the same digest.
The 1.2 databases of runs e5 and g4 differ in 356 bytes of internal order,
and the global-route database differed again when the same tree was routed a
third time, so the database digest is not used for 1.2. The 1.1 database was
not rebuilt at a second path, so its byte-equal rebuild rests on the fix of
the extraction path (commit 8cb352b), not on a second run.

6 Not done and weaknesses
=========================

The skew between gated branches was not balanced. The tree builder's
``-balance_levels`` is obsolete in the installed OpenROAD (CTS-0132) and was
tried only as far as that message, and no other step was tried, so the
spread of the branch means rose from 23.4 to 33.7 ps at FF. The LMS gates
u_gate_last and u_gate_update clock 259 flops each across the four columns
and spread 44 and 48 ps within themselves at FF. No gate was split per
column, since the hold count met its target without it. Most of the 831 hold
buffers between two branches serve these copies.

The scan hops keep 5.3 ps of hold at FF after the ECO, against 13.2 ps in
1.0, since they were repaired to 10 ps and routing took up to 10 ps from
them. Port skew at SS rose from 21.0 to 35.1 ps against 44.5 ps.

The scan order jumps between leaf nets by arrival and not by distance, so
some hops are long (113 um in run g4). Their wire was not measured in total.

REVISION still reads 0x0000_0101 in 1.2, since the release may change no
register, so software cannot tell 1.2 from 1.1.

The repair log's hold-buffer message undercounts after a rolled-back
insertion (run r12_count, section 2), so the flow's own hold figures in the
logs are not the count; ``make hold-count`` is.
