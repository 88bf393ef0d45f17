Run r3: shortened RTL
=====================

The RTL with the shortened LMS, offset and cancel stages (commit 0a77b2a) was
synthesized and placed with 4 threads, with the pin-edge band at 88%, the
supply hook after detailed placement and the rewritten macro clock hook in the
clock tree step. The run went on to global and detailed routing with 8 threads.

1 Placement
-----------

Synthesis, floorplan and placement took 15.5 minutes. The core is 101.4 by
152.0 um::

   floorplan: cells 5372.8 um2, macros 1872.6 um2, core 101.358 x 152.010 um, utilization 47.0%
   wns max -0.53
   tns max -0.93
   core_clk period_min = 889.53 fmax = 1124.18

Setup at the slow corner is met within 0.53 ps, against the allowance of 44 ps
(5% of the period) before routing. The two failing endpoints are in the LMS
unit: a saturation flag after the carry chain of the update (830 ps of arrival
with ideal clocks), and one bit of U from the base select. The hold misses at
this stage are scan-in ports at a minimum input delay of 0 ps with ideal
clocks, which the tree step repairs.

The band limit was judged by the density picture at global placement. At 88%
the band is filled in its middle and still nearly empty at its north and south
ends. A copy of the same floorplan without the band limit (run r4, stopped
after global placement) left the ends just as empty and placed the middle
denser, and its timing was worse::

   88% band:   wns max 0.00      tns max 0.00       (global placement)
   no band:    wns max -64.31    tns max -889.60    (global placement)

So the empty ends come from the target density of 0.62 at 50% utilization,
which leaves the spare area at the edges, and the band limit stays at 88%.

.. image:: img/r3_placement_density.png

2 Clock tree
------------

The tree step took 9.5 minutes. With each macro on a buffer of its own, hold
repair needed 3,015 buffers (7,393 in run r2 with the first hook, on the old
RTL). Setup was repaired to +0.13 ps::

   cts_post: u_table.u_ram_b0_c0.u_macro clocked by clkbuf_macro_0 from clknet_leaf_9_core_clk
   [INFO RSZ-0032] Inserted 3015 hold buffers.
   vt_share: 4653 of 45590 cells SLVT (10.2%), limit 26.0%

3 Global routing
----------------

Global routing had no overflow on any layer, so detailed routing went ahead
on this database::

   Total          2131585        405130           19.01%             0 /  0 /  0

With global-route parasitics, setup opened at -14.8 ps on 558 endpoints. Repair
reached +0.005 ps, and the legalization after it left five endpoints failing::

   wns max -2.08
   tns max -3.35
   [INFO RSZ-0032] Inserted 295 hold buffers.
   vt_share: 4782 of 46097 cells SLVT (10.4%), limit 26.0%

The stage took 13.6 minutes.

The first detailed route of this database, with 8 threads, was ended after
its first pass when the process group that ran it stopped. It was started
again from the same global-route database with 14 threads.

4 Figures
---------

The following table gives the figures at each stage. Setup is at the slow
corner. Hold is given for the slow and the fast corner.

=======================  ============  ============  ============
Figure                   placement     clock tree    global route
=======================  ============  ============  ============
setup WNS (ps)           -0.53         +0.13         -2.08
setup TNS (ps)           -0.9          0             -3.35
hold WNS slow (ps)       -10.5         +15.5         met
hold WNS fast (ps)       -10.0         +9.4          met
overflow                 n/a           n/a           0
cells                    41,402        45,590        46,097
cell area (um2)          5,756         6,183         n/a
utilization (%)          50.0          52.8          53
SLVT share (%)           10.5          10.2          10.4
wall time (min)          15.5          9.5           13.6
=======================  ============  ============  ============

Hold before the tree is with ideal clocks. The clock tree figures use the M5
clock wire model of the tree step. At global routing, hold is the repair's own
count of failing endpoints (none) over both corners.

5 Detailed routing and final
----------------------------

Detailed routing with 14 threads took 43 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 10490.
   [INFO DRT-0199]   Number of violations = 1398.
   [INFO DRT-0199]   Number of violations = 958.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 234216 um.
   Total number of vias = 437696.

The final stage wrote the GDS, and the withdrawn-shape scan passed on it. With
the SPEF read once for each corner, the flow's own final report reads::

   slow  max  worst      5.75 ps   total        0.00 ps
   slow  min  worst     19.16 ps   total        0.00 ps
   fast  max  worst    313.42 ps   total        0.00 ps
   fast  min  worst      3.24 ps   total        0.00 ps

The flow's own IR report of the final stage gave 14.9% on VDD and 11.9% on VSS.
That analysis feeds the grid at the flow's default points with the flow's
default activity, not at the bumps, so it does not stand for the sign-off
figure. Sign-off's own run on this database is recorded in the README.

.. image:: img/r3_route.png

The routed layout above shows the signal wires without the supply grid.
