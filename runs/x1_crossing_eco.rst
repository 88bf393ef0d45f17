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
