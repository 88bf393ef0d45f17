=========================================
Run e1: first release 1.1 ECO on 1.0
=========================================

Run e1 was ``make release-1.1`` with 8 threads, at commit 4be9ce4, on the
1.0 build of run s8. The 1.0 stages were not rerun. Their stamps were
written again for the checkout's path, since the stamps hash the absolute path
of ``tech.sha`` and run s8 was built in another folder. ``eco/check_start.sh``
found the 1.0 database with its recorded digest::

    check_start: PASS .../eco/6_final.odb is the release 1.0 database (3d4109f895b08062ef496435d745baa5d81b03e95ac3e30234a15bf8bded6248)

On a copy of that database with u_config.freeze moved by 0.054 um the same
check ended::

    check_start: FAIL .../moved.odb has SHA-256 693216a3...24ce65a, release 1.0 has 3d4109f8...bded6248

Netlist change
==============

The patched copy was synthesized with the 1.0 settings. Its netlist is not
structurally close to that of 1.0. The flow's ABC script maps and sizes the
whole flat design at once, and 1,968 register inputs had a different
structure although only 157 changed their function. The script therefore
matches nets by function. Simulation words separate the changed inputs, and
an ABC SAT sweep (``fraig``) of a miter of both netlists proves the rest
unchanged. The excerpt from ``reports/.../netlist_change.txt`` follows::

    registers added      1 u_config.otrack_q$_SDFFE_PP0P_
    register inputs proved unchanged by SAT sweep  1811 of 1838
    nets split           3, 63 register inputs served by the old cones
    gates kept, rewired  76
    gates copied         666
    pins rewired         195
    reused nets proved   300

The 157 changed register inputs were the 126 offset registers, STATUS bit 1,
three bits of the read answer (CONTROL bit 1 and REVISION) and 27 packet
registers whose next state reads the address check. The split of
``_19640_`` (lms_valid_e6 and not freeze) moved 15 of its loads to the new
enable and served 63 offset registers with their 1.0 cones. The weight write
kept the old net. In the other offset components synthesis had folded the
enable into gates that the weight write shares, and no single net could be
split, so their cones were copied. This is why the change came to 667 new and
489 removed cells, where the plan estimated under 100.

Placement and routing
=====================

The 667 cells were placed at the mean of their pins and legalized with every
1.0 cell locked, and otrack went into chain 2 before
``u_table.readback_bin_q[1]``, which lengthens that link by 1.08 um. 1,099
nets lost their wires. Global routing in incremental mode gave them guides,
and detailed routing started from the whole routed design::

    [INFO DRT-0199]   Number of violations = 3433.     (pass 0, 17 min)
    [INFO DRT-0199]   Number of violations = 912.      (pass 1, 40 min)

At the time of this record the route was in its second optimization pass, so
no timing, frozen, equivalence or sign-off figure of release 1.1 exists yet.

Not done
========

- Setup, hold and slew repair on the touched nets, and the slew repair of the
  1.0 scan enable of u_ifwht to a 10% margin at FF, are not in the ECO script
  yet.
- The [frozen] except list of ``signoff/hdmc_eco.toml`` is empty. It must name
  the 489 removed cells of ``eco_removed.txt`` once the route is final.
- A split that clones shared gates would serve the other offset components
  with their 1.0 cones and cut the change to about 100 cells. It is not
  written.
