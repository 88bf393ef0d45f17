Run s8: release 1.0 from a clean checkout
=========================================

Commit 5e00776 was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` was run once (NUM_CORES = 12, an empty
HOME). It rebuilt the platform, synthesis, floorplan, placement, clock tree,
routing, final stage, ECO stage and hand-off views, then ran ``signoff run
signoff/hdmc.toml`` and the own checks. The RTL is the frozen 0a77b2a, and the
flow inputs are those of run s7. The run took 119 minutes, from 06:58 to 08:57
UTC. ``signoff run signoff/hdmc.toml --release`` was then run on the same build
(run s9).

1 Verdict
---------

The sign-off run ended::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the die area of 16,098.8 um2 against the bound of 16,100
um2. The record check compared the figures with those that run s7_record wrote
from the s7 build. The ECO database of s8 has the same SHA-256 as that of s7
(3d4109f895b08062), and the router's violation counts were the same in every
pass (10,095, 1,085, 779, 24, 3, 3, 0).

Run s9, under the release bars, wrote its own folder and ended::

   SIGNOFF PASS hdmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Own checks
------------

The own checks of ``make signoff`` all passed, and make exited 0. The
floorplan check is not part of ``make signoff`` and was run by hand on the
same build afterwards. The checks are listed in the following table.

=====================  ==================================================
Check                  Result
=====================  ==================================================
four-state run         PASS, no control output unknown after reset
scan shift             PASS, 8 chains (7 on core_clk, 1 on pkt_clk) on the
                       ECO netlist
SLVT share             PASS, 9.91% (limit 28%)
withdrawn shape        PASS on the GDS, every stage and the hand-off views
floorplan              PASS, run by hand on the placed database of s8:
                       the fixed outline, 47.0% at floorplan
hand-off SDCs          PASS, all six modes and corners within 1 ps of the
                       sign-off SDCs
view read-back         PASS, LEF and both Liberty models, 252 pins
=====================  ==================================================

3 Figures
---------

The main figures are listed in the following table. They equal those of run
s7 (``runs/s7_closure.rst``), since the database is the same.

==========================  ==================================
Figure                      s8
==========================  ==================================
setup slack SS              +8.8 ps func, +190.3 ps shift
hold slack SS, TT, FF       +29.4, +22.5, +13.2 ps
worst slew                  0.3129 ns at FF (limit 0.32 ns)
clock slew at TT            53.0 ps (limit 60 ps)
port skew at SS             21.0 ps core_clk, 15.6 ps pkt_clk
placed cells                48,964
utilization                 54.5%
power at TT                 91.74 mW, 59.15 mW of it the macros
IR drop                     1.92% VDD, 1.94% VSS
lines and branches          100% (464), 100% (184)
mutants                     28 of 30, 19 of 20 control
==========================  ==================================

The IR maps of this run are ``runs/img/s8_ir_VDD.png`` and
``s8_ir_VSS.png``, drawn by ``flow/ir_map.py``, and the layout is
``runs/img/s8_route.png``.

4 Not run or not judged
-----------------------

The sign-off notes what it left out, and these points stand for the release.
The DRC deck ran on 36 of the die's 176 windows, and 32,331 markers lie in 16
rules that stock blocks also break. ASAP7 has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins and no device was extracted. The
register files are black boxes with a typical-only view, so the paths through
them, their power and the IR drop are estimates. Mode shift was not searched
for crossings. The equivalence check compared only with scan_en and test_mode
at 0, and left out the scan outputs. Power takes its activity from a run
without cell delays, so glitch power is left out. The three surviving mutants
are those of section 2.1 of HDMC Design Review. No fault was planted, since
the configuration lists none.
