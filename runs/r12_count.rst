===============================================================
Run r12_count: hold buffers and power of release 1.0 counted
===============================================================

Release 1.2 is to hold at most 1,500 hold buffers and to draw less power than
1.0 and 1.1. Before anything was changed, the hold buffers of the signed-off
1.0 database (variant eco, ``6_final.odb``) were counted and sorted by the
kind of endpoint that they serve, the clock arrival of every gated branch and
scan hop was measured at FF and SS, and the power of 1.0 and 1.1 was split
from the sign-off power report. Every figure is from the build of run e3. No
flow stage was run, no database was written and sign-off was not run again.

The work uses three new scripts in ``release_1_2/`` with their make targets in
``release_1_2/hold.mk``: ``hold_buffers.tcl`` (``make hold-count``),
``clock_branches.tcl`` (``make clock-branches``) and ``power_split.tcl``
(``make power-split``). Each OpenROAD session loads one corner, the flow
constraints (``hdmc_flow.sdc``, scan enable and test mode free, as in the
flow's hold repair) and the SPEF that the flow wrote beside the database. All
runs used two threads.

1 Count
=======

The database holds 6,114 hold buffers, not the 2,925 that the clock-tree log
reports and that run s7 recorded. The count at each stage was taken with a
loop of ``read_db`` over the stage databases, counting the instances named
``hold<N>`` (command and output in ``runs/excerpts/r12_count_cts_log.txt``).
It is given in the following table.

=========================  ========  ==============================================
Database                   hold<N>   Masters
=========================  ========  ==============================================
base 3_place               0
base 4_cts                 5,942     BUFx2_ASAP7_75t_R
base 5_1_grt               6,114     6,113 BUFx2_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_SL
base 5_route, 6_final      6,114     as 5_1_grt
eco 6_final (1.0)          6,114     as 5_1_grt
release_1_1 6_final        6,114     as 5_1_grt
=========================  ========  ==============================================

Global route adds exactly the 172 buffers that its log reports, and the count
does not change after it. The 6,114 buffers are 12.5% of the 48,964 placed
cells (``tests/vt_share.tcl`` on the same database), 445.7 um2 or 6.9% of the
cell area of 6,437.6 um2, and 1.78 mW at TT (section 5). The 1,500 target is
therefore a cut of 75%, not of 49%.

2 Why the log reads 2,925
=========================

``RSZ-0032 Inserted 2925 hold buffers`` counts only the buffers inserted after
the last rolled-back insertion. In the resizer source (``RepairHold.cc``,
``repairEndHold``), each insertion is made inside a journal. When the new
buffer raises the driver's slew by more than 20% or lowers the worst setup
slack below the setup margin, the journal is restored and
``inserted_buffer_count_`` is set to zero instead of being decreased by one.
The buffers already committed stay in the design, but the counter, the
progress table, the metric ``cts__design__instance__count__hold_buffer`` and
the ``max_buffer_percent`` limit all start again from zero. Later OpenROAD
sources decrease the counter by one instead. The installed build still has the
reset.

The progress table of the clock-tree repair shows four such resets, in the
following table. Its area column grows steadily through each of them.

=========  ==================  ==================  =======
Iteration  Buffers before      Buffers after       Area
=========  ==================  ==================  =======
1,250      1,534 (at 1,240)    6                   +1.4%
2,440      1,308 (at 2,430)    10                  +2.6%
2,490      50 (at 2,480)       1                   +2.7%
2,610      103 (at 2,600)      4                   +2.8%
final                          2,925               +5.5%
=========  ==================  ==================  =======

The last printed value before each reset and the final one add up to 1,534 +
1,308 + 50 + 103 + 2,925 = 5,920. The other 22 were inserted between the last
printed row and a reset, since the table prints every tenth iteration. The
area column agrees with the database and not with the message. The 5,942
buffers of ``4_cts.odb`` cover 433.2 um2, which is 5.47% of the rest of the
design area, the +5.5% of the final row, while 2,925 buffers would be 2.7%.
The buffer column of the global-route repair never falls, and its 172 is
right. The count of hold buffers in the 1.0 database is 6,114 (5,942 from the
tree and 172 from global route).

3 Kinds of endpoint
===================

``make hold-count`` charges each buffer to the worst hold path through its
output at FF. A run of buffers in series, each the only load of the one
before, carries the same paths, so the query is made once for each run. The
kind comes from that path. It is port when it starts at an input or ends at an
output, macro pin when it starts or ends at a macro, scan hop when it ends at
an SI pin, and register to register when it goes from a register to a D pin,
split by the clock gate above each register (the nearest ICG, or the clock
port for an ungated register). The counts by kind are given in the following
table, with the slack at FF of the path that each buffer serves.

==================================  =======  =====  =========  ======  ======
Kind                                Buffers  Share  Endpoints  Worst   Median
==================================  =======  =====  =========  ======  ======
scan hop                            4,689    76.7%  2,906      14.4    28.5
register to register, two branches  747      12.2%  471        17.2    26.9
register to register, one branch    8        0.1%   8          25.6    26.2
macro pin                           151      2.5%   97         19.2    28.7
port                                519      8.5%   107        13.2    28.7
other                               0
total                               6,114
==================================  =======  =====  =========  ======  ======

The largest groups within the kinds were counted from the per-buffer list of
the report with ``awk``. They are given in the following table.

==================================  =======  ==========================================
Kind                                Buffers  Path
==================================  =======  ==========================================
port                                474      smp_in_data to u_align.sample_e0
port                                39       scan_in to the first register of a chain
macro pin                           149      u_lms.update_word to the macros' wdata_in
register to register, two branches  320      u_lms.weights_e5_q to u_lms.weights_e6_q
register to register, two branches  144      u_lms.hold1_word_q to u_lms.hold2_word_q
register to register, two branches  94       u_lms.last_word to u_lms.hold1_word_q
register to register, two branches  61       u_cancel component_e3 to component_e4
==================================  =======  ==========================================

The sample input is held against the mean clock arrival of the core_clk
registers (168.6 ps at FF, the weighted mean of the branch table of section
4.2), while u_align.u_gate_e0 clocks sample_e0 at 177.5 ps, so the 96 input
bits carry about five buffers each. About 600 of the 747 register to register
buffers between two branches serve the stage copies of the LMS unit, whose
gates have the widest spread of the tree (section 4.2).

The count fails when it exceeds the limit. With the default limit it failed as
expected and was kept::

   FIGURE hold_buffers 6114
   hold-count: FAIL (6114 hold buffers, limit 1500)

With ``HOLD_MAX=10000`` the same database passed. Bad inputs were seen to
fail: a missing database, the placed database ``3_place.odb`` (no buffer named
``hold<N>``), and an empty constraint file, with which no buffer has a
constrained hold path and all 6,114 are unclassified. A run of an earlier
version of the script with the functional constraints (scan enable held at 0)
gave the same table, since the SI hold checks of SDFHx1 stay timed there. The
lines are in ``runs/excerpts/r12_count_hold.txt``. A count takes about seven
minutes.

4 Scan hops and clock branches
==============================

4.1 Buffers per hop
-------------------

The 8 chains hold 4,545 hops from a QN to the next SI, and 8 more from the
scan inputs. The hold buffers on each hop, found by walking back from the SI
pin, are given in the following table.

=========  =====  =======
Buffers    Hops   Buffers
=========  =====  =======
0          1,392  0
1          1,783  1,783
2          863    1,726
3          376    1,128
4          116    464
5          20     100
6          3      18
=========  =====  =======

The scan wires carry 5,219 hold buffers. Of these, 1,679 also drive a
functional load of the launching register (the buffer sits before the fork of
QN), so a new scan order alone does not remove them. The other 530 buffers on
scan wires are charged in section 3 to a worse D path or to a scan input port.

4.2 Arrivals
------------

``make clock-branches`` gives the clock arrival of every register and macro
clock pin, midway between the early and the late arrival of the rising edge,
grouped by the nearest clock gate. A summary of its table is given below for
FF and SS. The full FF table is in ``runs/excerpts/r12_count_branches.txt``.

================================  =====  ==================  ==================
Branch                            Pins   FF min/mean/max ps  SS min/mean/max ps
================================  =====  ==================  ==================
core_clk, ungated registers       236    175.9/179.0/185.0   298.1/302.0/311.5
core_clk, macro clock pins        16     104.8/133.8/164.1   176.0/222.1/269.5
u_table.u_gate_e4                 252    145.3/158.7/173.5   254.8/268.4/284.6
u_table.u_gate_readback           252    163.0/172.1/187.4   283.6/293.3/312.9
u_lms.u_gate_e5                   259    155.2/163.1/172.0   264.0/274.6/282.9
u_lms.u_gate_e6                   325    154.3/169.9/196.7   264.9/282.1/312.0
u_lms.u_gate_hold1                259    157.8/168.0/184.4   267.1/279.8/298.6
u_lms.u_gate_update               259    155.1/168.2/184.2   264.1/279.8/296.9
u_align.u_gate_e0                 96     176.0/177.5/178.7   300.4/301.8/303.2
28 cancel slice gates             15-68  means 159.8-175.8   means 271.7-302.3
pkt_clk, ungated registers        81     142.5/144.0/146.2   235.6/237.1/239.6
================================  =====  ==================  ==================

As a measure of skew between gated branches, the spread of the branch means of
core_clk (51 gates and the ungated registers as one branch) is 23.4 ps at FF
and 44.5 ps at SS, from u_table.u_gate_e4 (earliest) to u_table.u_gate_rows
(latest). The spread over all core_clk registers is 51.4 ps at FF and 58.3 ps
at SS. The large gates of the LMS unit and the table spread their own
registers over 10 to 42 ps at FF (up to 47 ps at SS), because each subtree is
built for its own sinks.

The script checks each hop of the chain list against the netlist, walking back
from the SI pin through buffers to the launching QN. It failed as it should
with the 1.1 chain list on the 1.0 database, in which two hops name a register
that 1.0 lacks. It also ran on the base ``4_cts.odb`` with parasitics
estimated from placement, as it will on the 1.2 clock-tree database. Those
lines are in the same excerpt.

Of the 4,545 hops, 2,372 join registers of two different gates, and 2,295
capture later than they launch at FF (2,292 at SS). The worst is
u_table.weights_e4[173] to u_lms.component[4].base_select_q[4], which captures
42.7 ps after its launch at FF (at SS the worst is 52.6 ps, from
u_table.weights_e4[119]). The hold buffers rise with the capture delay, as the
following table shows for FF.

===================  =====  =========  =======  ========
Capture - launch ps  Hops   Two gates  Buffers  Per hop
===================  =====  =========  =======  ========
up to -20            49     48         18       0.37
-20 to -10           280    274        183      0.65
-10 to 0             1,921  855        1,698    0.88
0 to 10              1,951  856        2,297    1.18
10 to 20             298    294        795      2.67
20 to 30             38     37         151      3.97
30 to 40             7      7          34       4.86
above 40             1      1          4        4.00
===================  =====  =========  =======  ========

4.3 Margin
----------

Repair worked to ``HOLD_SLACK_MARGIN`` of 20 ps in the flow's own view. At
sign-off FF the paths served by scan-hop buffers have a median slack of 28.5
ps (worst 14.4 ps). For SDFHx1_ASAP7_75t_L at FF, the Liberty gives a CLK to
QN fall delay of 27.9, 30.8, 35.6 and 43.3 ps at 10 ps clock slew and 0.72,
1.44, 2.88 and 5.76 fF, and the SI hold constraint is 5.0 to 5.6 ps in the
path reports for falling data, while the constraint for rising data is
negative. A hop under one leaf buffer without hold buffers (g_slice[7]
partial_sum_e5[24] to partial_carry_e5[24]) has 20.8 ps of slack at FF. Its
data reaches SI at 188.0 ps, 33.9 ps of it from CLK to QN, and the capture
requires 167.2 ps (late clock at 177.0 ps, 8 ps of uncertainty and 5.0 ps of
hold, less 22.8 ps of reconvergence pessimism). A hop within one branch thus
starts at about the margin, and whether it gets a buffer turns on the
difference between the flow's estimate and the extracted wire.

The SI slack less the data delay of the hop (hold buffers and wire) estimates
the slack that each hop would have without its hold buffers. This is an
estimate, since the buffers' load stays on QN. The hops by that slack are
given in the following table.

==================  =========  ==========  =========  ==========
Unbuffered slack    Hops FF    Buffers FF  Hops SS    Buffers SS
==================  =========  ==========  =========  ==========
up to 0 ps          872        2,382       170        590
0 to 10 ps          908        1,388       428        1,108
10 to 20 ps         1,475      1,360       534        1,112
20 to 30 ps         1,050      50          628        925
above 30 ps         240        0           2,785      1,445
==================  =========  ==========  =========  ==========

At FF, 2,798 of the 5,219 scan-wire buffers sit on hops that would keep
positive hold slack without them, and 1,410 on hops that would keep more than
10 ps. The 39 buffers behind the scan input ports are not in the table. At SS,
which the flow repairs as well, only 170 hops would fail without their
buffers.

5 Power
=======

Sign-off's power check of run e3 gives 91.74 mW for 1.0 and 91.75 mW for 1.1
on the workload at TT (``report.json`` of each configuration, read with a line
of Python). ``make power-split`` sums ``power/instances.tsv`` of each run by
group, taking the clock network from the database as every cell between a
clock port and the register clock pins. Its groups equal those of
``report.json``. Sign-off adds the limits' macro_mw of 1.2 mW per macro to the
macro group and the total, and not to internal, switching or leakage. The
split is given in the following table.

================================  =========  =========
Figure                            1.0 mW     1.1 mW
================================  =========  =========
total                             91.74      91.75
internal                          67.95      67.95
switching                         13.10      13.10
leakage                           1.10       1.10
macros from the views (8 x 6.19)  49.55      49.55
macros, macro_mw                  9.60       9.60
clock                             7.16       7.16
sequential                        8.89       8.89
combinational                     16.55      16.55
standard cells                    32.60      32.60
================================  =========  =========

The standard cells of 1.0 are split by source in the following table.

=====================================  ======  ======  =====
Source                                 Cells   mW      Share
=====================================  ======  ======  =====
synthesized logic (_N_)                33,927  11.41   35.0%
clock tree buffers                     659     6.75    20.7%
registers of u_lms                     1,642   3.33    10.2%
placement repair buffers (place<N>)    2,093   2.96    9.1%
registers of the cancel slices         1,036   2.59    8.0%
hold buffers                           6,114   1.78    5.5%
registers of u_table                   576     0.75    2.3%
registers of u_ifwht                   266     0.65    2.0%
registers of u_fwht                    233     0.54    1.7%
registers of six other units           804     1.02    3.1%
rebuffer and port buffers              594     0.39    1.2%
clock tree dummy loads                 421     0.31    1.0%
clock gates                            52      0.09    0.3%
other cells, each source under 10 uW   57,852  0.02    0.1%
=====================================  ======  ======  =====

The clock tree buffers are 624 ``clkbuf``, 34 ``delaybuf`` and one repair
buffer. The largest standard cells are the eight macro clock buffers
(``clkbuf_macro_0`` to ``_7``, BUFx12), 34 uW each, 0.27 mW together, followed
by the first-level buffers of the u_table.clock_e4 and u_lms.clock_e6 subtrees
(20 to 28 uW). The clock gates themselves draw 0.09 mW. 1.1 differs from 1.0
by 7 uW in total.

6 For release 1.2
=================

The true starting point is 6,114 buffers, of which 4,689 serve scan hops, 755
serve register to register paths, 519 serve ports and 151 serve macro pins.
The kinds other than scan hops alone come to 1,425, so the 1,500 target can be
met only if scan hops keep almost no buffers and the input and LMS copy paths
lose some as well. Ordering the chains by gate removes the buffers that grow
with the capture delay (in 1.0, 984 on hops that capture more than 10 ps
late), but hops with launch and capture within 10 ps of each other still carry
0.9 to 1.2 buffers each at a 20 ps margin. The unbuffered-slack estimate puts
about 2,800 of the scan-wire buffers on hops that hold at FF without them, so
the scan-hop margin decides more than the order. The 474 input buffers follow
from u_align.u_gate_e0 being 9 ps later than the register mean against which
the input hold is set.

7 Not done
==========

No stage of the flow and no sign-off check was run, and the 1.2 clock-tree
database was not measured. The kinds were taken at FF with the flow
constraints and the flow's SPEF, and the count of hops by unbuffered slack is
an estimate from one corner at a time, not a repair run. The hold buffers were
not split by the corner that needed them. The power figures are sign-off's
instance table, unchanged, and no power was computed again. The counts in the
records of runs r3, s3 and s7 came from the same message and were not checked
against their databases. The OpenROAD source was read, not rebuilt.