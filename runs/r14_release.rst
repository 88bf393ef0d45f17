Runs f1 to f3: release 1.3 with the crossing mends
==================================================

The 1.3 synthesis did not repeat (runs y1 and y2), so no 1.3 DEF digest could
hold. The prefix adder now keeps only its joining nodes, and the 1.3 patch
carries the two crossing mends of runs c1 and c2 (``runs/r14_crossing.rst``).
Run f1 judged the adder change alone in the development build, and runs f2
(a clone at ``/work/f2``) and f3 (the development build) are the two builds of
the release inputs at 8 threads. The machine had been replaced, so every
stage, the 1.0 flow too, was built from an empty cache folder.

1 Run f1: the adder change alone
--------------------------------

Run f1 ran ``make release-1.3`` at 7 threads on the inputs of a762f27, beside
the 1.0 flow. Synthesis gave 46,115 cells. After the tree the count of
``release_1_3/count.tcl`` with the functional SDC found no failing endpoint
at SS. Global routing ended its repair at -31.5 ps on the scan enable pins
(``u_lms.weights_e5_q[239]/SE``), timed only by the flow SDC's bound of one
core cycle on the test controls. Detailed routing ended with no violation
after 1 h 7 min, with 17.1 GB of peak memory. The ECO stage's check then
failed::

   worst slack max -10.97
   u_lms.weights_e5_q[205]$_DFF_P_/SE  728.30  739.27  -10.97 (VIOLATED)
   u_lms.update_column[2].update_slice_q[58]$_SDFF_PP0_/D  1053.09  1048.05  5.04 (MET)

The scan_en path takes 333.6 ps of port budget, 405.7 ps of tree and 71.7 ps
of setup at a slew of 188 ps. Every functional path met the ECO's 5 ps
margin, and the count found no failing endpoint at SS on the ECO database.
No sign-off mode times the scan_en tree, since both hold scan_en constant,
and scan_en is a static input (HDMC Interface, section 1). The 1.3 flow SDC
therefore bounds the test controls by two core cycles.

2 Slew split on the f1 database
-------------------------------

The split step of ``release_1_3/eco_slew.tcl`` found one net with a pin over
313.6 ps on the f1 ECO database, net8618, a scan_en leaf of 88 loads behind a
BUFx8 with 97 to 119 fF. Only one load lay beyond half the largest distance
(74.7 um), so a buffer there would have left the driver's load as it was. The
split now takes at least the farther half of the loads (44 of 88 here). The
route step then stopped, because the tree builder gives each of the 134 trunks
a rule of its own (CTS_NDR_0 to CTS_NDR_60); it now checks that all are alike
(M1 to M3 width 18 and spacing 36 nm, M4 and M5 24 and 48, M6 and M7 32 and
64) and gives the first to the routed nets. A second route attempt had 98
violations after its first pass and was stopped after 10 min, to leave memory
for runs f2 and f3, so the split was not routed to the end on this database.

3 Runs f2 and f3: the release inputs
------------------------------------

Runs f2 and f3 ran ``make release-1.3`` at 8 threads side by side, from
commit 8f4cbc3 on, with the flow SDC's two-cycle bound on the test controls.
Their netlists differ only in the source paths of the src attributes, and
their databases from synthesis to global routing are equal byte for byte.
Global routing ended its repair at +4.98 ps with one endpoint under the 5 ps
margin and hold at +20.06 ps in both. The detailed router gave both the same
counts (10,009 violations after the first pass, 2,918 at 90% of the second).
Run f2 was then stopped to give run f3 the CPUs, since CI ran beside them.
Run f3's detailed route ended with no violation after 1 h 10 min, with 17.6
GB of peak memory.

The test bench changed after the flows had started (run saturation, run c4).
The next ``make release-1.3`` therefore synthesized the copy again, which gave
the same database, so the stages from the floorplan on were not repeated.

In the ECO stage the Vt steps left setup at +9.78 ps and hold at +7.23 ps on
the flow SDC at SS and FF, with 8,221 of 46,878 cells SLVT (17.5%). The first
split step stopped on the output port cmd_out_data[13] (315.9 ps behind its
output buffer), which no split can mend; ports are now left alone. The split
then took net7463, whose loads read up to 319.1 ps against the 320 ps limit
at FF, and put a BUFx10 at the centre of 48 of its 64 loads. Its route
stopped three times on DRT-1231, each at a scan input or scan enable pin of an
untouched net (``g_slice[7].u_cancel.partial_sum_e5[7]/SI``,
``u_lms.hold1_word_q[14]/SE``, ``u_table.readback_word[168]/SE``), and each
such net was routed afresh in the next attempt. The fourth attempt ended with
no violation after seven passes. The trunk rule was then put back on the 136
clock nets, and the gap check found new wire of the five routed nets nearer
to a trunk than the rule's spacing; the script then stopped on a type error in
the message that lists them, which is fixed. Since the worst pin read 319.1
ps, under the limit, the ECO stage now splits only pins over the limit, and
the stage was run again from its first Vt step.

4 Sign-off of run f3
--------------------

``signoff run signoff/hdmc_1_3.toml --record`` on the f3 build gave these
results (excerpt)::

   setup/func/SS: 0.00978 ns, u_lms.component[6].take_update_q to
     u_lms.update_column[3].update_slice_q[36]
   setup/shift/SS: 0.19018 ns
   hold/func/SS 0.011447 ns, TT 0.012541 ns, FF 0.007234 ns
   FAIL  electrical   13 of 15 items passed
         fail pending/slew/func/FF: nothing fails under the pending row
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 63.806 ps (at most 60),
           u_table.weights_e4[107]$_DFF_P_/CLK; 1 of 4511 pins over

No pin is over the Liberty slew limit, so the pending electrical rows of run
a7 were removed. One clock pin is over the 60 ps clock slew limit at TT. The
flop ``u_table.weights_e4[107]`` hangs on clknet_leaf_27_u_table.clock_e4, a
leaf of seven loads whose driver (a BUFx12 at 57, 115 um) and other six loads
lie 64 um to the north of it. Hanging it on a nearer leaf of the same gate
would reroute a clock net, which was not done; the two items stand in
``signoff/pending``. The own checks of ``make checks-1.3`` passed: four-state
run, scan shift against the 1.3 chain list, SLVT 17.54%, no withdrawn shape,
and 1,429 hold buffers against the limit of 1,500.

With the electrical rows removed and the two clock rows added,
``signoff run signoff/hdmc_1_3.toml --only clocks,electrical`` gave::

   PASS  electrical   13 of 13 items passed, 126 s
   OPEN  clocks       14 of 16 items passed, 321 s
   SIGNOFF PARTIAL hdmc-release_1_3 (not signed off): 1 passed; open: clocks

Every other check of the full run passed: bench 16 of 16, coverage, mutants
90% and 90%, gatesim 24 of 24, equiv, rtl, crossings, frozen, DRC, LVS,
power 70.97 mW, IR drop 1.33%, goals 9 of 9.

5 Proof
-------

``make proof-1.3`` on the f3 netlist passed from the reset alone (bounded to
12 steps, 915 s). From the start that clears freeze by a write it ended
undecided: the flop pairs ``u_cross_core.busy_q`` and
``u_table.readback_pending_q`` disagree with their 1.2 twins after the reset
sequence and leave the merge, and the bounded check was clean for 8 of 9
steps at its 900 s time-out. By hand with 2,700 s the proof also dropped
``u_table.read_enable_q``, ``readback_count_q`` and ``readback_read_q`` and
was again clean for 8 of 9 steps. The first try ran beside two routes and
CI, and the second beside the ECO stage. The CI start (5 cycles after the
reset) passed in run ci_clean_clone_15.

6 Not checked
-------------

The 1.3 hand-off views were not rebuilt for this layout, the branch spread
and scan hops were not measured, run f2 did not reach a DEF, and no release
run covers the 1.3 commit. The gap check of ``eco_slew.tcl`` found new wire
near a trunk in the first ECO attempt of run f3, but its message then
crashed; it was not seen to fail cleanly. Releases 1.0 to 1.2 were not signed
off again with the changed bench and crossing reasons.
