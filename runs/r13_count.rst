=================================================================
Run r13_count: release 1.2 timed at 800 ps, misses by stage
=================================================================

Release 1.3 is to close the 1.2 function at 800 ps. Before anything was
changed, the placed and the routed 1.2 databases of run e5
(``release_1_2/3_place.odb`` and ``release_1_2_eco/6_final.odb``) were timed
at the slow corner with ``release_1_3/hdmc_func_1_3.sdc``, the functional
sign-off SDC with only the period changed. The placed database was timed with
ideal clocks and placement parasitics, the routed one with propagated clocks
and the SPEF of its ECO stage. The script ``release_1_3/count.tcl`` (``make
count-1.3``, 2 threads) sorts every failing endpoint into a group by its
capturing register, and gives the worst path of each group with the share of
its delay that the wires cause and its length. The routed figures equal those
of the same database timed with the sign-off SPEF of run e5.

1 Count
=======

The routed database has 948 failing endpoints with a worst slack of
-80.6 ps, and the placed one 893 with -107.0 ps. The groups are listed in the
following table (full output in ``runs/excerpts/r13_count_routed.txt`` and
``r13_count_placed.txt``).

====================================  ========  =========  ======  ======  ==========
Group                                 Routed    Worst ps   Wire %  Length  Kind
====================================  ========  =========  ======  ======  ==========
E1 to E3, butterflies and bin         20        -34.7      18      25 um   logic
E5, products (W to carry-save)        283       -76.9      17      74 um   logic
E7, inverse levels 1 and 2            45        -70.8      18      40 um   logic
E8, inverse level 3 and rounding      90        -62.1      26      47 um   logic
LMS loop (U to U)                     254       -80.6      30      89 um   loop, logic
offset loop, step                     124       -73.8      39      111 um  loop, wire
offset loop, offset to cancel (E6)    131       -78.3      30      90 um   loop, logic
E0, E4, E6 other, E9, crossings       1         -10.2      44      9 um    input gate
====================================  ========  =========  ======  ======  ==========

Every stage that misses was closed at 889 ps with about 10 ps to spare, so
each misses by 70 to 80 ps at 800 ps. The two loops carry most of the worst
paths. The LMS loop starts at the five-way base select
(``u_lms.component[0].base_select_q[4]`` to ``u_lms.update_word[19]``). The
offset step loop starts at OSTEP, whose shifter and the adders' carry-outs
feed the saturation flags and the STATUS bit. In the placed database the
shared step magnitudes ``u_lms.gain_p_q`` reach the update adders of all
seven components over paths of up to 144 um.

2 What follows
==============

No stage needs a cycle of its own. The loops are shortened by registering
their choices a cycle early (the LMS base, 2^ostep and its mask), the step
magnitudes are registered per component, and the feed-forward stages are left
to synthesis and repair aimed at 800 ps, with SLVT at 11.5% of the 28%
allowed. The offset row enters the E6 carry-save level as in 1.2. Sign-off
was not run, and no database was written.
