Run r2: trial from placement to routing
=======================================

The placed database of run r1 (first RTL, commit 319e76b) was copied to a work
folder of its own and taken through the clock tree, global routing and the
first pass of detailed routing with 8 threads, so that every hook after
placement ran once before the shortened RTL was placed. Its timing belongs to
the old RTL and decides nothing about the design. The run was stopped after the
first detailed-routing pass to give the cores to run r3.

1 Clock tree
------------

The stage ran for 16 minutes, most of it in repair. The macro clock pins were
taken off before the tree and, in the first version of the hook, joined to the
nearest leaf net of the ungated register tree afterwards. Those leaves lay 27
to 76 um from the macros, and the hold repair then stalled at the write-data
pins::

   cts_post: u_table.u_ram_b1_c0.u_macro/rclk on clknet_leaf_17_core_clk_regs, 76.3 um from its buffer
   ...        | +3.4% | -157.452 | -29465.176 | u_table.u_ram_b1_c3.u_macro/wdata_in[35]
   [INFO RSZ-0032] Inserted 7393 hold buffers.

A path report at the fast corner showed the cause. The last wire from the leaf
buffer to the macro clock pin took 176 ps, so the macro was clocked about 220
ps after the U register that drives it::

   27.66  200.45 ^ clkbuf_leaf_9_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
  176.13  376.58 ^ u_table.u_ram_b1_c3.u_macro/wclk (fakeregfile_64x64)
  -216.92   slack (VIOLATED)

The hook now gives each macro a clock buffer of its own in the channel beside
its clock pins, fed from the nearest leaf net of the clock gates. The macros
are then clocked with the gate outputs, ahead of the gated flops that drive
them, which covers their 50 ps input hold and shortens the read path. The
following table compares both versions on the same placement before repair
(hold at the fast corner, setup at the slow corner).

===========================  ===============  =================
Before repair                leaf net         own buffer
===========================  ===============  =================
macro pins failing hold      616              0
worst macro hold (ps)        -221.8           none failing
scan-in pins failing hold    810              808
setup WNS (ps)               -184.8           -175.1
===========================  ===============  =================

Run r3 built its tree with the new hook and needed 3,015 hold buffers.

2 Global routing
----------------

Global routing had no overflow on any layer, and usage stayed low::

   Total          2264914        450070           19.87%             0 /  0 /  0

The stage took 27 minutes, 20 of them in setup repair of the old LMS paths
(WNS stayed at -59 ps). Hold was met after 428 further buffers, and the SLVT
share rose to 12.0%. No antenna violation was found.

3 Detailed routing
------------------

The first pass took 18 minutes and left 11,365 markers, most of them on M2
(3,537 end-of-line keep-out, 968 shorts). Later passes were not run, so
convergence and the final DRC count were not seen in this run.

4 Final-stage hooks
-------------------

The final stage could not run without a routed database, so its parts were
tried one at a time on the global-route database. The grid analysis stopped
without the M8 and M9 resistance::

   [WARNING PSM-0020] M8 has zero resistance.
   [ERROR PSM-0021] Resistance map constains invalid values.

With final_pre.tcl it completed on both rails (5.0% on VDD and 5.1% on VSS,
but at 201 mW of default activity at the slow corner and fed over every M9
strap, so these figures do not stand for sign-off's). The GDS merge from a DEF
of the same database passed with the register file allowed to be empty::

   [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

Because the tree hook sets the M5 clock wire model only inside its own session,
the clock tree's database read with the platform's wire model shows fast-corner
hold misses (worst -32 ps) that the repair in the tree step did not see. Global
routing repairs them with routed parasitics.

5 Figures
---------

The following table gives the figures at each stage (timing at the slow corner
for setup and over both corners for hold, from the stage's own session).

=====================  =========  =========  ==========
Figure                 place      tree       global rt
=====================  =========  =========  ==========
setup WNS (ps)         -148.2     -45.5      -59.4
setup TNS (ps)         -20149     -3062      -3850
hold WNS (ps)          -10.3      +9.9       met
overflow               n/a        n/a        0
cells                  45,311     54,035     54,576
SLVT share (%)         8.5        10.6       12.0
wall time (min)        n/a        16         27
=====================  =========  =========  ==========
