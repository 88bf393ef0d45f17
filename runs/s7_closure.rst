Run s7: clean build with the fixed outline and the 20 ps hold margin
====================================================================

Commit b0b11cc was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` was run once (NUM_CORES = 12). Against
run s3 it changed two flow inputs: the outline is drawn from the figures fixed
at freeze (``flow/outline.tcl``) instead of being sized from the netlist, and
the hold margin of repair went from 10 to 20 ps. The limits were the new locked
ones, with the goal of at most 16,100 um2 on the die area and the shift budgets
of the data ports. The run took 120 minutes, 58 of them in detailed routing.

1 Hold at FF before the change
------------------------------

In run s3 the 20 worst hold endpoints at FF were the same in func and shift,
and every one lay between +3.3 and +8.8 ps. They are grouped in the following
table.

=======================  =====  =============================================
Kind                     Count  Examples
=======================  =====  =============================================
scan hop (SI pin)        14     smp_out_data[82] to corrected_e8[46] (+3.3 ps),
                                readback_word[219] to [220] (+5.7 ps)
register to register     4      weights_e5_q to weights_e6_q of the LMS
                                (+6.9 to +8.7 ps)
input port               2      cmd_in_data[2] to buffer_q[242] (+5.1 ps),
                                smp_in_data[11] to sample_e0[11] (+7.6 ps)
macro pin                0
=======================  =====  =============================================

The worst path had no hold buffer at all. It is a direct QN to SI wire between
two gated branches of the core clock tree, and the capture clock arrives 38 ps
after the launch clock::

   0.1926   data arrival time
   0.1893   data required time
   0.0033   slack (MET)

The common cause was the margin, not the kind of path. The flow repaired hold
to 10 ps in its own view at global route (worst +9.9 ps after the global-route
repair), and detailed routing and extraction then moved the clock arrivals and
wire delays by up to 7 ps (the flow's final report read +3.1 ps). Of 9,780
hold endpoints at FF, 74 lay under 10 ps and 3,198 under 20 ps at sign-off.

2 Fix
-----

``HOLD_SLACK_MARGIN`` went from 10 to 20 ps, so that repair leaves room for the
change from global-route estimates to extracted parasitics. The setup margin
stayed at 5 ps. Repair after the tree found 4,330 endpoints under the margin
and inserted 2,925 hold buffers (run s3: 3,016 at 10 ps), and the flow's view
after global route was +19.9 ps in hold and +0.9 ps in setup.

3 Result
--------

The verdict of ``make signoff`` read::

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 6437.6, recorded as 6236.2 (within 125)
   SIGNOFF FAIL hdmc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, the die-area goal included (16,098.8 um2),
and the own checks passed (four-state run, scan shift of the eight chains,
SLVT share 9.91%, withdrawn shape). The record check failed because the
hold buffers moved the cell area by more than 2% of the recorded figure.
``signoff run --record`` was then run on the same build with the tree of
commit 728a3f1 (run s7_record), whose bench adds the capture-mode run. It
ended ``SIGNOFF PASS hdmc: 28 passed`` and wrote the figures that commit
5e00776 holds. The figures before and after are given in the following table.

==========================  ================  ================
Figure                      s3                s7
==========================  ================  ================
setup slack SS func         +9.8 ps           +8.8 ps
setup slack SS shift        +199.4 ps         +190.3 ps
hold slack SS               +21.0 ps          +29.4 ps
hold slack TT               +12.2 ps          +22.5 ps
hold slack FF               +3.3 ps           +13.2 ps
hold endpoints under 10 ps  74                0
hold endpoints under 20 ps  3,198             136
placed cells                46,194            48,964
cell area                   6,236.2 um2       6,437.6 um2
utilization                 53.1%             54.5%
power at TT                 91.06 mW          91.74 mW
IR drop, worst rail         1.93%             1.94%
SLVT share                  10.41%            9.91%
wire length                 234,252 um        237,102 um
router violations           0 after 4 passes  0 after 4 passes
==========================  ================  ================

After the change the 20 worst endpoints at FF lie between +13.2 and +17.4 ps,
again the same in both modes. One is the input port cmd_in_data[2] (+13.2 ps),
16 are scan hops, mostly into u_table.weights_e4, and three are register to
register. No macro pin is among them. The full list is in
``runs/excerpts/s7_hold_ff.txt``.

4 Not run
---------

The hand-off views of this build were written by the recipe of commit
b0b11cc, before the stand-alone SDCs. The views of the release run are those
of the current recipe.
