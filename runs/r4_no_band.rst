Run r4: placement without the band limit
========================================

The floorplan of run r3 was copied, its pin-edge density limit was removed,
and global placement was run again with 4 threads. The run was stopped after
global placement, since the density picture and the timing already decided
the question.

The band stayed nearly empty at its north and south ends, as in run r3, and
the middle of the band and the array next to it were placed denser. Timing at
global placement was worse than with the limit::

   88% band (r3):   wns max 0.00      tns max 0.00
   no band (r4):    wns max -64.31    tns max -889.60

.. image:: img/r4_gp_no_band_density.png

The limit stays at 88%. Resizing, detailed placement and the later stages were
not run on this floorplan.
