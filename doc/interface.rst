==============
HDMC Interface
==============

1 Ports
=======

The block ``hdmc`` has a sample stream on core_clk and a packet channel on
pkt_clk. The ports are listed in the following table in the order of the module
header. The budgets apply in mode func and are measured from the mean clock
arrival at the block's registers, not from the clock edge at the port. HDMC
Integration Notes give that arrival at each corner, and the hand-off SDCs give
the budgets resolved against the clock at its port.

=============  ===  =====  ===========  ===========  ======================================
Port           Dir  Width  Clock        Budget       Description
=============  ===  =====  ===========  ===========  ======================================
core_clk       in   1                                core clock
pkt_clk        in   1                                packet clock, asynchronous to core_clk
core_rst_n     in   1      async                     core reset, active low
pkt_rst_n      in   1      async                     packet reset, active low
smp_in_data    in   96     core_clk     in 355 ps    lane m at [12m+11:12m]
smp_in_valid   in   1      core_clk     in 355 ps    vector valid
smp_out_data   out  96     core_clk     out 400 ps   lane m at [12m+11:12m]
smp_out_valid  out  1      core_clk     out 400 ps   vector valid
cmd_in_data    in   16     pkt_clk      in 1.25 ns   command word
cmd_in_valid   in   1      pkt_clk      in 1.25 ns   command word valid
cmd_in_ready   out  1      pkt_clk      out 1.25 ns  command word ready
cmd_out_data   out  16     pkt_clk      out 1.25 ns  response word
cmd_out_valid  out  1      pkt_clk      out 1.25 ns  response word valid
cmd_out_ready  in   1      pkt_clk      in 1.25 ns   response word ready
scan_en        in   1      static                    scan enable of flops and clock gates
test_mode      in   1      static                    bypasses the reset synchronizers
scan_in        in   8      chain clock  in 50%       chain i input, unread in the RTL
scan_out       out  8      chain clock  out 50%      chain i output, 0 in the RTL
=============  ===  =====  ===========  ===========  ======================================

An input budget is the latest arrival of the input after the clock edge. An
output budget is the delay outside the block, so the output must be valid by
the period less that budget. The earliest arrival and the hold-side output delay
are 0. Every input is driven by BUFx4_ASAP7_75t_L and every output is loaded
with 5 fF. The scan budgets are a share of the period of the clock of the chain,
core_clk for chains 0 to 6 and pkt_clk for chain 7. Samples are two's
complement.

2 Sample stream
===============

A vector is taken when ``smp_in_valid`` is high at a rising edge of core_clk.
Vectors may arrive in consecutive cycles without limit, and there is no ready.
The corrected vector leaves on ``smp_out_data`` with ``smp_out_valid`` high 9
cycles after it was taken. While ``smp_out_valid`` is low, ``smp_out_data`` holds
the last corrected vector. The arithmetic and the latency are given in HDMC
Specification, sections 2 and 3.

3 Packet channel
================

3.1 Handshake
-------------

A word moves on ``cmd_in`` or ``cmd_out`` at a rising edge of pkt_clk at which
valid and ready are both high. The block holds ``cmd_out_data`` stable while
``cmd_out_valid`` is high and ``cmd_out_ready`` is low. Any number of idle
cycles may lie between the words of a command or a response. The block handles
one command at a time.

``cmd_in_ready`` is low:

* while the pkt reset is asserted,
* while the core reset is asserted, as seen through a synchronizer,
* from the acceptance of the last word of a command until the last word of its
  response has been accepted.

``cmd_in_ready`` is high at all other times. The data words of a response
follow its status word, each offered from the edge that accepts the word
before it.

3.2 Header and status words
---------------------------

A command starts with a header word, and each response starts with a status
word. Their fields are listed in the following table.

======  ===============================  ==========================================
Bits    Header word                      Status word
======  ===============================  ==========================================
15:12   opcode                           opcode as received
11:8    header code, 0xA                 0x5
7:0     register address or bin          status code
======  ===============================  ==========================================

3.3 Commands
------------

The commands and their words are listed in the following table. Data words of
a register carry bits 31:16 first and then bits 15:0. Word i of a table word
carries bits [16i+15:16i], from i = 0 to 15.

======  ================  ===================================  =================================
Opcode  Command           Payload in                           Response when OK
======  ================  ===================================  =================================
1       register write    2 words, bits 31:16 then 15:0        status
2       register read     none                                 status, bits 31:16, bits 15:0
3       table load        16 words, bits 255:252 ignored       status
4       table readback    none                                 status, 16 words, bits 255:252 0
======  ================  ===================================  =================================

A table load writes the 252-bit word to the bin in the header. A readback
returns the word of that bin as stored in the table. Both follow HDMC
Specification, section 6, and the word layout of section 4.2.

3.4 Status codes
----------------

Each command gets one status word. The codes are listed in the
following table.

====  =====================================  ===========================================
Code  Meaning                                What follows
====  =====================================  ===========================================
0x00  OK                                     the data words of section 3.3
0x01  bad header code (bits 11:8 not 0xA)    no data. Every later word is accepted and
                                             discarded until pkt_rst_n
0x02  unknown opcode (0, 5 to 15) with       no data. Every later word is accepted and
      header code 0xA                        discarded until pkt_rst_n
0x03  bad register address (opcodes 1, 2),   no data. The full payload of the opcode is
      a write of REVISION, or bin above      consumed first, and nothing changes
      127 (opcodes 3, 4)
0x04  readback not served within 1,024       no data. STATUS bit 2 is set
      core cycles
0x05  core reset during the command          no data. Nothing of the command
                                             outlasts the core reset
====  =====================================  ===========================================

A bad address or bin keeps the framing, so the parser takes the next word as a
header. A bad header code or an unknown opcode means that the sender has lost
its place, so no later word is taken as a command until pkt_rst_n. In both
cases no payload word is executed as a command. The status word echoes bits
15:12 of the header as received, also for code 0x01.

3.5 Timing of commands
----------------------

A command passes from pkt_clk to core_clk as a request held stable on a
toggle, which the core side sees through a two-flop synchronizer. The core side
executes it at one core edge and returns the answer, held stable, on an
acknowledge toggle through a second two-flop synchronizer. The status word
follows the acknowledge. The times for each command are listed in the following
table.

==============  ===================================================================
Command         Core action
==============  ===================================================================
register write  the register takes the value at one core edge between the
                acceptance of the last payload word and the status word
register read   the 32 bits are taken at one core edge in that same window
table load      the word enters U at the edge after the request and is written at
                the following edge. The status follows the write
table readback  served at the first serving edge (HDMC Specification, section
                6.2). The word is taken two edges later, or the status 0x04
                follows after 1,024 core cycles
==============  ===================================================================

The status word of opcodes 1 to 3 is offered within 16 pkt_clk cycles after the
last word of the command is accepted. For opcode 4, 1,024 core cycles are added.
The testbench uses these bounds as its time limit.

Status 0x01 and 0x02 are offered from the pkt_clk edge that accepts the
header. Status 0x03 is offered from the same edge for opcodes 2 and 4, and
from the edge that accepts the last payload word for opcodes 1 and 3. These
commands never reach the core, so a core reset does not change their status.

4 Registers
===========

4.1 Register map
----------------

The registers are in the core domain and are 32 bits wide. They are listed in
the following table. Unused bits read 0 and ignore writes. Other addresses are
bad and get status 0x03.

=========  =================  ================================================  ===========  ======
Address    Name               Bits                                              Reset        Access
=========  =================  ================================================  ===========  ======
0x00       CONTROL            [0] freeze, [1] otrack                            0x1          RW
0x01       WSTEP              [3:0] weight step shift (wstep)                   10           RW
0x02       OSTEP              [3:0] offset step shift (ostep)                   4            RW
0x03       STATUS             [0] weight saturated, [1] offset saturated,       0            R, W1C
                              [2] readback timeout
0x04       REVISION           [15:8] major, [7:0] minor                         0x0000_0101  R
0x11-0x17  OFFSET1-OFFSET7    [17:0] offset c[k] of component k                 0            RW
=========  =================  ================================================  ===========  ======

The STATUS bits are sticky. A write clears the bits written as 1 and leaves the
others. An OFFSETk write takes bits 17:0, and a read returns c[k]
sign-extended to 32 bits. The use of each register is given in HDMC
Specification, section 5.

Release 1.1 added CONTROL bit 1, otrack, which lets the offsets track with
freeze set (HDMC Specification, section 5.5), and the register REVISION, which
reads 0x0000_0101 in release 1.1. REVISION is read-only. A write to it is
answered 0x03 by the packet unit's address check and changes nothing. Release
1.0 has neither. In release 1.0, CONTROL bit 1 reads 0 and ignores writes, and
address 0x04 is a bad address for reads and writes alike.

Release 1.2 changes nothing in this document. Its ports, registers, packet
commands, status codes and timing at the ports are those of release 1.1, and
the block is cycle-exact to 1.1 at every port. REVISION therefore still reads
0x0000_0101, so software cannot tell release 1.2 from release 1.1 by reading
it. The changes of 1.2 are inside the block (HDMC Specification, section 11).

Release 1.3 changes nothing in this document either. It is cycle-exact to
1.2 at every port, at a core_clk of 800 ps (1.25 GHz), and its port budgets
are the same absolute times. The one exception is a reset of one domain while
a readback crosses, where 1.3 follows section 5 and releases 1.0, 1.1 and 1.2
do not (HDMC Specification, section 12.6). REVISION still reads
0x0000_0101, so software cannot tell release 1.3 from 1.1 or 1.2 by reading
it (HDMC Specification, section 12).

Releases 1.0.1, 1.1.1 and 1.2.1 change nothing in this document either. Each
is cycle-exact to its base release (1.0, 1.1 or 1.2) at every port, except
under a reset of one domain while a readback crosses, where it follows
section 5 (HDMC Specification, section 13). Their registers are those of the base
release, so REVISION reads 0x0000_0101 in 1.1.1 and 1.2.1 and is a bad
address in 1.0.1, and software cannot tell a mended release from its base
release by reading it.

4.2 Access
----------

A register write sends bits 31:16 and then bits 15:0, and both halves are loaded
at one core edge. A register read returns both halves taken at one core edge,
so the value of an adapting offset is not torn between two edges.

5 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is listed in
the following table. "Free" means that either order can occur and the
testbench must accept both.

+--------------------------+--------------------------------------------------------+
| Requests                 | Outcome                                                |
+==========================+========================================================+
| Stream read and LMS      | A vector whose E3 edge captures a write of its own bin |
| write of one bin at one  | reads the word written (forwarding).                   |
| edge                     |                                                        |
+--------------------------+--------------------------------------------------------+
| Successive vectors on    | Each update builds on the newest word of the bin, so   |
| one bin                  | none is lost (HDMC Specification, section 4.4).        |
+--------------------------+--------------------------------------------------------+
| Table load and LMS write | The load wins. It takes the place in U of the LMS      |
|                          | update due at that edge, whose table update is dropped |
|                          | while its offset update is kept. Later vectors build   |
|                          | on the loaded word.                                    |
+--------------------------+--------------------------------------------------------+
| Table load and freeze    | A load is written with freeze set or clear.            |
+--------------------------+--------------------------------------------------------+
| Readback and the stream  | The stream is not delayed. The readback is served by   |
|                          | the bank that the stream is not using, by a vector of  |
|                          | the same bin, or by a cycle without a valid vector,    |
|                          | else it is answered 0x04 after 1,024 core cycles.      |
+--------------------------+--------------------------------------------------------+
| Readback and LMS write   | A write captured at the read edge is included. An      |
| of its bin               | update still in U, H1 or H2 is not.                    |
+--------------------------+--------------------------------------------------------+
| Register write and       | A vector whose E9 edge precedes the acceptance of the  |
| vectors in flight        | last payload word uses the old value. A vector whose   |
|                          | E0 edge follows the transfer of the status word uses   |
|                          | the new value. Vectors in between may use either       |
|                          | value.                                                 |
+--------------------------+--------------------------------------------------------+
| CONTROL write and a      | Each vector takes its weight write and its offset step |
| vector in flight, with   | from one CONTROL value, the one held before its E7     |
| otrack (release 1.1)     | edge. A vector whose E7 edge is the edge of the write  |
|                          | or an earlier one uses the old value for both. Later   |
|                          | vectors use the new value for both. No vector steps    |
|                          | its offsets by one value and writes its weights by     |
|                          | the other, also when the write changes freeze and      |
|                          | otrack together.                                       |
+--------------------------+--------------------------------------------------------+
| Register read and LMS    | The value returned is that of one core edge. Which     |
| step of an offset        | edge in the window of section 3.5 is free.             |
+--------------------------+--------------------------------------------------------+
| OFFSETk write and its    | The write wins, and the LMS step of that edge is lost  |
| LMS step at one edge     | for component k only. In release 1.1 the same holds    |
|                          | for a tracking step with freeze set.                   |
+--------------------------+--------------------------------------------------------+
| STATUS clear and a new   | The new event wins and the bit stays set.              |
| saturation at one edge   |                                                        |
+--------------------------+--------------------------------------------------------+
| Core reset during a      | A command waiting for the core is answered 0x05 once   |
| crossing                 | the pkt side sees the reset. A command whose answer    |
|                          | returns before that is answered OK. Which of the two   |
|                          | applies is free, and either way the core holds its     |
|                          | reset state afterwards.                                |
+--------------------------+--------------------------------------------------------+
| Core reset while a       | The words received are kept. The remaining words are   |
| command is arriving      | accepted after the core reset ends, and the command    |
|                          | then executes.                                         |
+--------------------------+--------------------------------------------------------+
| Core reset during a      | A response whose status word has been offered          |
| response                 | completes with the data taken before the reset.        |
+--------------------------+--------------------------------------------------------+
| Pkt reset during a       | The core side completes a request that it executed     |
| crossing                 | before it saw the reset (a register write or a load    |
|                          | stays done) and drops one that it had not. Which of    |
|                          | the two applies is free, but no request takes partial  |
|                          | effect. No response of a command sent before the reset |
|                          | is offered after it.                                   |
+--------------------------+--------------------------------------------------------+
| Pkt reset during a       | The response stops and cmd_out_valid falls. A register |
| response                 | write or a load that was answered stays done.          |
+--------------------------+--------------------------------------------------------+
| Both resets together     | The two may overlap in any way and be released in      |
|                          | either order. Afterwards the block is in the state     |
|                          | that each reset leaves alone.                          |
+--------------------------+--------------------------------------------------------+

Releases 1.0, 1.1 and 1.2 depart from the two rows on a reset during a
crossing when the command is a readback, in the cases listed in HDMC
Specification, section 12.6. Releases 1.3, 1.0.1, 1.1.1 and 1.2.1 meet both
rows.

6 Resets at the ports
=====================

The timing of each reset and its minimum length are given in HDMC
Specification, sections 7.2 and 7.3. No port takes a transfer while the logic
behind it is in reset. The behaviour at each
port is listed in the following table.

==============  ===================================================================
Port            During reset and after it
==============  ===================================================================
smp_in_valid    ignored during the core reset. The first vector is taken at the
                edge at which the core reset ends
smp_out_valid   0 during the core reset. Vectors taken before the reset took
                effect and not yet launched are discarded
smp_out_data    0 from the core reset until the first vector after it leaves
cmd_in_ready    low during the pkt reset and while the core reset is seen. After
                a pkt reset alone the first word can be accepted at the edge at
                which the pkt reset ends. After a core reset cmd_in_ready is
                high at the sixth rising pkt_clk edge after core_rst_n rises,
                so that edge can accept a word, provided the pkt reset has
                ended and no response is waiting to be taken (section 3.1)
cmd_out_valid   0 during the pkt reset
==============  ===================================================================

The first vector after a core reset leaves the block unchanged, since the table
and the offsets are zero, freeze is set, otrack is clear (release 1.1) and its
D0 is 0. A pkt reset alone does not disturb the stream, the table or the
registers.
