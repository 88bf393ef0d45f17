=======================
HDMC Integration Notes
=======================

1 Block
=======

HDMC cancels the interleaving mismatch of one eight-way 9 GS/s ADC. Each of the
four receiver channels carries one instance. The block is one flat hard macro,
``hdmc``, 96 um wide and 144 um high in ASAP7, with all wide interfaces on its
west edge facing the converter back end. It takes one vector of eight samples
in each core cycle and returns it corrected 9 cycles later. The ports, packets
and registers are specified in HDMC Interface, and the function in HDMC
Specification.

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
interface, because the port budgets of HDMC Interface, section 1, are measured
from core_clk at the port. pkt_clk is asynchronous to core_clk, and the block
synchronizes all signals between the two. Both clocks must run whenever either
reset is applied.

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

6 Power and IR drop
===================

The estimated power of one instance is 25 to 30 mW at full rate, of which the
eight macros take 1.2 mW each. This figure is an estimate and comes from no
power analysis.

The supplies are meant to be fed by bumps directly over the block, placed as
given in HDMC Specification, section 8.5. Each rail needs bumps on a 50 um grid,
and the bump column over the macro channels must carry both VDD and VSS. The
power grid of the block is built for that feed.

In a hierarchy the IR-drop limit is shared between the levels, since their drops
add. The share of this block is 3% per rail, measured from the M9 points under
its bumps to the supply pins of its cells and macros. The drop from the package
to those points belongs to the chip, and the sum of the two shares must stay
within the chip's limit. If the chip feeds the block through its own grid
instead of bumps over it, the analysis of the block must be run again with that
feed.

7 Pin edge
==========

All wide interfaces are on the west edge in the phase-interleaved order of the
converter back end, given in HDMC Specification, section 8.3. Lane p occupies
the 18 um band p of the block, counted from the south edge of the core, and
carries its 12 input bits and then its 12 output bits. The back end should meet
each lane at the height of its band, so that no sample bus crosses another at
the boundary. The command channel and pkt_clk are at the north end of the west
edge. The resets and the scan ports are on the south edge. The east and north
edges carry no pins. The pin layers and exact positions are given in the LEF.

8 Hand-off views
================

``make views`` builds the hand-off views from the database of the ECO stage,
which is the database that sign-off judges, into ``build/handoff/``. Each
Liberty model is written in a session of its own corner, so the fast model
never takes the slow corner's delays. The views are listed in the following
table.

=========  =====================  ================================================
View       File                   Content
=========  =====================  ================================================
GDS        hdmc.gds               layout; the macros are black boxes, no layout
LEF        hdmc.lef               abstract with pins, obstructions and supply pins
Liberty    hdmc_slow.lib          timing model at SS, 0.63 V, 100 C, mode func
Liberty    hdmc_fast.lib          timing model at FF, mode func
netlist    hdmc.v                 routed netlist with scan chains and macros
SPEF       hdmc.spef              extracted parasitics of the routed block
SDC        hdmc_func.sdc          constraints of mode func
SDC        hdmc_shift.sdc         constraints of mode shift
=========  =====================  ================================================

The Liberty models and the SDC state the port budgets of HDMC Interface, section
1. The macro timing inside them rests on a typical-only memory model, so the
macro paths in the models are estimates.
