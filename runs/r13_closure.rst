=====================================================================
Runs a1 to a7: release 1.3 closed at 800 ps, attempt by attempt
=====================================================================

Each attempt was a full 1.3 flow from synthesis in a work folder of its own
(``make release-1.3-cts ORFS_WORK=build/orfs-aN``), judged at placement and at
the clock tree with ``release_1_3/count.tcl`` at SS with the 1.3 functional
SDC, and with the flow's own slack after the tree (slow and fast corners,
scan enable free). Runs a1 to a5 and a7 used 8 threads, a2 and a6 4.

1 Attempts
==========

Run a1 took the first 1.3 patch: the LMS base chosen a cycle early (only U
against the registered base at E7), the step magnitudes registered per
component, and 2^ostep registered at the OSTEP write. Placed, it missed by
77.2 ps (offset to cancel) and 47.3 ps (LMS), and the flow reached -35.95 ps
after the tree. The worst LMS path held a chain of 16 MAJx2 cells, and the
offset step one of 13: ABC had mapped the adders of both loops, and the E6
cancel sum, as ripple chains, since its delay target of 800 ps knows nothing
of the clock-to-output, setup, uncertainty and skew around a path. SLVT was
already on every cell of those chains::

    take_update_q/QN  -> 16 x MAJx2_ASAP7_75t_SL (580.9 to 1015.1 ps) -> update_word[205]/D
    slack (VIOLATED) -73.6 ps   (4_cts.odb of a1, propagated clocks)

Run a2 added the per-column gates of U and LW and the saturation of the
offset step from a mask. Its placement put the offset registers further from
their slices (-126.1 ps), and it was not taken further.

Run a3 built every loop and cancel adder as a Kogge-Stone tree whose group
signals carry the keep attribute, so that ABC maps each level and cannot fold
it. It added 313 um2 at synthesis against a1, more than the area goal leaves,
and was stopped. Run a5 uses Brent-Kung trees instead (``hdmc_prefix_adder``,
two cells per bit) for the LMS and offset steps, the cancel sum and the three
inverse butterfly levels, with one adder per step whose operand and carry the
error sign picks. It added 196 um2 at synthesis. Placed, every stage met
800 ps with ideal clocks except the error sign into the LMS and offset adders
(-56.8 ps, 186 um from the slice). After the tree the flow reported 0 ps of
worst slack and 0 ps TNS, and the count found one failing endpoint, a scan
input at -7.7 ps. After global routing the flow's repair ended at -35.1 ps
on the E6 cancel sum (``g_slice[6].u_cancel.cancel_e6[2]``).

Run a7 added a Kogge-Stone tree for the E6 cancel sum, which has the
tightest stage, and two copies of each error-sign register beside the LMS
and offset adders, loaded at the same edge as cancel_e6.
Its branch balance first left one branch 114 ps late, where a move joined a
gate to a net whose other loads the wire model did not see. The hook now
undoes any move that leaves a branch further from the mean (12 moves, 2
undone), and the clock tree of run a7 was built again with it: branch means
345.5 to 389.0 ps at SS against an ungated mean of 349.6 ps. After the tree
the flow reported -13.4 ps (one endpoint), and after global routing its
repair ended at -11.5 ps with 7 endpoints under the 5 ps margin. Detailed
routing ended with no violation after 43.6 min at 8 threads in run a5, with
17.5 GB of peak memory, and run a7 took about as long beside it.

2 ECO stage
===========

The 1.2 ECO scripts stopped on both runs at their own report checks. In run
a5 the slew report of the slow corner listed 15 pins where STA counted 17,
and in run a7 the 1.0 slew script found its slow-corner report empty after
one swap while STA counted one pin over the limit at FF. Release 1.3 has its
own copies of both scripts (``release_1_3/eco.tcl``,
``release_1_3/eco_timing.tcl``) that read the report of both corners and
count its own violation lines, and a third setup step after the hold swaps.
Run a5 also showed its hold step cannot mend a port path: the first flop of
chain 7 took scan_in[7] without the input buffer, at -10.0 ps of hold in the
flow's view. In run a7 the port keeps its buffer.

In run a7 the stage swapped the drivers over 90% of the slew limit, and the
flow's view ended at +11.34 ps of setup and +8.04 ps of hold, with one pin at
FF still over 90% of the slew limit at a driver already SLVT::

    eco: round 2, 1 slew violators
    eco: place11445 is BUFx5_ASAP7_75t_SL already, left as it is
    worst slack max 11.34
    worst slack min 8.04

Run a7's ECO stage and sign-off were run by hand with the committed scripts
(``make release-1.3`` would have synthesized again, since an edit of
``tests/test.mk`` changed the inputs of the 1.3 source copy).
