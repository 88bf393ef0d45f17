=======================
HDMC Integration Notes
=======================

1 Block
=======

HDMC cancels the interleaving mismatch of one eight-way 9 GS/s ADC. Each of the
four receiver channels carries one instance. The block is one flat hard macro,
``hdmc``, in ASAP7, with all wide interfaces on its west edge facing the
converter back end. It takes one vector of eight samples in each core cycle and
returns it corrected 9 cycles later. The ports, packets and registers are
specified in HDMC Interface, and the function in HDMC Specification.

The outline was fixed at RTL freeze, and the flow's floorplan check fails on
any other, so later releases keep it. Its size, as first built in run s3 and
unchanged in the release run s8, is given in
the following table.

=======  =====================  =================================================
Outline  Size (um)              Note
=======  =====================  =================================================
die      104.058 x 154.710      origin at the south-west corner, long edge west
core     101.358 x 152.010      1.35 um inside the die on every side
=======  =====================  =================================================

2 Clocks
========

The block has two clocks, which are listed in the following table.

=========  ===========================================  ========  ==========
Clock      Source                                       Func      Shift
=========  ===========================================  ========  ==========
core_clk   9 GS/s sample clock divided by eight         0.889 ns  10 ns
pkt_clk    clock of the calibration sequencer's         2.5 ns    10 ns
           command channel
=========  ===========================================  ========  ==========

The divider is outside the block. core_clk must reach the port as the divided
clock, or a phase of it, that also clocks the back end registers on the sample
interface. pkt_clk is asynchronous to core_clk, and the block synchronizes all
signals between the two. Both clocks must run whenever either reset is applied.

2.1 Insertion delay
-------------------

The port budgets of HDMC Interface, section 1, count from the mean clock
arrival at the registers of the block, which is how sign-off times them. The
back end must therefore balance its sample-interface registers against that
mean, not against the clock at the port. The insertion delays from each clock
port in the release run s8 are listed in the following table, in ps, in mode
func. The
minimum, mean and maximum are nominal delays, midway between the early and
late arrivals, which carry the 5% derates of the sign-off SDC.

=========  ======  =========  =====  =====  =====  =====  =========  ========
Clock      Corner  Sinks      Pins   Min    Mean   Max    Early min  Late max
=========  ======  =========  =====  =====  =====  =====  =========  ========
core_clk   SS      registers  4,228  254.8  285.7  313.1  235.6      336.4
core_clk   SS      macros     16     176.0  222.1  269.5  164.0      287.3
pkt_clk    SS      registers  337    235.6  249.0  265.7  220.4      285.4
core_clk   FF      registers  4,228  145.3  168.6  196.7  135.2      210.8
core_clk   FF      macros     16     104.8  133.8  164.1  97.9       174.6
pkt_clk    FF      registers  337    142.5  153.8  168.4  133.7      180.2
=========  ======  =========  =====  =====  =====  =====  =========  ========

The macros are the read and write clock pins of the eight register files,
which the tree clocks ahead of the flops. The mean over the registers is the
figure that sign-off measures the budgets from. The registers on the sample and
command ports lie within 21.0 ps of it for core_clk and 15.6 ps for pkt_clk at
SS (sign-off, run s8). The figures come from ``reports/clocks_ss.rpt`` and
``reports/clocks_ff.rpt`` of the hand-off views of run s8.

3 Resets
========

Each clock domain has its own active-low reset pin, synchronized inside the
block. In function, test_mode and scan_en are held at 0. The minimum lengths
are given in HDMC Specification, section 7.3. At the functional clocks they come
to 71.2 ns for core_rst_n and 20 ns for pkt_rst_n, and in mode shift to 800 ns
and 80 ns.

At power-up, start both clocks and then hold both reset pins low for their
minimum lengths. They may be released in either order. After the core reset the
table and the offsets are zero and freeze is set, so the block passes samples
unchanged and traffic can start at once. The command channel is ready when
``cmd_in_ready`` rises.

A pkt reset alone restarts the command parser and leaves the stream, the table
and the registers as they are. It is the way to recover the command channel
after a status 0x01 or 0x02. A core reset alone clears the calibration. The
sequencer can restore it as described in section 4.3.

4 Packet channel use
====================

4.1 Traffic
-----------

During traffic, keep freeze set (CONTROL bit 0 at 1, its reset value). With
freeze clear the LMS cancels any narrowband signal together with the mismatch,
as explained in HDMC Specification, section 5.4. Register reads and table
readbacks are safe during traffic.

4.2 Calibration
---------------

Adaptation runs while the calibration sequencer injects a broadband calibration
signal at the converter input. A calibration runs in these steps:

1. Start the broadband calibration signal.
2. Write WSTEP and OSTEP if other step sizes than the reset values are wanted.
3. Write CONTROL with bit 0 at 0 to clear freeze.
4. Keep the calibration signal on for the adaptation time of the system.
5. Write CONTROL with bit 0 at 1 to set freeze, then stop the calibration
   signal.
6. Read STATUS. A set bit 0 or 1 shows that a weight or an offset reached its
   limit. Write the bits as 1 to clear them.

Adaptation works as specified only on a broadband input. For a single tone, or
any signal that the common component and its first difference predict, the LMS
drives the residual to zero and removes the signal itself. Freeze must
therefore be clear only while the calibration signal is on.

The reference model measures the result with ``python3 model/adaptation.py``.
It models 4% gain, 4% skew and 4 LSB offset spread, trains on 1,048,576
vectors of white noise at 200 LSB rms per lane (0.93 ms at 1.125 GHz) with
WSTEP 7 and OSTEP 0, and judges a frozen test tone before and after. The
weight error is the distance of the table weights from their least-squares
optimum. For a test tone of 180 LSB at 301 cycles in 32,768 samples (82.7 MHz
at 9 GS/s) and a mismatch drawn with the default seed 20261222, uniformly
within each spread for each lane and then made zero-mean, the figures are
listed in the following table.

======================================  ===========  ==========  =========
Figure                                  Before       After       Change
======================================  ===========  ==========  =========
offset spurs of the test tone           -54.2 dBFS   -65.8 dBFS  -11.6 dB
gain and skew image spurs of the tone   -33.4 dBc    -37.2 dBc   -3.8 dB
weight error of bins 60 to 67           0.0 dB       -3.6 dB     -3.6 dB
error power against an ideal converter  14.6 dB      13.9 dB     -0.7 dB
======================================  ===========  ==========  =========

The same training on the draws of seeds 1 to 500 (run m3_adaptation) was
judged with the test tone above and with two tones of 100 LSB, at 301 and at
601 cycles (165.1 MHz). The changes over the 500 draws are listed in the
following table. A test that draws its own mismatch under these conditions is
judged against these ranges rather than against the single draw above.

=========================  =================  =================  =================
Change after training      180 LSB, 82.7 MHz  100 LSB, 82.7 MHz  100 LSB, 165.1 MHz
=========================  =================  =================  =================
offset spurs               -24.7 to -2.4 dB   -23.0 to -4.0 dB   -23.4 to -3.5 dB
gain and skew image spurs  -8.6 to +4.6 dB    -8.6 to +11.8 dB   -6.2 to +13.0 dB
draws with lower images    449 of 500         146 of 500         55 of 500
=========================  =================  =================  =================

Over the same draws (run m3_adaptation) the weight error fell by 0.2 to 6.5 dB
on every draw. The offsets are therefore corrected, while the gain and skew
images fall for some tones and rise for others, so the broadband calibration
does not correct the gain and skew mismatch in general. HDMC Specification,
section 5.4, gives the reasons. With freeze clear on a clean tone instead, the
same model shows the power outside the common component falling from 34.8 dB to
8.9 dB within 65,536 vectors, which is the cancellation of the signal described
above.

4.3 Table load and readback
---------------------------

A readback (opcode 4) returns one bin, and a register read returns one offset.
To save a calibration, read back all 128 bins and read OFFSET1 to OFFSET7. To
restore it after a core reset, load each bin (opcode 3) and write the offsets.
A load applies with freeze set.

A readback is served while traffic flows, by whichever bank the stream is not
using. If all vectors stay in the other bins of the same bank for 1,024 core
cycles, the readback is answered 0x04, and it can be sent again later. A status
0x03 means that the command had no effect and the channel goes on. After 0x05
the command must be sent again once the core reset has ended.

5 Scan
======

The design has full scan and clock gating. Every flop is scanned except the
two-flop synchronizer stages. The chains are listed in the following table.

=======  ========  =========================  =================================
Chain    Clock     Ports                      Flops
=======  ========  =========================  =================================
0 to 6   core_clk  scan_in[i], scan_out[i]    core domain, stitched by location
7        pkt_clk   scan_in[7], scan_out[7]    packet domain
=======  ========  =========================  =================================

Shift runs at 100 MHz on both clocks with scan_en and test_mode at 1. The clock
gates take scan_en on their test enable, so all gated clocks run in shift.
test_mode bypasses both reset synchronizers, so the tester drives the resets
directly. Hold both reset pins high during shift.

The scan cell is SDFH, which has only a QN output, so each flop inverts between
its scan input and the next flop. A chain of odd length returns the shifted data
inverted, and the polarity of each cell alternates along the chain. The chain
order, the lengths and the polarities are read from the hand-off netlist. The
synchronizer stages are outside the chains, and the pattern tool must treat
their outputs as unknown at capture.

6 Pins and keep-out
===================

6.1 Signal pins
---------------

All wide interfaces are on the west edge in the phase-interleaved order of the
converter back end, given in HDMC Specification, section 8.3. The west pins are
on M4, 0.192 um long from the die edge and 0.024 um wide. The south pins are on
M5, 0.024 um wide and 0.192 um long. All pins sit on the 48 nm track grid of
their layer. The core is divided into eight lane bands of 19.0 um from its south
edge, and lane p places its 12 bits of ``smp_in_data`` and then its 12 bits of
``smp_out_data``, each from the lowest bit, centred on band p. Lane 7 is moved
south so that it ends below the command channel. The west pins are listed in
the following table with the heights of the first and last pin centres above
the south edge of the die.

========================================  ============  ============  =========
Pins, south to north                      First (um)    Last (um)     Pitch (um)
========================================  ============  ============  =========
lane 0, data bits 0 to 11 of both buses   5.868         15.804        0.432
lane 1, bits 12 to 23                     24.876        34.812        0.432
lane 2, bits 24 to 35                     43.884        53.820        0.432
lane 3, bits 36 to 47                     62.892        72.828        0.432
smp_in_valid, core_clk, smp_out_valid     76.908        77.772        0.432
lane 4, bits 48 to 59                     81.900        91.836        0.432
lane 5, bits 60 to 71                     100.908       110.844       0.432
lane 6, bits 72 to 83                     119.868       129.804       0.432
lane 7, bits 84 to 95                     134.028       143.964       0.432
command channel and pkt_clk               144.204       152.844       0.240
========================================  ============  ============  =========

The command channel runs from the south in the order ``cmd_in_data[0]`` to
``[15]``, ``cmd_in_valid``, ``cmd_in_ready``, ``cmd_out_data[0]`` to ``[15]``,
``cmd_out_valid``, ``cmd_out_ready`` and ``pkt_clk``.

The south edge carries the scan ports and the test and reset inputs, which are
listed in the following table with the positions of their pin centres east of
the west edge of the die.

===================================================  ===========================
Pins, west to east                                   x (um)
===================================================  ===========================
scan_in[7], scan_out[7]                              2.364, 2.796
scan_in[0], scan_out[0]                              8.364, 8.796
core_rst_n, pkt_rst_n, scan_en, test_mode            14.988, 15.420, 15.852,
                                                     16.284
scan_in[1], scan_out[1]                              22.860, 23.292
scan_in[2], scan_out[2]                              37.356, 37.788
scan_in[3], scan_out[3]                              51.804, 52.236
scan_in[4], scan_out[4]                              66.300, 66.732
scan_in[5], scan_out[5]                              80.796, 81.228
scan_in[6], scan_out[6]                              95.244, 95.676
===================================================  ===========================

The back end should meet each lane at the height of its pins, so that no sample
bus crosses another at the boundary. The east and north edges carry no pins.
The exact shapes are given in the LEF.

6.2 Supply pins and bumps
-------------------------

VDD and VSS are pins on M9, the top straps of the block's mesh. Each strap is
1.6 um wide and runs the height of the core, from y = 1.341 to 153.369 um. The
straps of each rail stand on a 5.4 um pitch, with 18 VDD straps centred from
x = 6.05 to 97.85 um and 19 VSS straps from x = 3.35 to 100.55 um.

The IR analysis assumed that the chip's bumps feed these straps directly. Each
bump is a 16 um pad, modelled as four points on each of the three straps of its
rail under the pad, so 12 points a bump and 72 points a rail. The bump centres
are listed in the following table.

============  ===============================  ===============================
Column x      VDD bumps, y (um)                VSS bumps, y (um)
============  ===============================  ===============================
38.35 um      39.855, 89.855, 139.855          14.855, 64.855, 114.855
88.35 um      14.855, 64.855, 114.855          39.855, 89.855, 139.855
============  ===============================  ===============================

Each rail thus has its bumps on a 50 um grid, and the column over the channel
between the macro banks feeds both rails where the macros draw most. A chip
that places its bumps elsewhere, or feeds the block through its own grid, must
have the block's IR analysis run again with that feed.

6.3 Keep-out
------------

Inside the block, no cell stands in the 1.35 um between the die edge and the
core. On the east and north edges nothing of the block comes nearer to the die
edge than 1.32 um: the rails and straps end within 0.03 um of the core, and
the nearest signal wire is 1.49 um from the east edge and 1.70 um from the
north edge. Neighbours may therefore abut these two edges without a keep-out.

On the west and south edges the pins stand at the die edge, and the router
dropped from them to M2 and M3 inside the margin, so the block's wires on M2 to
M5 reach within 0.045 um of the west edge and 0.144 um of the south edge. The
top must therefore keep a band of 1.35 um outside these two edges, the same
width as the block's own margin, clear of cells and of every wire on M2 to M5
that does not end on a block pin. The wires to the pins enter straight on the
pin's layer, M4 from the west and M5 from the south. The sample pins use every
ninth M4 track and the command pins every fifth, so each pin is reached on its
own track without a jog, and the band leaves the top the same room to change
layer as the block had inside.

The abstract obstructs M1 to M9 from the south-west corner of the die to the
north-east corner of the core, except at the pins. Above the block the top
routes nothing but its connections to the M9 supply pins.

7 Power and IR drop
===================

The routed design draws 91.7 mW on the workload at TT (run s8). Of this,
59.1 mW is counted for the macros, because sign-off adds 1.2 mW per macro to
the power that the macro's Liberty view gives. HDMC Specification, section 8.5,
gives the breakdown. At this power the static drop is 1.92% on VDD and 1.94% on
VSS with the bumps of section 6.2.

In a hierarchy the IR-drop limit is shared between the levels, since their drops
add. The share of this block is 3% per rail, measured from the M9 points under
its bumps to the supply pins of its cells and macros. The drop from the package
to those points belongs to the chip, and the sum of the two shares must stay
within the chip's limit.

8 Macros
========

The coefficient table is held in eight fakeregfile_64x64 macros, two-port
register files of 64 words by 64 bits, named ``u_table.u_ram_bB_cC.u_macro``
for bank B and column C. The bank 0 macros are mirrored (MY) and span x = 73.988
to 82.348 um, and the bank 1 macros stand in R0 at x = 94.348 to 102.708 um.
The rows of the columns are listed in the following table.

======  ==================
Column  y (um)
======  ==================
0       9.36 to 37.36
1       45.36 to 73.36
2       81.36 to 109.36
3       117.36 to 145.36
======  ==================

The macros are black boxes in ``hdmc.gds``: the GDS holds their instances but
no layout, since the kit ships the register file as an abstract only. The
integrator must merge the layout of ``fakeregfile_64x64`` from the memory
release into the chip's GDS at stream-out, and run DRC and LVS on the merged
result. The withdrawn 128-word macro is used nowhere, and ``memories.txt``
lists the shapes that remain.

The kit has only a typical Liberty view of the register file. Sign-off times
it at every corner, with a 10% derate in place of the 5% of the standard
cells, and the hand-off timing models take the same view at SS and FF. The
macro paths in the timing reports and models and the macro share of the power
are therefore estimates until the memory release provides corner views.

9 Hand-off views
================

9.1 Files
---------

``make views`` builds the hand-off views from the database of the ECO stage,
which is the database that sign-off judges, into ``build/handoff/``. Every
timing view is written in a session of its own corner, so the fast view never
takes the slow corner's delays. The files are listed in the following table.

=====================  =========================================================
File                   Content
=====================  =========================================================
hdmc.gds               layout; the macros are black boxes (section 8)
hdmc.v                 routed netlist with scan chains and macros
hdmc.lef               abstract with signal pins, M9 supply pins and
                       obstructions
hdmc_slow.lib          timing model at SS, 0.63 V, 100 C, mode func
hdmc_fast.lib          timing model at FF, 0.77 V, 0 C, mode func
hdmc_maxrc.spef        parasitics for SS
hdmc_typrc.spef        parasitics for TT
hdmc_minrc.spef        parasitics for FF
hdmc_func_ss.sdc       constraints of mode func at SS, and likewise
                       hdmc_func_tt.sdc and hdmc_func_ff.sdc
hdmc_shift_ss.sdc      constraints of mode shift at SS, and likewise
                       hdmc_shift_tt.sdc and hdmc_shift_ff.sdc
reports/timing_*.rpt   extracted timing of each mode and corner: summary, the 10
                       worst setup and hold paths, and the port budgets
reports/clocks_*.rpt   clock insertion delay at SS, TT and FF (section 2.1)
memories.txt           memory list of the run-time kit, kept and withdrawn
                       shapes
=====================  =========================================================

The parasitics are extracted with OpenROAD from the signed-off database with
the kit's rules. The ASAP7 kit ships one set of extraction rules, so the three
SPEF files hold the same values under the names of their RC corners.

The timing models are written from the functional hand-off SDC of their corner
without its set_driving_cell, because the model would otherwise count the
clock port's driving cell into every arc. They carry no derates and list VDD
and VSS as inputs without arcs.

9.2 Constraints
---------------

The sign-off SDCs (``constraints/hdmc_func.sdc`` and ``hdmc_shift.sdc``) read
a helper of the sign-off tool that places each port budget against the mean
clock arrival at the registers. The hand-off SDCs stand alone. Each is
generated from its sign-off SDC on the signed-off database and holds the same
clocks, uncertainty, derates, case analysis, exceptions with their reasons,
drivers and loads. Only the port delays differ in form: each is a plain number
measured from the clock at its port, the budget plus (inputs) or minus
(outputs) the clock arrival at the register nearest the mean, late for -max
and early for -min as the timer takes it. The header of each file gives these
arrivals. Since they differ by corner, there is one SDC per mode and corner,
and each is valid only for the database named in its header.

Before the views are kept, ``make views`` times the database with the sign-off
SDC and with the hand-off SDC of each mode and corner, each in a fresh session,
and requires the worst setup and hold slack, over all endpoints and over the
input and output paths, to agree within 1 ps. On runs s3 and s8 they agreed
within 0.001 ps in all six. The worst slacks of run s8 are listed in the
following table in ps.

=====  ======  ===========  ==========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ==========
func   SS      8.8          29.4
func   TT      244.9        22.5
func   FF      307.5        13.2
shift  SS      190.3        29.4
shift  TT      419.3        22.5
shift  FF      537.7        13.2
=====  ======  ===========  ==========

In mode shift scan_en holds the test enable of every clock gate at 1, and with
the kit's clock gate view OpenSTA then passes no clock edge through the gate,
which leaves the registers behind it untimed. The views are timed with a copy
of that view whose CLK to GCLK arc has no when condition, like sign-off. A
tool that reads the kit's view unchanged reports mode shift without those
registers, and on run s3 read 35.0 ps of hold slack at SS where 21.0 ps is the
true figure.

10 Release 1.1
==============

Release 1.1 adds two register functions and changes nothing at the boundary.
Ports, pins and their order, outline, macro places, supplies, bumps, clocks,
modes and latency are those of release 1.0, and so is the placement of every
1.0 cell that the change keeps. The register changes are listed in the
following table.

==========  ========  ==========================================================
Address     Name      Change
==========  ========  ==========================================================
0x00        CONTROL   bit 1 otrack, reset 0. With freeze set it lets the
                      offsets track (HDMC Specification, section 5.5)
0x04        REVISION  new, read-only, 0x0000_0101. A write is answered 0x03
==========  ========  ==========================================================

Offset tracking must stay off while the input carries a tone at a multiple of
1.125 GHz, since such a tone reads as an offset and tracking removes it.

The 1.1 views are written by ``make views`` into ``build/handoff_1_1`` with
the recipe of section 9, and make requires their LEF to equal that of 1.0; in
run e3 it did. The netlist, GDS, SPEF, Liberty models and timing reports are
new. The scan chain list of 1.1 (``scan_chains.txt``) has otrack in chain 2,
604 flops against 603 in 1.0, and a test program must take its chain lengths
from it; the other chains are unchanged.

The figures that moved are listed in the following table, from run e3 on both
databases (``runs/e2_eco.rst``, section 3.2). A top that was
balanced to the 1.0 views should be timed again with those of 1.1.

==============================  =====================  =====================
Figure                          Release 1.0            Release 1.1
==============================  =====================  =====================
setup at SS, func               +8.8 ps                +3.4 ps
setup at SS, shift              +190.3 ps              +117.0 ps
hold at FF                      +13.2 ps               +14.4 ps
worst input slack at SS, func   +185.8 ps              +185.1 ps
worst output slack at SS, func  +206.9 ps              +207.7 ps
worst input hold at FF, func    +13.2 ps               +19.2 ps
worst slew at FF                0.3129 ns              0.2468 ns
power on the workload (TT)      91.74 mW               91.75 mW
IR drop VDD, VSS                1.92%, 1.94%           1.92%, 1.94%
cell area                       6,437.6 um2            6,442.3 um2
==============================  =====================  =====================

Release 1.1 is signed off (hdmc-release_1_1, runs e3 and e4; e4 is one
``make signoff`` from a clean checkout).

11 Release 1.2
==============

Release 1.2 changes nothing at the boundary. Ports, pins and their order,
outline, macro places, supplies, bumps, clocks, modes, constraints, registers
and the latency of 9 cycles are those of release 1.1, and the block is
cycle-exact to 1.1 at every port (HDMC Interface, section 4.1). It is a new
layout, built by a full flow from synthesis, in which each macro clock passes
a gate and most hold buffers are gone (HDMC Specification, section 11).

The 1.2 views are written by ``make views`` into ``build/handoff_1_2`` with
the recipe of section 9, and make requires their LEF to equal that of 1.0.
The netlist, GDS, SPEF, Liberty models, timing reports and the scan chain
list are new. The chains keep their lengths and flops, but the order of the
flops in each chain changed, so a test program must take the order from the
1.2 ``scan_chains.txt``.

The figures that moved are listed in the following table, from sign-off of
run g4 on the 1.2 database and run e3 on the 1.1 database. A top that was
balanced to the 1.1 views should be timed again with those of 1.2, and its
power budget can take the new figure.

==============================  ========================  ========================
Figure                          Release 1.1               Release 1.2
==============================  ========================  ========================
setup at SS, func               +3.4 ps                   +8.4 ps
setup at SS, shift              +117.0 ps                 +188.2 ps
hold at SS, TT, FF              +29.4, +22.4, +14.4 ps    +24.9, +14.2, +5.3 ps
port skew at SS, core_clk       21.0 ps (1.0 tree)        35.1 ps (limit 44.5)
power on the workload (TT)      91.75 mW                  64.43 mW
of it in the macros             59.15 mW                  32.89 mW
of it in the clock tree         7.16 mW                   7.11 mW
IR drop VDD, VSS                1.92%, 1.94%              1.11%, 1.14%
cell area                       6,442.3 um2               6,106.3 um2
==============================  ========================  ========================

Release 1.2 is signed off (hdmc-release_1_2, runs g4 and e5).

12 Release 1.3
==============

Release 1.3 changes nothing at the boundary either. Ports, pins and their
order, outline, macro places, supplies, bumps, modes, registers and the
latency of 9 cycles are those of release 1.2, and the block is cycle-exact to
1.2 at every port, except under a reset of one domain while a readback
crosses (HDMC Interface, section 4.1). It is a new layout for
core_clk at 800 ps (HDMC Specification, section 12). The port budgets are the
same absolute times (355 ps in, 400 ps out, 1.25 ns on the packet side), so a
top that met them at 889 ps has 89 ps less of its own cycle at 800 ps.

The 1.3 views are written by ``make views`` into ``build/handoff_1_3`` with
the recipe of section 9 and the 1.3 functional SDC, so each Liberty model is
characterized at 800 ps, and make requires their LEF to equal that of 1.0.
The netlist, GDS, SPEF, Liberty models, timing reports and scan chain list
are new, and a test program must take the flop order from the 1.3
``scan_chains.txt``.

The figures that moved are listed in the following table, from sign-off of
run k2 on the 1.3 database (SIGNOFF PASS) and of run g4 on the 1.2 database.

==============================  ========================  ========================
Figure                          Release 1.2               Release 1.3
==============================  ========================  ========================
core_clk period                 889 ps                    800 ps
setup at SS, func               +8.4 ps                   +9.8 ps
setup at SS, shift              +188.2 ps                 +190.2 ps
hold at SS, TT, FF              +24.9, +14.2, +5.3 ps     +11.4, +12.6, +7.2 ps
port skew at SS, core_clk       35.1 ps (limit 44.5)      38.0 ps (limit 40)
clock latency at SS             not recorded              307.8 ps
power on the workload (TT)      64.43 mW                  70.96 mW
of it in the macros             32.89 mW                  35.26 mW
of it in the clock tree         7.11 mW                   7.54 mW
IR drop                         1.11%, 1.14%              1.33%
cell area                       6,106.3 um2               6,408.6 um2
==============================  ========================  ========================

Release 1.3 is signed off (hdmc-release_1_3, run k2).

13 Releases 1.0.1, 1.1.1 and 1.2.1
==================================

Releases 1.0.1, 1.1.1 and 1.2.1 take the places of releases 1.0, 1.1 and
1.2. Each is its base release with the mend of the command crossing under a
reset of one domain (HDMC Specification, sections 12.6 and 13), made as an
ECO on the base release's signed-off database. Ports, pins and their order,
outline, macro places, supplies, bumps, clocks, modes, constraints,
registers and the latency of 9 cycles are those of the base release, and the
block is cycle-exact to it at every port, except under a reset of one domain
while a readback crosses, where it follows HDMC Interface, section 5.

The views are written by ``make views`` into ``build/handoff_1_0_1``,
``build/handoff_1_1_1`` and ``build/handoff_1_2_1`` with the recipe of
section 9, and make requires their LEF to equal that of 1.0. The netlist,
GDS, SPEF, Liberty models and timing reports are new. The scan flop
``u_cross_core.dropped_q`` is removed, so its chain is one flop shorter than
in the base release, and a test program must take the chain lengths from
the release's ``scan_chains.txt``. Every other cell keeps its place, so a top
that was balanced to the base release's views moves only by the figures
listed below.

The figures that moved are listed in the following table, from sign-off of
run x5 on the three ECO databases and of the base releases' sign-off runs
(``runs/signoff.csv``). The other figures of the base releases stand.

==============================  ========  ========  ========  ========  ========  ========
Figure                          1.0       1.0.1     1.1       1.1.1     1.2       1.2.1
==============================  ========  ========  ========  ========  ========  ========
setup at SS, func (ps)          +8.8      +8.8      +3.4      +3.3      +8.4      +7.4
setup at SS, shift (ps)         +190.3    +190.4    +117.0    +116.2    +188.2    +187.8
hold at FF (ps)                 +13.2     +13.2     +14.4     +14.2     +5.3      +5.4
power on the workload (mW)      91.74     91.71     91.75     91.72     64.43     64.41
cell area (um2)                 6,437.6   6,437.4   6,442.4   6,442.2   6,106.3   6,106.2
length of scan chain 1          603       602       603       602       603       602
==============================  ========  ========  ========  ========  ========  ========

Releases 1.0.1, 1.1.1 and 1.2.1 are signed off (hdmc-release_1_0_1,
hdmc-release_1_1_1 and hdmc-release_1_2_1, run x5).
