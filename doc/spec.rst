==================
HDMC Specification
==================

1 Design
========

HDMC (Hadamard-domain mismatch canceller) removes the gain, timing-skew and
offset mismatch of an eight-way time-interleaved ADC sampling at 9 GS/s. In
each core cycle it takes one vector of eight 12-bit samples, one from each
sub-converter phase, and returns the corrected vector 9 cycles later. It is one
flat level, the module ``hdmc``, built in ASAP7 with eight SRAM macros.

The vector is rotated by an eight-point Walsh-Hadamard transform into eight
components. Component 0 is the common component and carries the signal. The
mismatch appears in the seven other components as a cross-term of the common
component and of its first difference, and as a constant. A coefficient table,
addressed by the amplitude bin of the common component, returns two weights for
each of those seven components. The cancel stage subtracts the two weighted
terms and a per-component offset. An inverse transform returns eight corrected
samples. A sign-error LMS unit updates the weights of the addressed bin and the
offsets from the residuals, and writes the weights back to the table. A packet
channel on a separate clock sets the configuration registers and loads and reads
back the table.

With all weights and offsets zero the block is transparent. Reset clears the
table and the offsets and sets freeze, so the block starts transparent. In
release 1.1 reset also clears otrack (section 5.5).

The ports, the packet format and the registers are specified in HDMC Interface.

2 Arithmetic
============

2.1 Formats
-----------

All quantities are two's complement. The operator ``>>>`` is an arithmetic
shift right, which is floor division by a power of two. The formats are listed
in the following table.

==========================  ======  ==============================================
Quantity                    Bits    Format
==========================  ======  ==============================================
sample x[m], corrected x'   12      integer, lane m at bits [12m+11:12m]
after level 1, level 2      13, 14  integer, exact
component X[k]              15      integer, exact
amplitude bin               7       unsigned, {~X0[14], X0[13:8]}
first difference D0         16      integer, exact
weight wp[k], wd[k]         18      fraction, value w * 2^-17, range [-1, 1)
offset c[k]                 18      value c * 2^-8 X LSB, range +-512 X LSB
residual y[k]               19      value y * 2^-3 X LSB
inverse sum T[m]            22      units of 2^-3 X LSB, exact
==========================  ======  ==============================================

2.2 Forward transform and bin
-----------------------------

The forward transform is in natural (Sylvester) order and exact::

    X[k] = sum over m of (-1)^popcount(k & m) * x[m]        k, m = 0..7

Each butterfly maps the pair (a, b) to (a + b, a - b), with a the lower index.
Level 1 pairs indices that differ in bit 0, level 2 in bit 1 and level 3 in
bit 2. X0 stands for X[0].

The bin is the top seven bits of X0 in offset binary, bin = {~X0[14], X0[13:8]}.
Bit 6 is the bank and bits 5 to 0 are the row. Bank 0 holds bins 0 to 63
(X0 < 0) and bank 1 holds bins 64 to 127 (X0 >= 0). Each bin spans 256 X LSB.

D0 is X0 of this valid vector less X0 of the previous valid vector. D0 is 0
for the first valid vector after a core reset. An ungated flag register marks
that no previous X0 has been seen.

2.3 Cancel
----------

The cancel sum is exact in units of 2^-17 X LSB and fits 36 bits::

    S[k] = X[k] * 2^17 - wp[k] * X0 - wd[k] * D0 - c[k] * 2^9      k = 1..7
    y[k] = sat19(S[k] >>> 14)
    y[0] = X0 * 8

The shift truncates toward minus infinity. sat19 clips to [-2^18, 2^18 - 1].
y[0] is exact in the same 19-bit field.

2.4 Inverse transform
---------------------

The inverse transform uses the same butterflies and scales by 1/64 with
rounding half up::

    T[m]  = sum over k of (-1)^popcount(k & m) * y[k]
    x'[m] = sat12((T[m] + 32) >>> 6)

sat12 clips to [-2048, 2047]. With all weights and offsets zero, x' = x for
any input.

3 Pipeline
==========

3.1 Stages
----------

Edges are counted from E0, the core_clk edge at which the input register
captures ``smp_in_data`` and ``smp_in_valid``. The registers taken at each edge
are listed in the following table.

====  ==========================================================================
Edge  Registered at this edge
====  ==========================================================================
E0    input register, 96 data bits and valid
E1    butterfly levels 1 and 2 (8 x 14 bits) and valid
E2    level 3, X[0..7] (15 bits) and valid, the bin register, one row
      register for each bank (stream row or readback row), D0 preparation
E3    macros capture the read rows. D0 register, X pipeline
E4    weight register W (252 bits) from the bank select and forwarding mux,
      X and D0 pipeline
E5    one carry-save pair (36 bits) for each component k, reduced in one Dadda
      tree from both products, X[k] * 2^17 and the constants
E6    y[0..7] (19 bits) after one 3:2 level with the offset row, the final
      adder and the saturation.
      The error signs e[k] are taken from these registers. Step magnitudes
      gp and gd for the LMS
E7    inverse levels 1 and 2. LMS update register U (252-bit word, 7-bit bin,
      write valid). Offsets updated
E8    inverse level 3, scaling, rounding and saturation. Macros capture the
      write of U, and LW takes U
E9    output register ``smp_out_data`` and ``smp_out_valid``
====  ==========================================================================

3.2 Latency and throughput
--------------------------

A vector captured at E0 is launched on ``smp_out_data`` at E9, so the latency
is 9 core_clk cycles for each vector. The pipeline has no stall, so the
throughput is one vector per cycle with no limit on consecutive valid
vectors. The testbench measures latency as the index of the edge after which
``smp_out_valid`` is first seen high for a vector, less the index of the edge
that captured it. The result must be 9.

3.3 Valid rules and clock gating
--------------------------------

A vector with valid low reads no table entry for the stream, updates nothing
and does not move D0. The output ports between valid vectors and in reset are
specified in HDMC Interface, sections 2 and 6.

Each stage register bank is clock-gated by the valid bit of its stage ORed
with the synchronized core reset, through the wrapper ``hdmc_clock_gate``. The
reset term is needed because a synchronous reset acts only on a clock edge. The
valid bits are on the ungated clock.

4 Coefficient table
===================

4.1 Organization
----------------

The table holds 128 bins of 252 bits in eight two-port macros
fakeregfile_64x64 (64 words of 64 bits). Four macros side by side form one bank
of 64 bins. Bank b holds bins 64b to 64b + 63 at row bin[5:0]. Both macro clocks
are core_clk, ungated, and ``wmask_in`` is tied to all ones. Each macro sits in
the wrapper ``hdmc_table_ram``, whose instance is
``u_table.u_ram_b{bank}_c{col}`` with the macro inside named ``u_macro``. The
flow finds the macros by their master name.

4.2 Word layout
---------------

Component k (1 to 7) occupies word bits [36(k-1)+35 : 36(k-1)], with wp[k] in
the lower 18 bits and wd[k] in the upper 18 bits. Macro column c holds word
bits [64c+63 : 64c]. Bits 252 to 255 are written as 0 and never read. The bits
of each component and their columns are listed in the following table.

=========  ===========  ===========  ==========
Component  wp[k] bits   wd[k] bits   Columns
=========  ===========  ===========  ==========
1          17:0         35:18        0
2          53:36        71:54        0, 1
3          89:72        107:90       1
4          125:108      143:126      1, 2
5          161:144      179:162      2
6          197:180      215:198      2, 3
7          233:216      251:234      3
=========  ===========  ===========  ==========

4.3 Read and forwarding
-----------------------

The E2 row registers take bin[5:0] of the vector, and the macros of both banks
capture it at E3. The read data are valid 218 ps after that edge in the
typical-only macro model. At E4 the W register takes the word of the vector's
bank, or the word LW when the flag fwd is set.

fwd is a register set at E3 when the write captured by the macros at that same
edge goes to the vector's bin. It is formed from the registered read bin and the
registered write bin and write valid. LW is the word written at that edge. A
vector therefore reads the table as it stands after the writes of its E3 edge.

The macro simulation model returns the bitwise inverse of the old word when one
word is read and written at the same edge, so a missing forward fails the tests.

4.4 Write and update base
-------------------------

The four macros of the bank that holds the bin of U capture U at the edge
after U was taken (E8 of the vector), and LW takes U at the same edge. The
write valid of U is 0 for a vector with valid 0 or freeze 1.

Four words are held with their bins and valid flags. Vectors are counted here
one per cycle, valid or not. During the cycle between E6 and E7 of vector v, the
four words are U (update of vector v-1), LW (v-2), H1 (v-3) and H2 (v-4).
They shift from U to LW to H1 to H2 in each cycle, and each word is gated by
its valid. The base of the update of v is the youngest valid word of
the four whose bin equals the bin of v, else the word W of v carried from E4 to
E7. The bin compares are made one stage ahead, so the base select is one-hot
from registers.

No update is lost. The word W that v reads includes the updates of v-5 and
older vectors, so the error of v is computed with weights that lack up to four
updates. This is a delayed LMS.

4.5 Clear
---------

While the synchronized core reset is asserted, a 6-bit row counter writes zero
words to row r of all eight macros in each cycle, starting from row 0. The
table is zero after a core reset that meets the minimum length of section 7.3.

5 Adaptation
============

5.1 Weight update
-----------------

The error sign of component k is e[k] = -1 when y[k] < 0, else +1. A zero
residual counts as positive, and only the sign bit of y[k] is used. For a
valid vector with freeze 0, the update of component k is::

    gp        = X0 >>> wstep                         15 bits
    gd        = D0 >>> wstep                         16 bits
    wp_new[k] = sat18(base_wp[k] + e[k] * gp)
    wd_new[k] = sat18(base_wd[k] + e[k] * gd)

wstep (0 to 15) is the register WSTEP, read at E6 of the vector, where gp and
gd are registered. The product e[k] * g is g or -g. The base is the word of
section 4.4. sat18 clips to [-2^17, 2^17 - 1]. Both sums are formed in
parallel and the error sign selects one, to keep the E7 stage short.

5.2 Offset update
-----------------

For a valid vector with freeze 0, and in release 1.1 also for a valid vector
with freeze 1 and otrack 1 (section 5.5), each offset takes one step::

    c_new[k] = sat18(c[k] + e[k] * 2^ostep)

ostep (0 to 15) is the register OSTEP. The offset registers change at E7 of
the vector. The next vector has its E6 at that edge and uses the value from
before the update, so the cancel of vector v includes the offset steps of
vector v-2 and older, counting one vector per cycle. A register write of OFFSETk at the same edge as an LMS
step wins over the step for that component.

5.3 Saturation
--------------

An update that clips sets a sticky bit in the register STATUS. Bit 0 records a
clipped weight and bit 1 a clipped offset. Both stay set until a register write
clears them, as given in HDMC Interface, section 4. The offset bit is set at
E7 of the clipping vector, with the offset itself. The weight bit is set one
edge later, at E8, because the fourteen field flags are registered before they
are combined.

5.4 Condition of adaptation
---------------------------

For a single tone each X[k] is exactly a linear combination of X0 and D0. With
freeze 0 the LMS then drives each visited bin toward y[k] = 0 and cancels the
tone itself, together with the mismatch. No pairing of components avoids this.

Adaptation is therefore run only while the calibration sequencer injects a
broadband calibration signal, and freeze is set during traffic. Reset sets
freeze, so the block starts transparent and stays so until the sequencer clears
freeze. The reference model shows both cases (``model/adaptation.py``).

The model draws the gain, skew and offset of each lane uniformly within
+-4%, +-4% of a sample period and +-4 LSB, and then makes each of the three sets
zero-mean. It trains on 1,048,576 vectors of white noise (WSTEP 7, OSTEP 0) and
judges a frozen test tone before and after. Over the draws of seeds 1 to 500
(run m3_adaptation) the training brought the table weights of bins 60 to 67 0.2
to 6.5 dB closer to the least-squares optimum and lowered the offset spurs of
the test tone by 2.4 to 24.7 dB, on every draw and for each of the three test
tones. In the same run the gain and skew image spurs changed by -8.6 to +4.6 dB
for a tone of 180 LSB at 82.7 MHz (301 cycles in 32,768 samples), by -8.6
to +11.8 dB for a tone of 100 LSB at the same frequency and by -6.2 to +13.0
dB for a tone of 100 LSB at 165.1 MHz. A test that draws its own mismatch under
these conditions is judged against these ranges: another draw lies outside the
range of one figure with a chance of about 2 in 501. The offsets are therefore
corrected, while the gain and skew images fall for some tones and rise for
others, so the broadband calibration does not correct the gain and skew
mismatch in general. The weights that minimise the residual are biased, because
X0 itself carries the mismatch, and a band-limited calibration signal is partly
predictable from X0 and D0, so the LMS also removes some of it. A clean tone
with freeze 0 lost 25.9 dB of its power outside the common component within
65,536 vectors, which is the cancellation of signal described above.

5.5 Offset tracking
-------------------

Offset tracking is a feature of release 1.1. Release 1.0 lacks it, and there
CONTROL bit 1 reads 0 and ignores writes.

The offsets drift with temperature and supply while the receiver carries
traffic with freeze set. With freeze 1 and otrack 1 (CONTROL bit 1), each valid
vector takes the offset step of section 5.2, and an offset that clips sets
STATUS bit 1 as in section 5.3. The weights are not updated, U carries no write
and the table is not written. With freeze 0, otrack has no effect. Reset clears
otrack.

Both bits are read from their registers at E7 of the vector, as freeze alone is
in release 1.0. Each vector therefore takes its weight write and its offset
step from one CONTROL value, also when a register write changes both bits at
that edge::

    offset step  = valid at E6 and (not freeze or otrack)
    weight write = valid at E6 and not freeze

An OFFSETk write at the edge of a tracking step wins over the step for that
component, as in section 5.2.

The sign-error step moves c[k] to the median of what the weights leave of X[k].
That is the offset only if the input has no constant part in X[1] to X[7]. A
tone at a multiple of the sub-converter rate (1.125 GHz at 9 GS/s) repeats the
same vector in every cycle, so it appears as a constant in some X[k] and
tracking cancels it like an offset. otrack must therefore stay clear whenever
the input can carry such a tone. This is a condition of use.

The reference model of release 1.1 shows both cases (``model/tracking.py``,
``make model-1.1``). In the first case a test tone of 1,000 LSB at 82.7 MHz
runs for 131,072 vectors while the lane offsets drift linearly. The start value
and the drift of each lane are drawn uniformly within +-4 LSB, and each of the
two sets is then made zero-mean. The offset registers start at the exact
values, as a complete calibration would leave them, and the table is zero. In
the second case a tone of 64 LSB at 1.125 GHz runs for 16,384 vectors. Freeze
is set and OSTEP is 6 in both. The results of seed 20261223 (run t2_tracking)
for the first and the last window of 4,096 vectors are listed in the following
table. The offset spurs are the seven lines at the multiples of 1.125 GHz taken
together.

==========================  ======  ============  ============
Figure                      otrack  First window  Last window
==========================  ======  ============  ============
offset spurs, input                 -55.1 dBFS    -49.9 dBFS
offset spurs, output        0       -73.4 dBFS    -53.4 dBFS
offset spurs, output        1       -78.3 dBFS    -81.1 dBFS
1.125 GHz tone, input               -28.1 dBFS    -28.1 dBFS
1.125 GHz tone, output      0       -28.3 dBFS    -28.3 dBFS
1.125 GHz tone, output      1       -51.8 dBFS    no line
==========================  ======  ============  ============

With otrack clear the offset spurs of seed 20261223 grow by 20 dB as the
offsets drift, and with otrack set they end 2.9 dB below their level at the
start. Over the draws of seeds 1 to 1,000 (run m3_tracking) the spurs grew by
8.5 to 28.8 dB with otrack clear. With otrack set, in the same run, they stayed
at least 11.7 dB under those of the input in the first and the last window, and
the last window lay between 7.9 dB below and 9.7 dB above the first, above it
on 578 of the 1,000 draws. A test that draws its own offsets and drift under
these conditions is judged against these ranges: another draw lies outside the
range of one figure with a chance of about 2 in 1,001. On every draw of that
run the test tone line is the same with otrack set as with it clear, and no
offset clipped. The tone at 1.125 GHz is removed with otrack set. By the last
window of seed 20261223 the eight lanes of every output vector are equal, so no
line is left at 1.125 GHz. Of seeds 1 to 1,000 of run m3_tracking, 23 left a
line in the last window, each at -92.1 dBFS. The drift of the model is far
faster than a drift with temperature, to keep the run short.

6 Table load and readback
=========================

6.1 Load
--------

A load (opcode 3) arrives at the core side as a one-cycle pulse with the bin
and the 252-bit word held stable. At the next core edge the load word and bin
are put into U in place of the LMS update due there. The table update of that
vector is dropped, and its offset update is not. The replaced weight update
sets no STATUS bit, also when it would have clipped. The load is written at the
following edge and enters LW, H1 and H2 like an update, so it is the newest
word of its bin for all later vectors, and later updates of the bin build on
it. Loads apply with freeze set or clear. The command is answered OK after the
write edge.

6.2 Readback
------------

A readback (opcode 4) of bin B uses bank b = B[6] and the row register of that
bank. It is served at the first E2 edge at which one of these holds:

* No valid vector is taken into the E2 registers.
* The vector taken reads the other bank.
* The vector taken reads bin B itself.

At the serving edge the row register of bank b takes B[5:0]. The macros read at
the following edge (the read edge), and at the edge after that the readback
register takes LW when the write captured at the read edge goes to bin B, else
the read data of bank b. The word returned is the table word as stored after
the read edge. Updates still held in U, H1 or H2 are not included. The stream
is not delayed by a readback.

A readback that is not served within 1,024 core cycles of its request pulse is
answered with status 0x04 and no data, and STATUS bit 2 is set. The request
pulse comes at the third or fourth core_clk edge after the pkt_clk edge that
follows the acceptance of the header. A timeout can only happen when all
vectors in that time read bank b at bins other than B. The outcome for a
serving edge that falls on the 1,024th cycle itself is free.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

core_clk is the 9 GS/s sample clock divided by eight outside the block.
pkt_clk is asynchronous to it. The periods are listed in the following table.

=========  ==========  ==========
Clock      Mode func   Mode shift
=========  ==========  ==========
core_clk   0.889 ns    10 ns
pkt_clk    2.5 ns      10 ns
=========  ==========  ==========

7.2 Resets
----------

Each reset pin is active low and asynchronous at the pin. It passes through
``hdmc_reset_sync`` (two plain flops named ``sync_stage``, without reset) into
an active-high synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. With test_mode = 1 the synchronizer is bypassed and the
reset follows the pin directly. All registers use a synchronous reset. Each
domain sees the reset of the other through ``hdmc_sync``.

With test_mode = 0, a reset takes effect at the third rising edge of its clock
after the pin falls and ends at the third rising edge after the pin rises. The
third edge after the fall accepts no vector or word, and the third edge after
the rise is the first that accepts one. A pin change within the setup window of
an edge can add one cycle. Both clocks must run during either reset. The resets
may be applied alone or together, at any time, and released in either order.
The state that each reset clears is listed in the following table.

================  ==============================================================
Reset             Cleared state
================  ==============================================================
core reset        pipeline valid bits (``smp_out_valid`` 0), ``smp_out_data``
                  (0), the previous-X0 flag, the whole table (zero), the valid
                  flags of U, LW, H1 and H2, the registers (reset values of
                  HDMC Interface, section 4), the readback counter and the core
                  side of the crossing. ``smp_in_valid`` is ignored
pkt reset         the packet parser (next word is a header), the load buffer
                  count, the responder (``cmd_out_valid`` 0), the error discard
                  state and the pkt side of the crossing. The core side drops a
                  request that it has not executed
================  ==============================================================

A core reset alone leaves the packet parser in place. The table, the registers
and the datapath are untouched by a pkt reset alone, and the stream passes
through it without a gap. After a core reset the first vector leaves the block
unchanged, since the table and the offsets are zero and its D0 is 0. The effect
of each reset on the ports and on a command in progress is given in HDMC
Interface, sections 5 and 6.

7.3 Minimum lengths
-------------------

The minimum lengths cover the synchronizer, the pipeline and the handshakes
that each reset must clear. They are listed in the following table.

===========  ===================  ==============================================
Pin          Low for at least     Reason
===========  ===================  ==============================================
core_rst_n   80 core_clk cycles   2 synchronizer cycles, 64 clear rows and 14
                                  cycles of margin. The margin also covers the
                                  10 pipeline stages and the pkt side seeing the
                                  reset (3 pkt_clk cycles, under 10 core cycles
                                  at 800 ps)
pkt_rst_n    8 pkt_clk cycles     2 synchronizer cycles, the parser and the
                                  crossing, and the core side seeing the reset
                                  (3 core cycles, under 2 pkt cycles)
===========  ===================  ==============================================

The lengths hold with the resets alone or together and in either mode. In
mode shift the counts apply at the 10 ns clocks.

7.4 Modes
---------

The block has two modes, which are listed in the following table.

=====  =======  =========  ======================================================
Mode   scan_en  test_mode  Use
=====  =======  =========  ======================================================
func   0        0          operation at the clock periods of section 7.1
shift  1        1          scan shift at 100 MHz on both clocks
=====  =======  =========  ======================================================

Scan capture holds scan_en at 0 and test_mode at 1. With test_mode at 1 each
reset pin bypasses its synchronizer and drives the synchronous reset of its
domain directly, so a reset takes effect at the first clock edge after the pin
falls and ends at the first edge after it rises. The minimum lengths of section
7.3 do not apply to this setting, because the tester holds each reset for whole
cycles of its clock. Apart from the reset timing, test_mode changes nothing, so
with scan_en at 0 the block works as in mode func, also at the 10 ns clocks of
mode shift.

The flow's SDC leaves scan_en and test_mode free. With scan_en held at 1 the
timer passes no edge through a clock gate, and with it held at 0 the scan-in
checks are off, so either way the shift paths would get no hold repair. Only the
sign-off modes hold the two pins.

7.5 Clock gating and scan
-------------------------

The clock gates are ICGx1_ASAP7_75t_R cells behind ``hdmc_clock_gate`` (clk,
enable, test_enable, gated_clk), with test_enable tied to scan_en. Each enable
includes the synchronized reset (section 3.3), except that of the readback
word in releases 1.3, 1.0.1, 1.1.1 and 1.2.1 (section 12.6).

Every flop is scanned except those whose name contains ``sync_stage``. After
synthesis the flow swaps DFFHQN cells for SDFH cells and stitches eight chains
by location after global placement. Chains 0 to 6 are on core_clk and chain 7
on pkt_clk. In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0.

8 Floorplan and power
=====================

8.1 Core and regions
--------------------

The core is a 3:2 rectangle, 152.010 um high and 101.358 um wide, with the long
edge on the west, where all wide interfaces enter and leave. A 1.35 um margin
on every side gives a die of 104.058 x 154.710 um (16,098.8 um2). The outline
was derived once, at RTL freeze, from the synthesized cells (5,372.8 um2) and
macros (1,872.6 um2) of the frozen RTL at the starting utilization of 47%, and
was first built in run s3. It is now a fixed figure of the flow, so a later
netlist change moves the utilization and not the block's LEF outline. Section
10.1 gives the plan's first estimate of 96 x 144 um, which rested on an
estimated cell area.

Lane and component index i runs from south to north in eight bands of 19 um,
so the data flow stays horizontal. The regions are listed in the following
table, measured from the west edge of the core.

=============  ============  ===================================================
Region         From west     Contents
=============  ============  ===================================================
edge band      0 to 22 um    port registers and both transforms, interleaved by
                             lane
cancel array   22 to 72 um   component k in band k: two multipliers, cancel sum
                             and LMS update. The X0 and D0 trunk runs
                             north-south
table          72 to 101 um  four macro pairs, column c = 0 to 3 from south to
                             north
=============  ============  ===================================================

Both transforms connect all eight lanes, so the edge band is the most congested
region. It gets a lower placement density than the cancel array.

8.2 Table columns
-----------------

Each macro pair holds one column. The bank 0 macro is mirrored (MY) so that its
pins face east, and the bank 1 macro stands at the east edge in R0 with its pins
facing west. The 12 um channel between them holds the bank select, the
forwarding mux and the slices of W and LW of that column. The pairs stand on a
36 um pitch, centred on the core height. Their positions in the built block
(run s3), measured from the south edge of the core, are listed in the following
table.

======  ==============  ===========================  ===========================
Column  Macro rows      Facing                       Weights
======  ==============  ===========================  ===========================
0       8 to 36 um      component 1 band (28.5 um)   1, part of 2
1       44 to 72 um     component 3 band (66.5 um)   rest of 2, 3, part of 4
2       80 to 108 um    component 5 band (104.5 um)  rest of 4, 5, part of 6
3       116 to 144 um   component 7 band (142.5 um)  rest of 6, 7
======  ==============  ===========================  ===========================

Odd components face the middle of a pair. Even components face the 8 um gap
between two pairs and take their split weights from both. Each cancel row is
then within 9 um of the lane band of the same index at the pin edge. The macros
block M1 to M4 only, so the weight and write buses cross the bank 0 macros on M5
to M7.

8.3 Pin order
-------------

All wide interfaces are on the west edge in the phase-interleaved order of the
converter back end, from south to north. Each phase p places its 12 input bits
and then its 12 output bits, so both transforms see lane p at the same height.
``smp_in_valid``, ``smp_out_valid`` and core_clk sit between phases 3 and 4. The
command channel and pkt_clk are at the north end. The resets and the scan ports
are on the south edge.

8.4 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails, M5 and M6 straps, M7 straps and an M8 and M9 mesh, joined by via
stacks. Each layer carries VDD and VSS side by side at the pitch given in the
following table.

=======  ==========  ==========  ==========  ====================================
Layer    Direction   Width (um)  Pitch (um)  Role
=======  ==========  ==========  ==========  ====================================
M1, M2   horizontal  0.018       0.54        cell rails
M5       vertical    0.12        5.4         straps, two pairs in the channel
M6       horizontal  0.288       5.4         straps
M7       vertical    0.544       10.8        straps
M8       horizontal  1.6         5.4         mesh
M9       vertical    1.6         5.4         mesh and block supply pins
=======  ==========  ==========  ==========  ====================================

The macros connect to their M4 supply pins through their own M5 straps at a
2.16 um pitch. The core M5 straps are offset so that two pairs stand in the
12 um channel between the macro banks, half a pitch either side of its centre.
With one pair there, the macro clock buffers at the channel's edges read the
worst drop of the block. The M8 and M9 pitch of 5.4 um puts about three straps
of each rail under every 16 um bump pad.

8.5 Bumps and IR drop
---------------------

The static IR drop limit is 3% per rail. It is judged with the supplies fed as
the chip's bumps feed them. Each rail has bumps on a 50 um grid, and each bump
is modelled as the points of the M9 straps under its 16 um pad. The bump
columns stand 50 um apart, one over the channel between the macro banks
(x = 88.35 um) and one at x = 38.35 um. In each column the VDD and VSS bumps
alternate 25 um apart, so each rail keeps a 50 um grid and the column over the
macro channels feeds both rails where the macros draw most.

The plan's first estimate of power was 25 to 30 mW, of which the eight macros
take 9.6 mW at 1.2 mW each at full rate. On the planned 144 x 96 um this is 1.8 to 2.2 W/mm2, and the
table strip alone carries about 2.1 W/mm2 from the macros. Scaled from the kit
notes (2.7% at 1.6 W/mm2 with one feed point per bump on a 50 um pitch), a
single point per bump would give about 3.05% at this density and 3.5% over the
table strip. The pad model lowers this to about 1.5%. These figures are
estimates and rest on the macro power figure, not on an analysis.

The routed design draws 91.7 mW on the workload at TT (release run s8). Of this,
59.1 mW is counted for the macros, because sign-off adds the limits' 1.2 mW
per macro to the 6.2 mW that the macro's Liberty view gives each one. The
standard cells draw 32.6 mW, of which the clock tree takes 7.2 mW. At this
power the drop is 1.92% on VDD and 1.94% on VSS, worst at the macros of
bank 1, with 72 feed points on each rail.

8.6 Size and macro power in the limits
--------------------------------------

Two settings of the limits differ from the figures of this specification on
purpose. The ``cells`` setting of 100,000 is a ceiling for the size check,
which allows synthesized cells up to 1.5 times it. It is set at twice the
planned size because synthesis settings alone move the count by half. The
planned size stays about 50,000 placed cells, and the block has 48,964
(release run s8). The ``macro_mw`` setting adds 1.2 mW to the power that each macro's
own view gives (6.2 mW on the workload), so sign-off judges power and IR drop
at 7.4 mW a macro. That is harder than the 1.2 mW of the requirement, and both
figures pass at it.

9 Limits
========

The limits of this specification are listed in the following table. They are
the figures that sign-off and the testbench judge.

==================================  ============================================
Limit                               Value
==================================  ============================================
core_clk                            0.889 ns (1.125 GHz) at SS, 0.63 V, 100 C
                                    with 5% OCV
hold                                met at SS and FF
uncertainty                         setup 27 ps, hold 8 ps, both modes
sample input delay                  355 ps
sample output delay                 400 ps
packet channel in and out           1.25 ns of 2.5 ns
scan ports                          50% of the period
latency                             constant, at most 12 core cycles
throughput                          1,000 vectors per 1,000 core cycles
static IR drop                      3% per rail
signal layers                       M1 to M7 (M8 and M9 for power)
SLVT cells                          at most 28% of cells
starting utilization                47%
core shape                          3:2, long edge west
die area                            at most 16,100 um2 (outline at freeze)
==================================  ============================================

10 Sizes and margins
====================

The figures in this section are derived from the kit's Liberty and LEF and the
tool notes. None of them comes from a run. Figures that rest on the macro model
are estimates, because the kit gives that model at the typical corner only
(218 ps read, 50 ps setup and hold).

10.1 Core size
--------------

The eight macros cover 8 x 8.36 x 28.0 um = 1,873 um2. The standard cells are
estimated at 4,600 um2 (section 10.5). At 47% utilization the core needs
(4,600 + 1,873) / 0.47 = 13,770 um2. A 3:2 rectangle of that area is
95.8 um wide and 143.7 um high, which is rounded to 96 x 144 um (13,824 um2,
46.8% utilization).

A macro pair is 8.36 + 12 + 8.36 = 28.7 um wide, so the bank 0 macros begin
about 67 um from the west edge and the channel centre lies at about 82 um. Four
28 um macros on a 36 um pitch leave 8 um between pairs and 4 um at each end.

The west edge carries 232 pins (192 sample bits, 2 valids, core_clk and 37
command-channel pins) on 144 um, an average pitch of 0.62 um, or about 13 M4
tracks (48 nm) per pin. Pin access is not the limit at the edge. The wires of
the transforms are.

10.2 Pipeline budget
--------------------

The stage delays are estimated at the slow corner. The margin is the period
less the 27 ps setup uncertainty and the estimate, and it must also hold the
5% OCV derate. The budgets are listed in the following table.

==========================  ========  ==========  ======  ======================
Path                        Edges     Estimate    Margin  Basis
==========================  ========  ==========  ======  ======================
table read to W             E3 to E4  400 ps      462 ps  SRAM model, estimate
W to carry-save products    E4 to E5  550 ps      312 ps  cell Liberty
carry-save to y[k]          E5 to E6  450 ps      412 ps  cell Liberty
two butterfly levels        E0 to E1  450 ps      412 ps  cell Liberty
U to macro write pins       E7 to E8  350 ps      512 ps  SRAM model, estimate
==========================  ========  ==========  ======  ======================

The table read takes 218 ps with a 10% derate, the channel wire, the bank select,
the forwarding mux and the setup of W. The products include about 40 um of wire
from W, and the cancel stage the final compression, the 36-bit adder and the
offset. The butterfly levels cross up to 75 um of lanes, which also bounds the
inverse levels at E7. The write path ends at the 50 ps setup of the macro, with
the same derate.

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty included, must be within 5% of the period (44 ps) before routing
starts.

10.3 Latency
------------

The pipeline of section 3 has a latency of 9 cycles against the limit of 12.
The three spare cycles allow a stage that misses timing to be split. The table
read from E3 to E4 is not split, because the forwarding rule of section 4.3
depends on it.

10.4 Macro hold buffers
-----------------------

The macro model requires 50 ps of hold on each input. At the fast corner the
launching flop (DFFHQNx1) gives about 35 ps. With the 8 ps hold uncertainty and
up to about 40 ps of clock skew between the flop and the macro, about 60 ps must
be added, which is four to five buffers of about 14 ps (BUFx2). Each macro has
78 timed inputs (64 data, 12 address and 2 enable pins), except that the four
top data bits of column 3 are tied to 0. Buffers on the shared nets (252 data
bits to two macros each, 18 address nets and the enables) come to about 1,400,
and buffers on each pin to about 3,000. This allowance is an estimate that
rests on the typical-only macro model.

10.5 Cell count
---------------

The cell count is estimated from its parts in the following table.

=============================================  ========  ==========
Part                                           Cells     Area
=============================================  ========  ==========
14 multipliers at about 1,000 cells            14,000
flops, including U, LW, H1, H2 and W carries   4,500     1,310 um2
transforms, LMS, muxes and control             13,000
total at synthesis                             31,500    4,600 um2
=============================================  ========  ==========

The flops are counted at 0.29 um2 (DFFHQNx1) and the other 27,000 cells at
about 0.12 um2. Repair, the macro hold buffers of section 10.4, the clock tree
and the scan hold buffers add an estimated 30 to 50%, so 41,000 to 47,000 cells
are expected after placement. The added cells are mostly buffers of about
0.08 um2, and the swap to SDFH adds about 330 um2, so the placed utilization is
estimated at 55 to 58%.

The planned size is corrected from the first synthesis, with the hold-buffer
allowance of section 10.4 stated explicitly. No logic is added or removed to
reach a size. A third term per component would make the word 378 bits, which
needs six macro columns and twelve macros, so the table is sized for two terms.

10.6 Size at first synthesis
----------------------------

The measured size is recorded in the following table against the estimates
above. The first synthesis is of revision e1bb47a. The second column of
measurements is of revision 0a77b2a, after the E5 to E7 rework of section 10.2,
and is the planned size from here on. Synthesis counts are Yosys's, placement
counts are standard cells without taps, fill and macros.

**Size at first synthesis**

==================================  ================  ================  ================
Figure                              Estimate          e1bb47a           0a77b2a
==================================  ================  ================  ================
cells at synthesis                  31,500            43,753            40,899
flops and clock gates               4,500             5,082             4,617
standard-cell area                  4,600 um2         7,620 um2         7,207 um2
utilization with the macros         46.8%             47.0%             47.0%
cells after placement               41,000 to 47,000  45,311            41,402
placed utilization                  55 to 58%         50.6%             50.0%
core size                           96 x 144 um       104.2 x 156.3 um  101.4 x 152.0 um
==================================  ================  ================  ================

The multipliers and the 252-bit history took more cells than the estimate allowed.
One cancel slice alone came to about 3,400 cells. The planned size is therefore
corrected to 41,000 cells at synthesis. The clock tree, the hold buffers at the
macro inputs (the macro asks for 50 ps of hold on each of its 142 inputs) and
the scan hold repair are allowed 20% on top, so about 50,000 placed cells are
expected at the end of the flow.

10.7 RTL freeze
---------------

**RTL freeze.** The RTL is frozen at revision 0a77b2a, the revision that was
first taken through the whole flow. It synthesizes to 40,899 cells and
7,207 um2, which sets the core at 101.4 x 152.0 um. That outline is fixed
from here on (section 8.1), and the limits add a bound of 16,100 um2 on the die
area. The limits of section 9 are
the specification's and were joined with the sign-off configuration before this
revision. From here on an RTL change needs a reason from a report, a review or
a failing test.

10.8 Release 1.1 ECO size
-------------------------

The goals of the ECO configuration bound the change by the size of its edit
list. Of the 157 register inputs whose function changes, 127 (every offset
bit and the clip bit of STATUS) differ from 1.0 only in the hold term, which
becomes freeze and not otrack. They keep their 1.0 gates, 633 in the
synthesis netlist. The two gates that read freeze also serve the weight
write, so each is cloned beside itself, and the clones read a new term of two
gates. The other 30 inputs (the packet unit's
address check and three bits of the core answer word) take cones copied from
the 1.1 synthesis, 131 gates in all, and the 89 1.0 gates that then drive
nothing are removed. With the otrack flop and one buffer that splits the
u_ifwht scan enable net, the edit list adds 137 cells. After the route, each
1.0 net whose new load slows a 1.0 path that misses setup at SS gets one
buffer at its driver (two in run e3), and repair may otherwise only resize
new cells, so cells_added is bounded at 150.

The nets that lose their wires are the new nets and the 1.0 nets with a new,
moved or removed pin, 316 in all. The router also rips up and reroutes 1.0
nets where it repairs a violation beside them, so nets_rerouted is bounded at
four times that, 1,300. cells_moved is 0, since the ECO locks every 1.0
cell.

11 Release 1.2
==============

Release 1.2 is a new implementation of the 1.1 function that gates the macro
clocks and removes most hold buffers. It keeps the ports, pins and their order,
the outline, the macro places, the power grid and bumps, the clocks, modes and
constraints, the pipeline, the latency of 9 cycles and every register of 1.1,
and it is cycle-exact to 1.1 at every port. The reason for the change after
freeze is the power report of run e3 and the hold-buffer count of run
r12_count. Of 91.75 mW on the workload at TT, 59.15 mW was in the macros, and
the macro view charges 1.345 pJ on every edge of rclk and of wclk with no
enable condition, so a macro drew the same power reading, writing or idle.
The 1.0 database held 6,114 hold buffers, 12.5% of the placed cells, and
4,689 of them served scan hops.

11.1 Macro clocking
-------------------

Each macro's rclk passes a clock gate enabled by read_enable_q of its bank,
and its wclk a gate enabled by write_enable_q of its bank. These are the flops
that drive ren_in and wen_in, loaded one cycle before the edge that uses them,
so the macro takes the same reads and writes as with a free clock. A served
readback sets read_enable_q, and write_enable_q is 11 while the core reset
lasts, so the readbacks and the table clear keep their clocks. test_enable of
each gate is scan_en, as on the stage gates. Each valid vector reads the four
macros of one bank and writes the four of one bank, and a cycle without a
valid vector or readback clocks no macro.

The gates stand in ``hdmc_table_ram`` (instances ``u_gate_read`` and
``u_gate_write`` of each macro wrapper). The read-during-write case of a
colliding bank is forwarded from the write data as in 1.1 (section 4.3), so
the order in which a simulator raises the two gated clocks of one macro does
not reach a port.

11.2 Gate wrapper and drive
---------------------------

The stage gates' wrapper holds an ICGx1_ASAP7_75t_R, which the flow may not
resize. On a macro clock pin it is far too slow, so the macro gates have a
wrapper of their own, ``hdmc_macro_clock_gate``, with an
ICGx8DC_ASAP7_75t_L. The candidates were compared at a load of 25 fF, the
macro clock pin with its stub, from a 30 ps clock edge (``make gate-drive``,
``runs/excerpts/r12_gate_drive.txt``). The results are listed in the
following table as delay and output slew in ps.

==========================  =============  =============  =============
Candidate                   SS             TT             FF
==========================  =============  =============  =============
ICGx1_ASAP7_75t_R           181.5, 356.7   114.6, 219.7   77.5, 149.3
ICGx4_ASAP7_75t_L           56.5, 77.6     39.8, 50.7     29.8, 36.7
ICGx6p67DC_ASAP7_75t_L      37.3, 47.6     26.1, 31.1     19.5, 22.5
ICGx8DC_ASAP7_75t_L         34.7, 40.6     24.6, 26.6     18.5, 19.3
ICGx2 and BUFx12 (LVT)      56.2, 34.3     40.9, 23.6     31.7, 18.2
BUFx12_ASAP7_75t_L (1.0)    41.0, 34.6     31.1, 24.1     24.6, 18.7
==========================  =============  =============  =============

ICGx8DC is the fastest gate and within the 60 ps clock slew limit at every
corner. It is faster than the BUFx12 that clocked each macro in 1.0, so the
macro keeps its place in the tree, while a gate followed by a BUFx12 would
clock it about 15 ps later at SS.

11.3 Macro clock tree
---------------------

The clock-tree hook of release 1.2 (``release_1_2/cts_pre.tcl``) takes the
16 macro gates off core_clk before the tree is built. Once it is built
(``release_1_2/cts_post.tcl``), each gate is placed in the 12 um channel
beside its macro clock pin and fed from the nearest leaf net of the ungated
tree that clocks the stage gates, as the BUFx12 of 1.0 was. The macro is
then clocked about one gated subtree ahead of the flops that drive its
inputs, which covers most of its 50 ps input hold, and the read path from E3
to E4 keeps its 1.0 length. In the sign-off database the macro clock pins are
clocked from 104 to 177 ps at FF, against 153 to 207 ps for the flops of
the gated branches (run g4, ``make clock-branches``). The enable of each gate is checked
for setup against that early clock.

11.4 Scan order
---------------

Global placement stitches the eight chains as in 1.0 (section 7.5). After the
clock tree, ``release_1_2/scan_order.tcl`` traces each chain in the database
and orders its flops again: by clock gate, the gate with the later mean
arrival first, then by leaf net of the tree within a gate, later first, and
by location within a leaf. A hop then captures no later than it launches
except where it passes from one gate or leaf to the next. The chains keep the
flops and lengths of 1.0 (603 in chains 0 to 2, 4 and 5, 604 in chains 3 and
6, 331 in chain 7 on pkt_clk), and the scan shift check runs against the 1.2
chain list, which the clock-tree stage writes.

In the sign-off database 108 of the 4,546 hops join two gates, against 2,372
in 1.0, and 16 hops capture more than 10 ps after they launch, the worst
42.0 ps later at FF (run g4, ``make clock-branches``).

11.5 Hold
---------

Hold is repaired to the flow's margin of 20 ps (HOLD_SLACK_MARGIN) on every
path except the scan hops. A hop between two flops of one leaf has about
13 ps of hold slack at FF in the flow's view, after the 8 ps hold
uncertainty, so at 20 ps every hop took a buffer in 1.0. The scan inputs are
repaired to a margin of their own, 10 ps (``release_1_2/scan_hold.tcl``),
which run s3 showed enough for a repaired path (10 ps in the flow, 3.3 ps at
sign-off, FF). The hold buffers may be HB1xp67 to HB4xp67, which 1.0 barred
with the platform's ``*xp*`` pattern, so a repair takes one cell where 1.0
took up to six BUFx2.

After the route the ECO stage of 1.2 (``release_1_2/eco_timing.tcl``) swaps
the cells of every path under 5 ps of setup slack, and the drivers of every
pin over 90% of the slew limit at SS, to their next faster Vt, and the
launching flop of every path under 5 ps of hold slack to its RVT twin. Each
swap keeps the footprint, so no wire moves. In run g4 it swapped 16 cells
for setup (the worst path was at -2.3 ps before it), one flop for slew
(0.3199 ns at SS before it, on a 113 um scan hop) and 3 flops for hold.
Before the swaps the stage routes again any net with a wire east of the
core, with the 1.35 um margin there blocked (``release_1_2/eco_margin.tcl``),
since the hand-off LEF takes its obstructions from the extent of the routed
block and must equal that of 1.0. In run e5 one net had such a wire.

The hold buffers of the sign-off database (``make hold-count``, which fails
above 1,500) are listed in the following table by the kind of path that each
serves, against the 1.0 database (run r12_count).

==================================  =========  =========
Kind                                1.0        1.2 (g4)
==================================  =========  =========
scan hop                            4,689      25
register to register, two branches  747        831
register to register, one branch    8          6
macro pin                           151        64
port                                519        86
total                               6,114      1,012
==================================  =========  =========

The repair log of 1.0 reports 2,925 hold buffers. It counts only those made
after the last insertion that the resizer rolled back, and the database holds
6,114 (run r12_count, section 2).

11.6 Power and size
-------------------

The figures of release 1.2 are listed in the following table against those
of 1.1, each from sign-off on the workload at TT. The macro figure holds the
views' power and the limits' macro_mw of 9.6 mW.

======================  ===============  ===============  ================
Figure                  1.1 (run e3)     1.2 (run g4)     1.2 target
======================  ===============  ===============  ================
power_mw                91.75 mW         64.43 mW         at most 70 mW
macro_power_mw          59.15 mW         32.89 mW         at most 36 mW
clock_power_mw          7.16 mW          7.11 mW          at most 7.1556
cell_area_um2           6,442.35 um2     6,106.3 um2      at most 6,437.6
hold buffers            6,114            1,012            at most 1,500
placed cells            49,014           44,064
======================  ===============  ===============  ================

The macro views now give 23.3 mW against 49.6 mW. The gates add 16
ICGx8DC cells and remove the eight BUFx12 of 1.0, and the clock power stays
just under that of 1.0 (7.1556 mW in run e3).

12 Release 1.3
==============

Release 1.3 is the 1.25 GHz speed grade: the 1.2 function closed with
core_clk at 800 ps at SS, 0.63 V, 100 C with OCV. Every other target of the
specification stays, and so do the ports, pins and their order, the outline,
the macro places, the power grid and bumps, the pipeline and the latency of 9
cycles. The block is cycle-exact to 1.2 at every port, except under a reset
of one domain while a readback crosses (section 12.6). Hold does not depend on
the period, so the same block serves the 9 GS/s converter. The 1.3 sign-off
and flow SDCs (``release_1_3/hdmc_func_1_3.sdc``, ``hdmc_flow_1_3.sdc``)
differ from those of 1.0 only in the period, and the crossing bounds follow
it. The shift SDC is that of 1.0.

12.1 Stages
-----------

Timed at 800 ps, the 1.2 layout missed on 948 endpoints (run r13_count). The
work that moved, and the stages that changed their logic, are listed in the
following table. No stage was added.

=======  ==================================================================
Edge     Change in 1.3
=======  ==================================================================
E6       The LMS base of the vector is chosen here from U, LW, H1 and W as
         they will stand in its E7 cycle, and registered per component
         (``history_base_q``), with a one-bit U select (``take_update_q``)
         and the step magnitudes gp and gd, both per component. W is no
         longer carried to E7.
E6       The cancel sum adds its three rows in a Kogge-Stone tree.
E6       Each slice keeps two copies of its error-sign register beside the
         LMS and offset adders that read it.
E7       U takes sat18(base + e * gain) from one Brent-Kung adder whose
         operand and carry the error sign picks.
E7       The offset registers take sat18(c + e * 2^ostep) from one
         Brent-Kung adder. 2^ostep and the mask of the bits below it are
         registers loaded at the OSTEP write, and the saturation is read
         from the mask.
E7, E8   Each inverse butterfly is one Brent-Kung adder, level 3 forming
         bits 6 and up only.
=======  ==================================================================

The prefix adders (``hdmc_prefix_adder``, ``hdmc_step_adder``) keep the
group generate of every joining node with the keep attribute. A group that a
level only passes on is not kept, since a kept wire that aliases another one
gets buffers that differ from one synthesis to the next. Without it ABC folded
the loop adders and the cancel sum into ripple chains of up to 16 MAJx2
cells, because its delay target of 800 ps does not see the clock-to-output,
setup, uncertainty and skew around a path (run a1, ``runs/r13_closure.rst``).

12.2 LMS loop as built
----------------------

H2 of section 4.4 is H1 one edge later, and the base register takes it from
H1 at that edge, so 1.3 holds no H2 register. The bin compares of section 4.4
are made at E5 as in 1.2. The U-to-U path of 1.3 is U, a 2:1 between U and
the registered base, one 19-bit prefix adder and sat18. U and LW span the
four macro columns, and each column has its own pair of gates with the same
enables. The four-word history, the forwarding rule and the delayed-LMS
timing are those of 1.2.

12.3 Clock tree and balance
---------------------------

The tree is built as in 1.2. After it, ``release_1_3/cts_post.tcl`` feeds
each macro gate from the tree leaf that reaches its pin first (0.2 ps a um of
M5 wire), which removes the late column-3 feeds of 1.2, whose nearest leaf
was the end of a long branch. It then balances the gated branches to the
mean arrival of the ungated core_clk registers at SS. A branch off by more
than 5 ps moves its gate to the tree net within 25 um whose arrival brings
its mean nearest, a move that leaves it further off is undone, and a branch
still early gets BUFx2 delay cells ahead of its gate.

The tree builder can leave a register far from the rest of its leaf. The ECO
stage (``release_1_3/eco_slew.tcl``) therefore moves a register clock pin
more than 40 um from its leaf buffer, and more than twice as far as any other
load of that leaf, to the nearest leaf of the same clock at the same depth
below its gate, and routes both leaves again. In the signed-off layout (run
k2) it moved one pin, ``u_table.weights_e4[107]/CLK``, from a leaf 73.8 um
away to one 20.4 um away; in run f3 that pin had read 63.8 ps of clock slew
at TT against the 60 ps limit.

12.4 Scan order
---------------

The chains keep the flops of global placement and are ordered after the
tree as in 1.2, except that gates whose mean arrivals lie within 10 ps of the
latest one left follow by distance. A flop at the end of a hop longer than
40 um then moves to the place in its chain where it adds the least wire,
where both new hops are within 40 um and neither captures more than 10 ps
after it launches.

12.5 Timing, power and size
---------------------------

The figures of release 1.3 are listed in the following table against those
of 1.2, each from sign-off (1.2 run g4, 1.3 run k2, both SIGNOFF PASS).
Timing is at SS with OCV unless a corner is named, and power is on the
workload at TT.

======================  ===============  ===============  ================
Figure                  1.2 (889 ps)     1.3 (800 ps)     1.3 target
======================  ===============  ===============  ================
setup, func             +8.4 ps          +9.8 ps          at least 0
setup, shift            +188.2 ps        +190.2 ps        at least 0
hold, SS, TT, FF        +24.9, +14.2,    +11.4, +12.5,    at least 0
                        +5.3 ps          +7.2 ps
clock slew, TT          45.3 ps          57.5 ps          at most 60 ps
power_mw                64.43 mW         70.96 mW         at most 75 mW
macro_power_mw          32.89 mW         35.26 mW         at most 36 mW
clock_power_mw          7.11 mW          7.54 mW          at most 8.3 mW
cell_area_um2           6,106.3 um2      6,408.6 um2      at most 6,437.6
placed cells            44,064           46,878
======================  ===============  ===============  ================

Synthesis at 800 ps fills the 1.0 outline to 49%, against the 47% that
sized it at freeze.

12.6 Crossing under a reset of one domain
-----------------------------------------

Releases 1.3, 1.0.1, 1.1.1 and 1.2.1 meet sections 6.2 and 7.2 and HDMC
Interface, section 5, when one reset acts while a command crosses. The
readback word is loaded only when a readback is captured, so a core reset
leaves it as it was from the acknowledge toggle until the pkt side has taken
it. A pkt reset drops a readback that is not yet served, and the core side
ends the command at once, so the next command is taken without delay and
STATUS bit 2 stays clear. Releases 1.0, 1.1 and 1.2 depart from these rules
as listed in the following table, and releases 1.0.1, 1.1.1 and 1.2.1 take
their places (section 13).

=======================  ============================================  ========================
Case                     Behaviour of releases 1.0, 1.1 and 1.2        Testbench run (fails)
=======================  ============================================  ========================
core reset after the     the readback word is reloaded at every core   core_reset_readback
acknowledge toggle and   edge of the reset, so the readback is
before the pkt side      answered OK with a word of zeros or of
samples the word         another row of the bank
pkt reset while a        the readback stays pending until it is        pkt_reset_readback
readback waits           served or times out, so the next command
                         waits up to 1,024 core cycles, and a timeout
                         sets STATUS bit 2
=======================  ============================================  ========================

13 Releases 1.0.1, 1.1.1 and 1.2.1
==================================

Releases 1.0.1, 1.1.1 and 1.2.1 are releases 1.0, 1.1 and 1.2 with the mend
of section 12.6, each made as an ECO on the signed-off database of its base
release. Ports, pins, outline, macro places, grid, bumps, clocks, modes,
constraints, registers, REVISION and the latency of 9 cycles are those of the
base release, and each is cycle-exact to its base release at every port
except in the two cases of section 12.6.

13.1 RTL change
---------------

The change is ``crossing_eco/rtl.patch``, which make applies after the base
release's own patches. It holds the mend hunks of the 1.3 patch and nothing
else:

* ``hdmc_table.sv``: the gate of the readback word, u_gate_readback, is
  enabled by ``readback_capture_q`` alone, and ``readback_pending_q`` is
  cleared while ``pkt_reset_in_core`` is high (a new input of the module,
  connected in ``hdmc.sv``).
* ``hdmc_cross_core.sv``: ``finish`` also ends a busy command on
  ``pkt_reset_in_core``, and ``dropped_q``, which could then no longer be
  set, is removed.

13.2 Gate change
----------------

``crossing_eco/eco.tcl`` carries the change into the signed-off netlist
register by register, with prc for ``pkt_reset_in_core``, the output of
``u_pkt_reset_to_core.sync_stage[1]``, as listed in the following table. The
registers are found by name, so the same script serves the three databases.

=========================  =====================================  ======================
Register or gate           Next state after the change            New cells
=========================  =====================================  ======================
readback_pending_q         old next state and not prc             AND2x2
busy_q                     old next state and not prc; busy_q is  AND2x2
                           set only by a take, which already
                           needs prc low
answer_timeout             readback_timeout when busy_q and prc,  NOR2x1, OR2x2,
                           else the old next state (finish now    INVx1, AO22x1
                           holds then)
acknowledge_q              dropped_q read as 0                    TIEHIx1 for its
                                                                  inverted output
u_gate_readback enable     readback_capture_q alone               INVx1
=========================  =====================================  ======================

``dropped_q`` is removed, and the flop after it in its scan chain takes its
scan input, so that chain is one flop shorter. A gate left without loads is
removed. The new cells are placed beside their pins with every other cell
locked, repaired for setup and for hold to zero slack, and routed with
``crossing_eco/route.tcl``, which leaves every other net as routed. Sign-off's
equivalence check compares each result with the synthesis of its patched
copy, and its fault check plants each half of the old RTL in the copy and
sees the bench run that checks it fail.

13.3 Results
------------

Each release is signed off by its own configuration
(``signoff/hdmc_1_0_1.toml``, ``signoff/hdmc_1_1_1.toml`` and
``signoff/hdmc_1_2_1.toml``) against the targets of its base release, with
a [frozen] table that keeps ports, pins, pin order, outline and placement of
the base database and names the removed cells, and with goals of no moved
cell, at most 20 added cells and at most 200 rerouted nets. Their bench holds
the runs core_reset_readback and pkt_reset_readback, and their fault entries
plant each half of the old RTL. The figures and the state of each sign-off
are in the README, under Releases 1.0.1, 1.1.1 and 1.2.1.
