Runs k1 to k3: the 1.3 clock slew pin, sign-off of release 1.3
===============================================================

Run f3 (``runs/r14_release.rst``) failed sign-off on one clock pin,
``u_table.weights_e4[107]/CLK``, at 63.8 ps of clock slew at TT against
60 ps. These runs add a step to the 1.3 ECO stage that hangs such a pin on a
nearer leaf, and take release 1.3 to SIGNOFF PASS. Every run used the
development build (the stages from synthesis to the final report of run f3
were kept) and 8 threads for the router.

1 The pin
---------

A timing session with the TT Liberty and the f3 SPEF gave the same 63.806 ps
on that pin as sign-off. The flop sits at (48, 51) um on
clknet_leaf_27_u_table.clock_e4, 73.8 um from the leaf's BUFx12 at (57, 115),
whose other six loads lie within 16.7 um of it. The leaf buffer's output
slew is 19.3 ps, so the slew comes from the wire: an SLVT leaf buffer gave
62.6 ps in the same session, and an SLVT parent as well 62.5 ps. No register
elsewhere is farther than 57 um from its leaf buffer, and none other stands
more than twice as far as the rest of its leaf.

The split step of ``release_1_3/eco_slew.tcl`` now moves a register clock
pin more than 40 um from its leaf buffer, and more than twice as far as any
other load of that leaf, to the nearest leaf of the same clock at the same
depth below the gate, and routes both leaves. On the f3 ECO database it chose
one move::

   eco_slew: u_table.weights_e4\[107\]$_DFF_P_/CLK moves from clknet_leaf_27_u_table.clock_e4
     (73.791 um, other loads within 16.659 um) to clknet_leaf_20_u_table.clock_e4 (20.439 um)
   eco_slew: u_table.weights_e4\[107\]$_DFF_P_/CLK slew before the move 69.7 ps (slow and fast corners)

2 Run k1: the rule set after pin_access
---------------------------------------

Run k1 ran ``make release-1.3`` with that step. The route step stopped three
times on DRT-1231 (pins without access point on _03813_, net7688, net7754,
the same nets as in run f3's first split), routed clean in the fourth
attempt, and then failed its gap check::

   eco_slew: FAIL 1 new wire segments nearer to a trunk than the rule's spacing: net7754 0.024 um on M4

A fifth attempt by hand, with a routing obstruction on that segment, put the
wire on the same track again. The script had set the trunk rule on the
routed nets, and the obstruction, after ``pin_access``, which reads the
design into the router; the router saw neither. The route step now makes
every change before ``pin_access``, takes every pin that one attempt reports
without an access point at once, and keeps the obstruction as a retry should
a wire still come too near a trunk.

3 Run k2: the layout
--------------------

Run k2 ran the whole ECO stage again (commit 9ed6872's scripts). The route
took three attempts: two pins without access point in the first, one in the
second, and in the third the detailed route ended with no violation (260, 81,
9, 3, 3, 0 violations in its passes) after 20 min 42 s, 17.9 GB peak. The
checks of the step::

   eco_slew: nearest gap from a new wire to a trunk 0.054 um on M3 (net7754)
   eco_slew: clknet_leaf_27_u_table.clock_e4 worst load slew 21.0 ps at u_table.weights_e4[245]$_DFF_P_/CLK (slow and fast corners)
   eco_slew: clknet_leaf_20_u_table.clock_e4 worst load slew 25.8 ps at u_table.weights_e4[93]$_DFF_P_/CLK (slow and fast corners)
   worst slack max 9.80
   worst slack min 7.25

Sign-off (``runs/excerpts/k2_signoff.txt``) then passed clocks and
electrical, but failed routing, drc and lvs: 14,053 min-area markers on M2,
10,914 of V1 enclosure, corner spacing on M2 to M5, and seven short pieces of
M2 missing from the GDS. Its routing check noted that no wire had a patch.
The route step had extracted the design before writing it, and
``extract_parasitics`` drops the router's patches and writes the wires back
as joined paths; seven of those ended 3 nm beyond the point before, with no
extension, and KLayout's DEF reader cut them short (its merge log warned of
"short-edged" paths seven times). The route step now writes the database
before the extraction and keeps it only if the check passes (commit 8a507c4),
and the make rule fails while the GDS merge log shows such a warning; that
check failed on the first k2 log. A script that removed such end points from
the DEF (``release_1_3/def_short_ends.py`` at commit 9ed6872) found the seven
in the first k2 DEF and none once the patches were kept, and was removed.

Run k2 was completed by hand from its routed database
(``6_0_eco_slew_routed.odb``, written before the extraction): fillers,
global_connect and the write of ``6_1_fill.odb``, as the route step of
8a507c4 does, then the rest of the make rule. The final DEF is written
segment by segment again, the merge log has no warning, and
``signoff run signoff/hdmc_1_3.toml --record`` ended::

   SIGNOFF PASS hdmc-release_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the clock slew at 57.5 ps at TT (u_lms.weights_e5_q[71], 0 of 4,511
pins over), worst signal slew 0.319 ns at FF, setup +9.80 ps at SS, hold
+7.25 ps at FF, 70.96 mW, 6,408.6 um2, IR drop 1.33%, DRC and LVS clean.
``make checks-1.3`` passed on it (four-state run, scan shift, SLVT 17.54%,
withdrawn shape, 1,429 hold buffers), as did ``make proof-1.3`` (both starts,
see section 5). ``make clock-branches-1.3`` on it gave branch means spread
over 39.1 ps at SS and 21.9 ps at FF (registers 69.1 and 61.3 ps) and the
macro clock pins at most 36.3 ps of slew at SS. The SHA-256 of its DEF is
bd0b007b443b61914bf8f7ccf1d5f89d8d98289c3a00354b865ba75e254bea84.

After run k3 (below), ``signoff run signoff/hdmc_1_3.toml --release`` on the
same files, with its own output folder, ended::

   SIGNOFF PASS hdmc-release_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 Run k3: the ECO stage from the committed scripts
--------------------------------------------------

Run k3 is the ECO stage of commit 8a507c4 from its start, run by make (the
1.3 views target found the stage's inputs changed), beside CI. Its route took
the same three attempts, the third with the same violation counts in its
first passes and the same nearest gap (54 nm on M3), and its final DEF, GDS,
database and netlist are equal byte for byte to those of run k2 that
sign-off passed. The DEF digest in ``release_1_3/release_1_3.sha256`` is
recorded from them, and ``make digest-1.3`` passes. The same make then
rebuilt the 1.3 hand-off views from them: each of the six hand-off SDCs timed
within 1.0 ps of its sign-off SDC, and the LEF equals that of 1.0.

5 Proof
-------

From the write start the bounded check of ``proof-1.3`` had ended undecided
(run f3). With 5,400 s by hand it reached its ninth step and kept finding
flop pairs of the readback logic that disagree, and with those left out of
the merge it found a counterexample: a pkt reset after the sequence drops a
readback that 1.2 would still serve, so a macro read clock differs at step 9.
That is the 1.3 mend at work (HDMC Interface, section 5), which the bench
runs core_reset_readback and pkt_reset_readback check. The write start now
holds both resets high after the sequence (``--hold-resets``); the reset
start leaves them free. ``make proof-1.3`` then passed both starts on the
1.3 synthesis: the write start bounded to 9 steps in 431 s with every pair
merged, the reset start bounded to 12 steps in 796 s. The changed copy of
``proof-1.3-mutant``, run by hand with ``--hold-resets`` and the write, still
ended in a counterexample, found within the reset sequence.

6 Not checked
-------------

No clean-clone ``make signoff`` covers the 1.3 commit. A TT timing session
by hand on the k2 database showed the column-2 and column-3 macro gates'
clock inputs at 177 to 231 ps of slew (their outputs at most 32.6 ps), which
sign-off does not judge (HDMC Design Review, section 2).
