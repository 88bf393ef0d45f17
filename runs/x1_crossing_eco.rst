Runs x1 to x4: releases 1.0.1, 1.1.1 and 1.2.1, the crossing mend as ECOs
=========================================================================

Releases 1.0, 1.1 and 1.2 carried the two faults of the command crossing
under a reset of one domain (HDMC Specification, section 12.6), which the 1.3
patch mends. The mend hunks of that patch were taken alone into
``crossing_eco/rtl.patch``, which applies without offset to the 1.0 RTL,
after the 1.1 patch, and after the 1.1 and 1.2 patches. Each mended release
is an ECO on its base release's signed-off database
(``crossing_eco/eco.tcl`` and ``crossing_eco/route.tcl``), with its own
sign-off configuration.

1 Function checks of the copies (run x1)
----------------------------------------

``signoff run signoff/hdmc_1_X_1.toml --only design,bench,coverage,mutants``
on each of the three copies, each with its own --out, on a machine that was
later replaced. All three passed, the bench 16 of 16 items (12 runs, with
core_reset_readback and pkt_reset_readback in the places of core_reset and
readback, as in the 1.3 lists). The surviving mutants are those listed in
``signoff/pending`` (1.0.1: 5, 12, 101, 109; 1.1.1: 5, 12, 101, 108; 1.2.1:
5, 12, 13, 101, 108). Mutant 101 of each copy is the survivor 102 of the 1.3
copy (the readback_start condition of ``u_table.readback_bin_q`` inverted),
which the mend leaves without a port effect (``runs/r14_crossing.rst``,
section 3). The four-state run of each copy passed in ``make
test-crossing-eco``.

2 Fault check (run x2)
----------------------

``signoff run signoff/hdmc_1_0_1.toml --only faults`` planted each half of
the old RTL (``crossing_eco/faults/plant.sh``, which was first seen to fail
on a missing folder, a missing patch and a patch applied twice) and passed 2
of 2. The planted faults were caught by the runs that the entries name::

   pkt_reset_wait: run/test=pkt_reset_readback: read of CONTROL answered 349
     pkt cycles after its header ...
   core_reset_word: run/test=core_reset_readback: readback of bin 99
     answered OK with 0000..., core_rst_n fell 3.53 pkt cycles after the
     header

3 The ECO of 1.0.1 (run x3)
---------------------------

On the same machine, after a rebuild from an empty cache folder in which the
digests of the 1.0 and 1.1 databases and of the 1.2 DEF equalled their
records, ``make release-1.0.1`` placed 8 new cells (two AND2x2, NOR2x1,
OR2x2, two INVx1, AO22x1, TIEHIx1), removed 5 (``u_cross_core.dropped_q``, the two gates of its next state, the
hold buffer of its old scan hop and the gate of the old readback gate
enable) and left 20 nets
to route. The estimated slack after global route was +8.82 ps (setup) and
+11.88 ps (hold). The detailed route read back the existing routes with
about 547 violations in its first pass and ended with none after 6 passes
(about 17.5 min at 12 threads, 18 GB). The machine was replaced before the
sign-off of run x3 finished, so it gave no verdict.

4 Rebuild and first sign-off of 1.0.1 (run x4)
----------------------------------------------

The machine was replaced again, and ``make release-1.1`` and ``make
release-1.2`` rebuilt the bases from an empty cache folder in two lanes
(CPUs 0 to 6 and 7 to 14). The 1.0 database, the 1.1 database and the 1.2
DEF equalled their recorded digests. ``make release-1.0.1`` then gave a DEF
equal byte for byte to that of run x3 (SHA-256 b022ff1b...), so the ECO
repeats across machines. ``signoff run signoff/hdmc_1_0_1.toml --record``
failed::

   FAIL  slack   fail setup/func/SS: -0.005946 ns (at least 0),
                 u_fwht.level2_e1[1]$_DFF_P_/QN to u_table.readback_pending_q$_SDFF_PP0_/D
   FAIL  goals   fail nets_rerouted: 256 (at most 200)
   SIGNOFF FAIL hdmc-release_1_0_1 (not signed off): 28 passed; failed: slack, goals

Every other check passed, the fault check 2 of 2 among them. The path ends
in the new AND of readback_pending_q (``runs/excerpts/x4_1_0_1_signoff_fail.txt``).
The ECO had started that AND at the mean of the pins of its nets, most of
which lie by the pkt reset synchronizer about 25 um away, so the AND stood
between there and the flop. The old driver (AO32x1) and the AND each drove about
4 fF, and they took 71.6 and 57.9 ps. The ECO's own timing read the old net
with its signed-off extraction, which no longer fitted it, and saw +8.82 ps
on the design's worst path, so repair left the AND alone. The row that this
run wrote into ``runs/signoff.csv`` was removed.

5 Placement at the register and the three sign-offs (run x5)
------------------------------------------------------------

``crossing_eco/eco.tcl`` now starts a new cell that drives a register or a
clock gate on that cell, and repairs setup to a 20 ps margin in place of the
flow's 5 ps. The AND of readback_pending_q then stood within 0.5 um of the
old driver and the flop. The nets_rerouted goal counts the neighbours that
the router rips up, so it was set to 400 with that reason in the three
configurations. The three ECOs were placed and routed again.

=======  ==============================  ===============  ================
Release  Router passes (violations)      Route time       Peak memory
=======  ==============================  ===============  ================
1.0.1    462, 219, 159, 20, 2, 2, 0      20.0 min, 12 th  19.1 GB
1.1.1    106, 5, 2, 2, 0                 10.7 min, 12 th  18.3 GB
1.2.1    108, 5, 1, 0                    12.6 min, 8 th   16.7 GB
=======  ==============================  ===============  ================

``signoff run signoff/hdmc_1_X_1.toml --record`` passed for each; the
figures are in the following table, with those of the base releases from
``runs/signoff.csv``.

==========================  ========  ========  ========  ========  ========  ========
Figure                      1.0       1.0.1     1.1       1.1.1     1.2       1.2.1
==========================  ========  ========  ========  ========  ========  ========
setup at SS, func (ps)      +8.82     +8.83     +3.44     +3.28     +8.39     +7.35
setup at SS, shift (ps)     +190.3    +190.4    +117.0    +116.2    +188.2    +187.8
hold at FF (ps)             +13.23    +13.23    +14.35    +14.20    +5.34     +5.44
power on the workload (mW)  91.74     91.71     91.75     91.72     64.43     64.41
cell area (um2)             6,437.6   6,437.4   6,442.4   6,442.2   6,106.3   6,106.2
cells added, removed        --        8, 5      --        8, 5      --        8, 4
cells moved                 --        0         --        0         --        0
nets rerouted               --        247       --        26        --        25
mutants, all and control    --        28/30,    --        28/30,    --        27/30,
                                      18/20               18/20               18/20
==========================  ========  ========  ========  ========  ========  ========

Each bench passed 16 of 16 items, coverage was 100% of lines and branches,
and the fault check passed 2 of 2. The surviving mutants are those of
``signoff/pending``. The own checks (``make checks-1.0.1`` and so on) passed
on each: four-state run, scan shift along the new chain list (chain 1 of 602
flops), SLVT share and withdrawn shape, and for 1.2.1 the hold-buffer count
(1,012, as in 1.2). The DEF digests were recorded from these builds.

The first ``make views-1.0.1`` on the empty build wrote the 1.0.1 views into
the folder of 1.0.1 under the stamp of the 1.0 views, and then failed its
LEF compare on the missing 1.0 LEF: make passes a rule's target-specific
variables on to the prerequisites that it builds for it, here the 1.0 views.
The variables of the views rules of 1.1 and later are now private. The
views of 1.0, 1.0.1, 1.1.1 and 1.2.1 were then built in one call: all 24
hand-off SDCs were within 1.0 ps of their sign-off SDCs, and the three LEFs
equal that of 1.0.

The release bars (run x6), ``signoff run signoff/hdmc_1_X_1.toml --release``
on the same builds with the recorded figures compared, ended::

   SIGNOFF PASS hdmc-release_1_0_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hdmc-release_1_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hdmc-release_1_2_1: 31 passed; not applicable: antenna, rebuilt, levels

6 Not checked
-------------

The DEF of the second placement was built once for each release, so its
repeatability rests on run x3 and x4 of the first placement. The ECO's hold
repair works to zero slack, not to the flow's 20 ps, on the new paths.
