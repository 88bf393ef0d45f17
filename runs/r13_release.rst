========================================================================
Run e6: the release run at c9e1fff, and runs e6b, y1 to y4, t1 and t2
========================================================================

This record follows runs a1 to a7 (``runs/r13_closure.rst``). Run e6 is the
release run that findings F1 and R26 ask for: one uninterrupted
``make signoff`` from a clean clone of c9e1fff, with ``build/`` linked to an
empty cache folder, that builds and signs off releases 1.0 to 1.3. Run e6b
ran the two 1.3 checks that run e6 did not reach. Runs y1 and y2 are two
more 1.3 syntheses, made to find why the 1.3 DEF of run e6 differs from the
recorded one, and runs y3 and y4 two syntheses with a fix. Runs t1 and t2
are trials of the slew repair that the FF slew pin of 1.3 needs.

1 Run e6
========

The clone was made from main at c9e1fff and ``make signoff`` was started at
22:21:48 UTC with nothing else in the checkout. It ran in the two lanes of
the Makefile: 1.0 and then 1.1 at 12 threads on CPUs 0 to 6, 1.2 and then
1.3 at 8 threads on CPUs 7 to 14. The machine was not quiet: run t1 used 4
CPUs of the first lane from 23:18 on, runs y1 and y2 three of them for a few
minutes, and from 22:45 to 23:16 a mistaken ``make`` in the development
checkout rebuilt that checkout's 1.0 to 1.2 views on all CPUs. The stage
times below are therefore longer than on a quiet machine.

Stage end times, from the stage stamps of run e6 (UTC, minutes in brackets):

=============  ==============  ==============  ==============
Stage          1.0             1.2             1.3
=============  ==============  ==============  ==============
synthesis      22:25 (3.1)     22:25 (3.0)     23:57 (2.6)
floorplan      22:26 (1.6)     22:26 (1.5)     23:58 (1.5)
placement      22:33 (6.7)     22:34 (8.0)     00:05 (6.3)
clock tree     22:40 (6.9)     22:39 (5.0)     00:19 (14.2)
route          23:42 (61.7)    23:27 (47.5)    01:12 (53.2)
final          23:46 (4.2)     23:30 (3.3)     01:16 (3.4)
ECO stage      23:50 (4.5)     23:54 (24.4)    01:23 (7.1)
views          23:58 (8.1)     01:29 (6.6)     01:36 (6.5)
=============  ==============  ==============  ==============

Release 1.1 followed 1.0 in the first lane: the synthesis of its copy ended
at 00:01 (2.8 min), the netlist change at 00:04 (3.2), the placement of the
new cells at 00:06 (1.5), the ECO stage with its route at 00:55 (49.1) and
its views at 01:02 (6.9). The 1.2 and 1.3 views wait for both lanes, since
they compare their LEF with 1.0's.

The detailed routes took 52.6 min with 19.4 GB of peak memory (1.0, 12
threads), 37.8 min with 17.3 GB (1.2, 8 threads) and 35.6 min with 17.7 GB
(1.3, 8 threads). The 1.1 ECO route reached 19.4 GB and the 1.2 ECO stage
16.9 GB (process sizes read during the run). At most two of these ran at
once, and the largest pair, the 1.1 ECO route beside the 1.3 route, came to
about 37 GB of the 47 GB. Run t1, which took 13 to 17 GB, was stopped twice
by the kernel when it came on top of two of them; its processes had been
given the highest OOM score, and no process of run e6 was stopped.

The sign-off part began at 01:36 in the same two lanes. ``make signoff``
ended at 02:09:16, after 3 h 47 min, with exit status 2, because
``digest-1.3`` failed (section 2). The verdicts (excerpt in
``runs/excerpts/e6_release.txt``)::

    SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hdmc-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN hdmc-release_1_3 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, electrical; not applicable: antenna, rebuilt, levels, faults

- 1.0: the database equals its record (3d4109f8...); the four-state run, the
  scan shift, the SLVT share (9.91%) and the withdrawn-shape scan passed.
- 1.1: the database equals its record (63912e99...); the LEF equals 1.0's;
  the four-state run, the scan shift and the SLVT share (9.93%) passed.
- 1.2: the DEF equals its record (b1cdfd81...); the LEF equals 1.0's; the
  four-state run, the scan shift, the SLVT share (11.48%) and the hold count
  (1,012 of 1,500) passed. This is the first build of 1.2 at one commit from
  a clean checkout, which run e5 did not give (finding F1).
- 1.3: the LEF equals 1.0's, and the twelve hand-off SDCs time within 1 ps of
  the sign-off SDCs. The four-state run, the scan shift, the SLVT share
  (15.26%), the withdrawn-shape scan and the hold count (1,210 of 1,500)
  passed. Sign-off's figures are those of run a7 to the last digit or within
  0.01%: setup +11.344 ps at SS (func), hold +8.06 ps at FF, power 70.780 mW,
  cell area 6,421.32 um2, IR drop 1.462%, 47,094 cells, wire 250,704.5 um
  (a7: 250,694). The open items are the pending rows of ``signoff/pending``:
  the FF slew pin ``_43849_/C2`` at 0.3201 ns, and run random, seed 1, of the
  locked bench at 800 ps. ``digest-1.3`` failed, and make stopped that lane
  there, so ``function-1.3-889`` and ``proof-1.3`` did not run in run e6.

Run e6b ran those two targets afterwards in the same build, at the same
commit, by hand, from 02:10 on, on five CPUs beside CI:

- ``make function-1.3-889``: bench 16 of 16, coverage and mutants passed
  (``SIGNOFF PARTIAL hdmc-release_1_3-889``: 5 passed, the other checks not
  run by this configuration), with the four survivors of the pending rows;
- ``make proof-1.3``: both starts passed, 6 cycles after a write that clears
  freeze (9 steps, 491 s) and 8 cycles after the reset alone (12 steps,
  513 s); induction was undecided in both.

Run e6 and e6b together therefore cover every part of ``make signoff`` at
c9e1fff, but not as one uninterrupted run, and the 1.3 digest does not hold.

2 Runs y1 and y2: the 1.3 synthesis is not repeatable
=====================================================

Run e6 rebuilt the 1.2 DEF byte for byte (b1cdfd81..., the recorded digest),
but its 1.3 DEF (64dd4146...) differs from the recorded one (fa3f6381...,
run a7), although its ECO stage ended at the same slacks as run a7 (+11.34
ps setup and +8.04 ps hold in the flow's view, 7,187 of 47,094 cells SLVT).
The netlists of the two syntheses already differ. Two more syntheses of the
same commit, y1 from a clone at another path and y2 from the development
checkout at the path of run a7, gave two more netlists. With the ``src``
attributes taken out, the four 1.3 netlists are all different, while the 1.2
netlists of run e6 and of the development checkout are equal::

    1.3 netlist without src   a7 c254cb37a6a5   e6 9c993a12fb81   y1 faba300d4c97   y2 bd40fafbf770
    1.2 netlist without src   development a240b3f8998b   e6 a240b3f8998b

Between y1 and y2, 7,366 buffer instances and some 600 pin lines differ, all
on the kept generate wires of the step adders
(``u_config.step[N].u_adder.u_adder.generate_level[N].group[N]``): a level
that passes a group through unchanged (``g_keep`` in
``hdmc_prefix_adder.sv``) assigns one kept wire to another, and synthesis
keeps both names with a buffer whose direction and place in the netlist
change from run to run. So the 1.3 flow is not repeatable from synthesis on,
and no 1.3 DEF digest can hold; ``digest-1.3`` fails in run e6 for this
reason.

Runs y3 and y4 tried the fix on two more clones at different paths, each
with the synthesis of c9e1fff and its copy of ``hdmc_prefix_adder.sv``
edited by hand before synthesis (the edit is not committed): the generate
wires lose their keep attribute, and each joining node gets a kept wire of
its own (``g_join.node``), so that no kept wire is an alias of another. The
first try also kept the level-0 generates, and the two netlists still
differed in 154 lines, on buffers between equal level-0 bits; without that
keep, the two netlists were equal, with the ``src`` attributes taken out,
and held 45,648 cells against 53,721::

    fixed adder, netlist without src   y3 8488e0c566e4   y4 8488e0c566e4

The fix changes the 1.3 netlist, so it needs a new 1.3 flow, its sign-off,
and a digest recorded from two builds. None of that was done in this
record.

3 Run t1: slew repair by a buffer and a local reroute
=====================================================

The one electrical miss of 1.3 (run a7) is ``_43849_/C2`` at 0.3201 ns at FF
against 0.32 ns, on net11444 (the readback bank select, 49 loads). The
driver, place11445, is a BUFx5 that is SLVT already and drives 16 ps at its
own pin at FF; the slew is made by 128 um of wire, 106 um of it on M2 and M3,
up to the farthest load 70.5 um away, so neither a Vt swap nor a larger
driver mends it. Run t1 ran ``release_1_3/eco_slew.tcl`` on a copy of run
a7's ECO database at 4 threads, with the settings of
``make eco-slew-trial-1.3``:

- the split step found one net with a pin over 98% of the limit and put one
  BUFx5 SLVT (r13_slew_114164) at the centre of the 35 loads that lie more
  than half the largest distance from the driver, at (84.0, 127.7) um;
- the route step took the trunk rule off the 137 ruled clock nets, routed,
  and put the rule back. The first route stopped in its first pass at
  ``g_slice[2].u_cancel.partial_carry_e5[32]/SI``, a pin of a net the change
  did not touch, without an access point (DRT-1231); a second route in the
  same session ran out of memory, so the step now exits and is run again in a
  new session with that net routed afresh. That route ended with no
  violation after 23 min;
- on its own extraction no pin is over the Liberty slew limit, and the flow
  reads +11.36 ps of setup and +8.01 ps of hold (run a7: +11.34 and +8.04).

The step failed, as it must, when it was allowed no net to split
(``HDMC_SLEW_SPLIT_NETS=0``: "1 nets to split, more than the 0 that this
step is meant for").

Weaknesses found: the router did not see the trunk rule while it routed, and
net11444 now runs 24 nm from a trunk on M4, the kit's spacing, against the
rule's double spacing. Run t1 used the script and settings of the make
target through the flow's run target, with the default cells barred and 4
threads in place of 8.

Run t2 then ran ``make eco-slew-trial-1.3`` itself at dfb7f60, in the build
of run e6 (the release clone fast-forwarded after run e6 had ended, so that
it had the target; no stage of run e6 ran again). On that database, whose
netlist differs from run a7's, it split the same net with the same buffer
at the same place, stopped once at the same pin with DRT-1231, routed
cleanly in its second attempt, and ended as run t1: no pin over the slew
limit, setup +11.36 ps and hold +8.01 ps in the flow's view, and the new
wire 24 nm from a trunk on M4. It took 21 min at 8 threads.

Neither trial was signed off: its database has no GDS or final report. The
repair is therefore not part of ``release-1.3``, and the FF slew pin stays
in ``signoff/pending``. The reason given there, a larger driver, is the one
written before run t1; run t1 shows that the wire, not the driver, makes the
slew.
