Run s3: make signoff from a clean checkout
==========================================

Commit 5e66ab6 was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` was run once (NUM_CORES = 12). It
rebuilt the platform, synthesis, floorplan, placement, clock tree, routing,
final stage, ECO stage and hand-off views, then ran ``signoff run
signoff/hdmc.toml`` and the own checks. The RTL is the frozen 0a77b2a. The
whole run took 112 minutes, 51 of them in detailed routing.

1 Result
--------

The verdict line read::

   SIGNOFF FAIL hdmc (not signed off): 26 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The three failures were of bookkeeping only. The ``electrical`` and ``ir``
items themselves passed, and their rows in ``signoff/pending`` were then
stale::

   fail pending/slew/func/SS: nothing fails under the pending row hdmc:electrical:slew/func/SS: remove the row
   fail pending/drop/VDD: nothing fails under the pending row hdmc:ir:drop/VDD: remove the row
   fail listed: 15 figures are not in runs/signoff.csv (--record writes them)

The own checks all passed: the four-state run, the scan shift through the
eight chains of the final netlist, the SLVT share (10.41%) and the
withdrawn-shape check of the GDS. The pending rows were removed and the
figures recorded in the following commits (run s4, ``signoff run --record``
on the same build, which ended SIGNOFF PASS with 28 passed). ``make signoff``
was then run again in the same checkout, pulled to commit 277a53a (run s5).
No flow input had changed, so only the sign-off and the own checks ran::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Runs s4 and s5 used the bench of commit 48a3f80, with the core reset swept
across the end of a load, and measured line coverage of 100% and branch
coverage of 98.9%.

2 Changes that this run tested
------------------------------

Against run r3_main, the run had the grid of run r5 (M8 and M9 at 5.4 um,
M5 pairs centred on the macro channel), repair to 90% of the Liberty slew and
load limits, a setup margin of 5 ps in repair, plainly named scan port
buffers, and the ECO stage as flow variant eco. The ECO stage found nothing
to repair::

   eco: round 1, 0 slew violators
   eco: 0 names fixed, 0 drivers swapped, 0 slew violators left

Before and after are given in the following table.

==========================  ===================  ===================
Figure                      r3_main and s1/s2    s3
==========================  ===================  ===================
setup slack SS func         +5.8 ps              +9.8 ps
hold slack FF               +3.2 ps              +3.3 ps
worst slew at SS            0.3269 ns (16 over)  0.2694 ns (0 over)
IR drop VDD                 3.30%                1.92%
IR drop VSS                 3.72%                1.93%
IR feed points VDD / VSS    36 / 24              72 / 72
workload power              91.0 mW              91.1 mW
placed cells                46,097               46,194
SLVT share                  10.4%                10.41%
detailed route              6 passes, 14 thr.    4 passes, 12 thr.
==========================  ===================  ===================

3 Excerpts
----------

Global routing ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              363728        117614           32.34%             0 /  0 /  0
   M3              489751        186847           38.15%             0 /  0 /  0
   M4              374356         46456           12.41%             0 /  0 /  0
   M5              378345         36893            9.75%             0 /  0 /  0
   M6              261978         15719            6.00%             0 /  0 /  0
   M7              262270          1613            0.62%             0 /  0 /  0
   Total          2130428        405142           19.02%             0 /  0 /  0

The worst setup path at SS in mode func runs through the saturation detect
of the LMS, from a base select register through a carry chain of MAJx2 cells
to field_saturated_q::

   Startpoint: u_lms.component[1].base_select_q[0]$_DFF_P_
   Endpoint: u_lms.field_saturated_q[1]$_SDFF_PP0_
   slack setup/func/SS pass 0.009835 ns

The worst hold path is at FF, into the scan input of an output register::

   slack hold/func/FF pass 0.003338 ns, u_output.smp_out_data[82]$_SDFF_PP0_/QN to u_ifwht.corrected_e8[46]$_DFF_P_/SI

The worst drop is now at the macros, not in the channel::

   ir drop/VDD pass 1.9199 % (at most 3), 13.4 mV at u_table.u_ram_b1_c2.u_macro (98.528, 95.28)
   ir drop/VSS pass 1.9347 % (at most 3), 13.5 mV at u_table.u_ram_b1_c0.u_macro (98.528, 23.28)

The layout picture is ``runs/img/s3_route.png``, the estimated congestion
``runs/img/s3_congestion_rudy.png``, and the drop maps
``runs/img/s3_ir_VDD.png`` and ``runs/img/s3_ir_VSS.png`` (from
``flow/ir_map.py``).

4 Not checked
-------------

The DRC deck ran on the windows that sign-off draws, not on the whole die.
The macros are black boxes taken as their LEF pins, so their power and timing
are the estimates of their views. The hold margin at FF is thin (3.3 ps).
