Runs c1 to c4: command crossing under a reset of one domain
===========================================================

Two faults of the command crossing between pkt_clk and core_clk were shown
at the ports. A core reset that acts after the acknowledge toggle and before
the pkt side samples the readback word reloads that word (the gate of
``readback_word_q`` in ``hdmc_table.sv`` opened on ``core_reset``, and the
reset cleared ``readback_select_q``), so the readback was answered OK with a
word of zeros. A pkt reset did not drop a readback still waiting for its
serving edge, so the crossing stayed busy until the readback was served or
timed out, and the timeout set STATUS bit 2. Both faults are in the RTL of
every release. The mends are in the 1.3 patch only, since the databases of
1.0 to 1.2 are kept. The readback gate opens only on a capture, the table
drops a pending readback while ``pkt_reset_in_core`` is high, and the core
side of the crossing ends the command on it. ``dropped_q``, which could no
longer be set, was removed.

1 Tests
-------

Two testbench runs were added. core_reset_readback loads bin 99 with a word
that has no zero field, sends a readback and drops core_rst_n at every core
edge from 0 to about 5.1 pkt_clk cycles after the edge that takes the header,
first with the stream idle and then with vectors in the bin's bank. The
answer must be 0x05 with no data or OK with the loaded word, and both must
occur. It then runs the old core_reset run. pkt_reset_readback sends a
readback of bin 100 while every vector reads bank 1 and none bin 100, applies
a pkt reset 10 to 110 pkt_clk cycles after the header in steps of 4, and
requires a read of CONTROL to be answered within 16 pkt_clk cycles and STATUS
to read 0 after 700 more cycles of the stream. It then runs the old readback
run, which with a flag set by this run expects the drop. Sign-off allows 12
bench runs, so in the 1.3 lists the two new runs take the places of
core_reset and readback, which they contain. The lists of 1.0 to 1.2 are
unchanged.

2 Results
---------

Run c1 gave the new runs to the unmended 1.3 copy and to the 1.0 RTL, each
with a configuration of its own that was not kept. Run c2 gave them to the
mended 1.3 copy with ``signoff/hdmc_1_3_889.toml`` and
``signoff/hdmc_1_3.toml``, and the new bench to the configurations of 1.0,
1.1 and 1.2. Run c3 repeated the 800 ps function checks after the reference model's
limit of candidate states was raised from 3,000 to 30,000, and run c4 after
run saturation was made independent of the period (section 3). The verdicts are
listed in the following table.

=====  =====================================  ========================================
Run    Design and check                       Result
=====  =====================================  ========================================
c1     1.3 unmended, 889 ps, bench            FAIL: pkt_reset_readback, core_reset_readback
c1     1.3 unmended, 800 ps, bench            FAIL: the same two, and random seed 1
                                              (reference ambiguity, 9,504 states)
c1     1.0 RTL, 889 and 800 ps, new runs      FAIL: 0 of 4
c2     1.3 mended, 889 ps, design and bench   PASS, bench 16 of 16
c2     1.3 mended, 889 ps, coverage           PASS, lines 452 of 452, branches 187 of 187
c2     1.3 mended, 889 ps, mutants            PASS, 27 of 30 and 18 of 20 control
c2     1.3 mended, 800 ps, bench              OPEN, 15 of 16, only random seed 1
c2     1.0, 1.1, 1.2 with the new bench       PASS, bench 16 of 16 each
c2     1.3 mended, four-state run             PASS
c3     1.3 mended, 800 ps, bench              12 of 12 runs pass (217 s)
c3     1.3 mended, 800 ps, coverage           PASS, lines and branches 100%
c3     1.3 mended, 800 ps, mutants            FAIL, 25 of 30 (mutants 4 and 8 survive)
c4     1.3 mended, 800 ps, mutants            PASS, 27 of 30 and 18 of 20 control
c4     1.3 mended, 889 ps, bench and mutants  PASS, 16 of 16, 27 of 30 and 18 of 20
c4     1.0 and 1.2, bench                     PASS, 16 of 16 each
=====  =====================================  ========================================

The first failures of run c1 at 889 ps read::

   run/test=pkt_reset_readback: BENCH FAIL read of CONTROL answered 349 pkt
     cycles after its header, after a pkt reset 10 pkt cycles into a waiting
     readback (core edge 1198, time 1066069)
   run/test=core_reset_readback: BENCH FAIL readback of bin 99 answered OK
     with 0000...0000, loaded f4ffcb0b..., core_rst_n fell 3.53 pkt cycles
     after the header

With the mend a read after the pkt reset was answered 5 to 6 pkt_clk cycles
after its header.

3 Mutants
---------

At 800 ps run c3 left mutants 4 (the upward saturation of the slice 5
cancel sum) and 8 (the upper limit of field 1 of component 4 in the LMS
step) alive, which run saturation catches at 889 ps. The stream source draws
a random number in every core cycle, and a table load or register write
spans a number of core cycles that follows the period, so each full-scale
phase of the run started at another point of the random sequence, and at
800 ps no vector overflowed those two. Run saturation now ends with two
phases of queued vectors that do not depend on the period. The first loads
bins k-1 and 128-k with both weights of component k at -2^17 and sends
vectors of equal lanes that drive slice k alone past its upper and then its
lower limit. The second clears freeze with WSTEP and OSTEP at 0 and walks bin
64 from 1,000 below each limit into it, with D0 fixed and the error sign
following X[k], and then checks STATUS 0x1 and a readback of the limit word.
In a bench that counted the overflows, every period from 0.7 to 1.1 ns gave
one upward and one downward overflow in each slice and every field at both
limits. Run c4 repeated the mutants with this bench.


The survivors of the mended copy are 6, 11, 12, 102 and 109. Survivors 6, 11
and 12 are those of the earlier 1.3 copy, and 109 is the former 108. Mutant
102 inverts the readback_start condition of ``u_table.readback_bin_q``, so
the register loads the bin in every cycle except that of the request. It was
caught before only because the old readback run sent a new command while a
readback ran on after a pkt reset. With the mend the request address cannot
change while a readback is pending, so no port differs. Mutant 101, the new
drop term, is caught by pkt_reset_readback.

4 Not checked
-------------

Runs c1 to c4 are RTL simulations. The mended copy's netlists, layout and
timing are judged by the 1.3 layout runs. The crossings check of sign-off
does not judge the reconvergence of the synchronized core reset and the
acknowledge toggle on the pkt side (HDMC Design Review, section 2).
