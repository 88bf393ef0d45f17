Run r1: first placement
=======================

The first synthesis (commit 319e76b) was taken through floorplan and global
placement with the pin-edge band held to 70% density. The run stopped at
placement.

1 Result
--------

Setup at the slow corner missed by 148 ps, with ideal clocks. The report of the
detailed placement reads::

   tns max -20149.04
   wns max -148.24
   core_clk period_min = 1037.24 fmax = 964.10
   setup violation count 311

The failing endpoints were all in the E6 cancel and E7 update stages (base
select to U, WSTEP through the step shift and the saturation OR), which were
shortened in the RTL afterwards (run r3).

The density picture shows the second cause of trouble. The west band of about
22 um, where the port registers and both transforms belong, is nearly empty at
its north and south ends, so those cells were pushed into the array and their
lane wires run longer.

.. image:: img/r1_placement_density.png

2 Diagnosis and fix
-------------------

The band limit acts on top of the target density of 0.62, so at 70% the band
could take well under half of what the array holds. The limit was raised to
88%, which keeps the band lighter than the array without starving it.

A second fault was found in the saved database. The repair and placement
buffers (3,535 of them) had no supply connection, since ORFS joins supplies
only in the grid and final stages. The supply check read::

   check_supply: FAIL (7070 findings)

A hook that runs global_connect now follows detailed placement, the clock tree,
global routing and detailed routing.

The following table gives the figures of the run at the slow corner.

======================  ==========
Figure                  r1
======================  ==========
setup WNS (ps)          -148.2
setup TNS (ps)          -20149
hold WNS, ideal (ps)    -10.3
cells                   45,311
cell area (um2)         6,284
utilization (%)         51
SLVT share (%)          8.5
======================  ==========

Clock tree, routing and sign-off were not run on this database.
