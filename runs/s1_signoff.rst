Run s1: first sign-off
======================

The sign-off command was run on the routed database of run r3_main
(``6_final.odb`` and ``6_final.gds``, RTL 0a77b2a) with
``signoff run signoff/hdmc.toml -j 13``.

1 Result
--------

The verdict line read::

   SIGNOFF FAIL hdmc (not signed off): 24 passed; failed: power, ir, parasitics, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing passed in both modes at every corner, with setup +5.8 ps at SS in func
and hold +3.2 ps at FF. DRC found no violation beyond the stock markers, and
LVS, routing, equivalence, gate simulation, crossings, mutants and coverage
passed.

2 Diagnosis and fix
-------------------

The parasitics check reported the same 16 nets at every corner::

   fail SS: 16 of 46309 loaded nets have no or partial parasitics (unrouted or open?): _01384_, _01476_, _01513_, _01740_, _02493_ and 11 more

Each of these nets touches one of the eight buffers that the scan stitch put
at the scan_out ports. The buffers were named ``scan_out[2]_scan_buffer`` and
so on, with bare brackets. A SPEF reader takes those for a bus index, and the
power run stopped on the same name::

   the parasitics do not fit the layout (instance scan_out\[2\]_scan_buffer:A not found)

The ECO stage ``flow/eco_names.tcl`` renames the eight instances on the routed
database and writes ``7_eco.odb``. It touches no geometry, so the GDS stays
valid. On the ECO database the parasitics check passed on all three corners.

The electrical check found a real slew miss::

   fail slew/func/SS: 16 pins over; worst _43823_/B 0.3269 ns (at most 0.32), _43829_/B 0.3269 ns (at most 0.32)

All 16 pins are loads of net5379, a net of 47 loads behind one
BUFx5_ASAP7_75t_L. The fix planned is a swap of that driver for its SLVT twin
on the routed database, which keeps the wires. It needs a new GDS with DRC and
LVS, and it was not made in this run. The item stands in ``signoff/pending``.

3 Figures
---------

The main figures of the run are given in the following table.

==========================  ============
Figure                      s1
==========================  ============
setup slack SS func         +5.8 ps
setup slack SS shift        +164.5 ps
hold slack FF               +3.2 ps
hold slack SS               +19.2 ps
clock skew                  66.6 ps
port skew                   22.6 ps
clock slew at TT            46.2 ps
placed cells                46,097
utilization                 53.1%
wire length                 234,217 um
DRC violations              0
==========================  ============
