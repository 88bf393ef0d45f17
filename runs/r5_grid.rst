Run r5: power grid study on the routed r3 database
==================================================

Run s2 measured a static drop of 3.30% on VDD and 3.72% on VSS against the
limit of 3%, at 91.0 mW of workload power. This study found where the drop
arises and which grid change removes it, without a new route. Each case
solved the same grid equations as the sign-off IR check, with the per-instance
power of run s2 and the feed points of ``signoff/bumps.toml``, on a copy of the
r3 database. The scripts and databases were kept under build/ only.

1 Where the drop arises
-----------------------

In the first series the resistance of groups of layers was set to almost zero
in turn, on the unchanged grid. The remaining drop shows how much the other
layers carry, as given in the following table.

================================================  ===========  ===========
Layers set to zero resistance                     VDD drop     VSS drop
================================================  ===========  ===========
none (reproduces s2)                              3.30%        3.72%
M8, M9 and V8                                     1.75%        1.64%
M7 and up, with V6 and V7                         1.61%        1.41%
M5 and up, with V5                                1.31%        1.16%
M1, M2 and V1 only                                3.04%        not run
V1 to V4 only                                     2.90%        not run
================================================  ===========  ===========

The map of the VSS drop in run s2 (``runs/img/s2_ir_VSS.png``, drawn by
``flow/ir_map.py`` from sign-off's ``ir/VSS.voltage.csv``) shows the drop
rising towards the macro columns, with its peaks in the channel between them.

The mesh carries about half of the drop. The worst cell in every case with an
ideal mesh was a macro clock buffer (clkbuf_macro_1 at 84.4, 71.0 um) at the
west edge of the 12 um channel between the macro banks. The grid placed one
M5 pair in that channel, at x = 88.2 um, since the neighbouring pairs fell in
the macro halos. The buffers stand 4 um from it on rails of about 70 ohm/um.

2 Grid changes
--------------

In the second series the supply wires were removed from the copy, the grid
was built again with pdngen from a changed ``flow/pdn.tcl``, and the feed
points were generated again from it with ``signoff/make_bumps.tcl``. Signal
wires stayed as routed, so these databases served the analysis only.

===========================================  ==========  ===========  ===========
Grid                                         Points      VDD drop     VSS drop
===========================================  ==========  ===========  ===========
r3 grid, rebuilt (check of the method)       36 / 24     3.30%        3.72%
M5 at 2.7 um pitch                           36 / 24     3.07%        3.30%
M8 and M9 at 5.4 um pitch                    72 / 72     2.20%        2.14%
both of the above                            72 / 72     1.91%        1.93%
M8 and M9 at 5.4 um, M5 offset (kept)        72 / 72     1.92%        1.93%
===========================================  ==========  ===========  ===========

The kept grid halves the M8 and M9 pitch, so every 16 um pad covers three
straps of its rail and VSS gets as many feed points as VDD, and shifts the M5
straps so that two pairs stand in the channel, 2.7 um either side of its
centre. It gives the same drop as the denser M5 grid without taking M5
tracks from the router. The worst cells are then the macros themselves.

3 Checks on the changed mesh
----------------------------

The database with only the mesh changed (M5 as routed) was streamed to GDS and
checked with ``signoff run --only drc,grid``, to find any spacing or via rule
that the denser mesh breaks before a full route. Both passed::

   PASS  grid         7 of 7 items passed, 64 s
   PASS  drc          3 of 3 items passed, 588 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others

The new grid takes effect only in a new run from the floorplan, so the drops
above are estimates on the r3 placement and power. The feed points that
``signoff/make_bumps.tcl`` wrote from the regridded database equal those it
writes from the floorplan database of the new run.
