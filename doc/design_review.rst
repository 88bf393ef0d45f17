====================
HDMC Design Review
====================

1 Findings
==========

The architecture of HDMC was reviewed before design work by reviewers who had
no part in it and had only the requirements and the architecture. Each finding
was shown with a failing case worked through the design. Findings R11 and R12
came from a second review of the revised table load and packet rules. Findings
R13 to R17 came from the review of the release 1.1 plan, an ECO on the
released 1.0 layout, and R18 to R22 from the review of the release 1.2 plan,
gated macro clocks and hold-buffer recovery in a new implementation. F1 to
F5 came from reading release 1.2, F8 from the sign-off of release 1.0.1, and R23 to R27 from the review of the
release 1.3 plan, the 1.25 GHz speed grade. The
architecture was then fixed as listed. The findings are listed in the following
table with the testbench run (``+test=NAME``) or the sign-off or flow item that
covers each.

+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason for none                   | Covered by                     |
+=========+==========================================+==========+==========================================+================================+
| R1      | A constant input keeps every vector in   | high     | The last four updates are held with      | forwarding: one bin streamed   |
|         | bin 67. Each vector reads at E3 and      |          | their bins in U, LW, H1 and H2, and each | with freeze clear, then frozen |
|         | writes at E8, so the next four read the  |          | update builds on the youngest of them    | and read back, with the step   |
|         | word before its update and overwrite it. |          | with the same bin, else on its own W     | count checked against the      |
|         | After 100 vectors the word has taken 20  |          | (HDMC Specification, section 4.4).       | update equation.               |
|         | steps, and a load with freeze clear is   |          |                                          | readback: later words          |
|         | lost the same way.                       |          |                                          | descend from a load.           |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2      | With smp_in_valid high in every cycle, a | high     | Each bank has its own row register. A    | workload with readbacks of     |
|         | readback waiting for a cycle without a   |          | readback is served by the idle bank, by  | both banks on an input that    |
|         | vector is never served, and the in-order |          | a vector of the same bin or by a gap,    | crosses zero and on a constant |
|         | command channel blocks.                  |          | and is answered 0x04 after 1,024 core    | input, at 1,000 vectors per    |
|         |                                          |          | cycles (HDMC Specification, section      | 1,000 cycles. readback.        |
|         |                                          |          | 6.2).                                    |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3      | A core reset alone in mid-traffic finds  | high     | Each clock-gate enable includes the      | core_reset and both_resets at  |
|         | every valid at 0 and every clock gate    |          | synchronized reset. An ungated flag sets | the minimum length in          |
|         | closed. The offsets and the previous X0  |          | D0 to 0 for the first valid vector after | mid-traffic with a vector in   |
|         | keep their values, so the first vector   |          | a reset.                                 | the first cycle after the      |
|         | after the reset is not passed unchanged  |          |                                          | reset. identity.               |
|         | and its D0 is stale.                     |          |                                          |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4      | With scan_en held at 1 no edge passes a  | high     | The flow SDC leaves scan_en and          | sign-off timing, mode shift,   |
|         | clock gate, and with it at 0 the SDFH    |          | test_mode free. Only the sign-off modes  | fast corner                    |
|         | scan-in checks are off. Either flow SDC  |          | hold them (HDMC Specification, section   |                                |
|         | leaves the scan hops without hold        |          | 7.4).                                    |                                |
|         | repair, and a hop between two gated      |          |                                          |                                |
|         | subtrees fails in mode shift at the fast |          |                                          |                                |
|         | corner.                                  |          |                                          |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5      | pkt_rst_n pulses after 6 of the 16       | medium   | Headers carry the code 0xA in bits 11 to | pkt_reset at each payload word |
|         | payload words of a load. The sender      |          | 8. A bad code or an unknown opcode gets  | of a load, then resumed.       |
|         | resumes with word 7, which parses as a   |          | a status and the parser discards words   | packet_errors with bin 200. No |
|         | register write. A load header with bin   |          | until pkt_rst_n. A bin above 127 gets    | register or table word may     |
|         | 200 writes bin 72.                       |          | status 0x03. After pkt_rst_n the parser  | change.                        |
|         |                                          |          | expects a header.                        |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6      | 25 to 30 mW on 144 x 96 um is 1.8 to 2.2 | high     | Bumps on a 50 um grid per rail, each     | sign-off ir                    |
|         | W/mm2. With one feed point per bump on a |          | modelled as the M9 strap points under a  |                                |
|         | 50 um pitch the drop scales to about     |          | 16 um pad (about 1.5%), with a VDD and a |                                |
|         | 3.05%, and to 3.5% over the table strip, |          | VSS bump column over the macro channels. | (run s2: 3.72% at 91 mW; run   |
|         | above the 3% limit.                      |          | At the measured 91 mW this read 3.72%,   | r5 study; run s3: 1.93%)       |
|         |                                          |          | so the M8 and M9 mesh was halved to      |                                |
|         |                                          |          | 5.4 um and two M5 pairs were centred on  |                                |
|         |                                          |          | the macro channel.                       |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7      | For a single tone each X[k] equals a X0  | high     | No change to the update rule, since no   | identity (freeze after         |
|         | + b D0, so the LMS drives the visited    |          | pairing avoids it. Freeze is set by      | reset). The reference model    |
|         | bins to y[k] = 0 and removes the tone    |          | reset, and adaptation runs only on the   | with a broadband input and     |
|         | with the mismatch.                       |          | broadband calibration signal of the      | with a clean tone.             |
|         |                                          |          | calibration sequencer and is frozen      |                                |
|         |                                          |          | during traffic (HDMC Specification,      |                                |
|         |                                          |          | section 5.4).                            |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8      | Component k holds bits 36(k-1) to 36k-1, | low      | The floorplan follows the actual layout. | placement run: longest W and U |
|         | so wd[2], wd[4] and wp[6] straddle two   |          | Odd components face the middle of a      | nets per column                |
|         | macro columns, and column 0 faced a band |          | macro pair and even components the gap   |                                |
|         | without multipliers.                     |          | between two pairs (HDMC Specification,   |                                |
|         |                                          |          | section 8.2).                            |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9      | An 18-bit offset of -40,000 read through | low      | Registers are 32 bits, read and written  | registers: an offset read      |
|         | one 16-bit word returned +25,536, and    |          | as two words taken or loaded at one core | while it adapts around zero,   |
|         | two separate reads of an adapting offset |          | edge (HDMC Interface, section 4.2).      | against the model. saturation. |
|         | could tear.                              |          |                                          |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10     | The parts of the cell estimate summed to | low      | The sum is corrected to 31,500 and the   | first synthesis cell count     |
|         | 30,000, not the 33,000 stated, and the   |          | planned size is set from the first       |                                |
|         | placed figure assumed more growth than   |          | synthesis with an explicit hold-buffer   |                                |
|         | the kit notes show.                      |          | allowance (HDMC Specification, section   |                                |
|         |                                          |          | 10.6).                                   |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R11     | A load meets the LMS update of the same  | high     | The load takes the place of the LMS      | readback: a load in            |
|         | bin in one cycle. The load is written in |          | update in U, so it is written like an    | mid-stream on the bin being    |
|         | place of the update, but the update      |          | update and enters the history. The       | streamed with freeze clear,    |
|         | stays in the history, so the next update |          | update of that vector is dropped and all | then read back. forwarding.    |
|         | of the bin builds on it and overwrites   |          | later updates build on the load (HDMC    |                                |
|         | the load.                                |          | Specification, section 6.1).             |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R12     | A load header with a bad bin is rejected | medium   | For a known opcode with a bad address or | packet_errors: a load with bin |
|         | at once, so its 16 payload words are     |          | bin, the full payload is consumed before | 200 whose payload words are    |
|         | parsed as headers and can execute as     |          | the one status 0x03. After a bad header  | valid headers. No register or  |
|         | commands.                                |          | code or an unknown opcode, every word is | table word may change.         |
|         |                                          |          | discarded until pkt_rst_n.               |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R13     | An enable register loaded at E6 sees     | medium   | No new pipeline register. The offset     | registers (release 1.1):       |
|         | freeze 0 when a CONTROL write of 0x1     |          | step enable is lms_valid_e6 and (not     | CONTROL writes of 0x1, 0x3,    |
|         | executes at E6, so the vector's offsets  |          | freeze or otrack) from register outputs  | 0x2 and 0x0 at each edge from  |
|         | step while its weight write at E7 sees   |          | at E7, and the weight write keeps        | E5 to E8 in a gapless stream,  |
|         | freeze 1 and is dropped. The vector uses |          | lms_valid_e6 and not freeze. The ECO     | each vector's step and write   |
|         | neither CONTROL value.                   |          | gives the offset registers' hold net a   | checked. bench, equiv and rtl  |
|         |                                          |          | new term, freeze and not otrack, clones  | of hdmc-release_1_1 (run e4).  |
|         |                                          |          | the two gates that the weight write      |                                |
|         |                                          |          | shares, and the weight branch keeps its  |                                |
|         |                                          |          | 1.0 gates (HDMC Specification, sections  |                                |
|         |                                          |          | 5.5 and 10.8).                           |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R14     | The plan hung otrack on a clock gate of  | medium   | otrack is an ungated SDFH on the         | registers (release 1.1): 0x3   |
|         | CONTROL, which does not exist. On a gate |          | core_clk leaf and scan enable of freeze, | written with no vector in      |
|         | enabled by a stage valid, a CONTROL      |          | with a hold mux on the CONTROL write and | flight and read back. equiv    |
|         | write of 0x3 with smp_in_valid low sets  |          | a synchronous reset to 0.                | and rtl of hdmc-release_1_1,   |
|         | freeze and loses otrack.                 |          |                                          | and the four-state run of the  |
|         |                                          |          |                                          | patched copy (run e4).         |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R15     | The own scan check reads the chain list  | high     | The ECO writes its own chain list with   | scan shift of the ECO netlist  |
|         | of 1.0 stitching. The ECO adds otrack to |          | otrack in place, and the ECO's scan      | against its own list, chain 2  |
|         | one chain, the trace finds one flop more |          | shift check runs against it. The check   | one flop longer (run e4). The  |
|         | than listed, and the check fails.        |          | script is unchanged.                     | same check on the same netlist |
|         |                                          |          |                                          | failed with the 1.0 list (run  |
|         |                                          |          |                                          | e3).                           |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R16     | A checkout without git history cannot    | medium   | rtl/, flow/, constraints/, design.json,  | make signoff from a clean      |
|         | rebuild an old commit, and an RTL edited |          | signoff/hdmc.toml and the 1.0 stages     | checkout, both configurations  |
|         | in place would be placed by CI but never |          | stay as they are. eco/ holds the patch,  | (run e4). CI runs lock,        |
|         | released, while the released layout is   |          | applied to build/release_1_1. The ECO    | design, bench, coverage and    |
|         | never checked.                           |          | configuration signoff/hdmc_eco.toml      | mutants of hdmc-release_1_1 on |
|         |                                          |          | includes the locked limits, a [frozen]   | the patched copy (run          |
|         |                                          |          | table and its own goals.                 | ci_clean_clone_8).             |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R17     | Release 1.0 recorded only a 16-digit     | low      | eco/release_1_0.sha256 holds the full    | make release-1.1-start in runs |
|         | prefix of the database digest, so a full |          | SHA-256 of the 1.0 database, and         | e3 and e4, each on a 1.0       |
|         | compare has nothing to compare with.     |          | flow/check_digest.sh compares the        | database rebuilt on the new    |
|         |                                          |          | rebuilt database with it before the ECO. | machine, digest equal. The     |
|         |                                          |          |                                          | check failed on a copy of the  |
|         |                                          |          |                                          | database with freeze moved by  |
|         |                                          |          |                                          | 0.054 um (run e1).             |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R18     | The plan put one stage-gate wrapper on   | high     | The macro gates have a wrapper of their  | make gate-drive (SS, TT, FF).  |
|         | each macro clock pin. Its ICGx1 gives    |          | own with an ICGx8DC_ASAP7_75t_L, 34.7 ps | make clock-branches on the     |
|         | about 186 ps of delay and 371 ps of slew |          | and 40.6 ps at SS on 25 fF, chosen from  | 1.2 sign-off database (run     |
|         | at SS on a 25 fF pin, so the macro is    |          | the candidates at three corners. A new   | g4): macro clock slew at most  |
|         | clocked over 100 ps late, and run r2     |          | clock-tree hook places each gate beside  | 34.7 ps at SS and 23.4 ps at   |
|         | showed where that ends: 616 macro pins   |          | its pin and feeds it from the stage      | TT, worst macro input hold     |
|         | failing hold and 7,393 hold buffers.     |          | gates' leaf net, as the 1.0 BUFx12 was   | +24.2 ps at FF, read path      |
|         |                                          |          | (HDMC Specification, sections 11.2 and   | +359.1 ps at SS; 64 hold       |
|         |                                          |          | 11.3).                                   | buffers on macro pins against  |
|         |                                          |          |                                          | 151 in 1.0. clocks and         |
|         |                                          |          |                                          | electrical of hdmc-release_1_2 |
|         |                                          |          |                                          | (runs g4 and e5).              |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R19     | The plan ordered hops so that few launch | medium   | After the tree each chain is ordered by  | make clock-branches (run g4):  |
|         | late and capture early, but the hold     |          | clock gate, later mean arrival first,    | 108 of 4,546 hops join two     |
|         | risk is a capture later than the launch  |          | then by leaf net, later first, and by    | gates (2,372 in 1.0), 16       |
|         | (run s7: 38 ps). The chains were also    |          | location within a leaf, from the         | capture over 10 ps late, 25    |
|         | stitched after global placement, before  |          | arrivals of the built tree (HDMC         | hold buffers on scan hops      |
|         | any arrival exists.                      |          | Specification, section 11.4).            | against 4,689 (make            |
|         |                                          |          |                                          | hold-count, runs r12_count and |
|         |                                          |          |                                          | g4). Scan shift against the    |
|         |                                          |          |                                          | 1.2 list passes and fails with |
|         |                                          |          |                                          | the 1.0 list (run g4).         |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R20     | Gathering each gate's flops would pull   | medium   | No flop is gathered. The 1.2 flow places | placement of run g4: the flops |
|         | three quarters of W 36 to 108 um from    |          | with the 1.0 settings, so every flop     | keep the 1.0 placement rules.  |
|         | their macros, and the read, bank select  |          | stays in its column or lane band. No     | Setup at SS passes in both     |
|         | and forwarding cycle fails.              |          | gate was split: the hold count did not   | modes (+8.4 ps func, +188.2 ps |
|         |                                          |          | call for it. The LMS gates whose flops   | shift) and the read path from  |
|         |                                          |          | span the columns keep an arrival spread  | the macros has +359.1 ps at SS |
|         |                                          |          | of up to 48 ps at FF (section 2).        | (runs g4 and e5).              |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R21     | Sign-off has no hold-buffer figure, so a | low      | The hold buffers are counted by a check  | signoff validate of            |
|         | goal on it cannot run, and the area      |          | of the project's own on the final        | signoff/hdmc_1_2.toml. make    |
|         | target depends on the hold buffers.      |          | database (make hold-count, at most       | hold-count: 6,114 on the 1.0   |
|         |                                          |          | 1,500). The count showed 6,114 hold      | database, failing as intended  |
|         |                                          |          | buffers in 1.0 where the repair log      | (run r12_count); 1,012 on the  |
|         |                                          |          | said 2,925, 77% on scan hops, so the     | 1.2 database (runs g4 and e5). |
|         |                                          |          | plan's assumption held and the hold and  |                                |
|         |                                          |          | area targets stand.                      |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R22     | CI's flow part took 8 min 52 s, and a    | low      | CI places 1.2 in place of 1.0, whose     | CI from a fresh clone with an  |
|         | 1.2 flow to placement beside that of 1.0 |          | stages the digest check fixes, and adds  | empty HOME: 12 parts passed in |
|         | takes CI well past its 20-minute aim.    |          | the proof and the function checks of the | 20 min 25 s on 7 CPUs (run     |
|         |                                          |          | 1.2 copy.                                | ci_clean_clone_10).            |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F1      | Run e5 was fast-forwarded across four    | high     | make signoff builds all four releases in | Run e6 (runs/r13_release.rst): |
|         | commits while it ran, so no single run   |          | two lanes from one checkout, so one      | one uninterrupted make signoff |
|         | built the release commit of 1.2 from a   |          | uninterrupted run at the release commit  | from a clean clone of c9e1fff. |
|         | clean checkout.                          |          | covers 1.0 to 1.3.                       | SIGNOFF PASS for 1.0, 1.1 and  |
|         |                                          |          |                                          | 1.2 with their digests and own |
|         |                                          |          |                                          | checks. The 1.3 synthesis now  |
|         |                                          |          |                                          | repeats (runs f2 and f3,       |
|         |                                          |          |                                          | runs/r14_release.rst), but no  |
|         |                                          |          |                                          | release run has covered the    |
|         |                                          |          |                                          | 1.3 commit. Open for 1.3.      |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F2      | The gated branches spread 59.5 ps at SS  | high     | U and LW have one gate pair per macro    | Run a7, make                   |
|         | in 1.2, and the LMS gates 45.6 and 49.9  |          | column. After the tree each branch off   | clock-branches-1.3: branch     |
|         | ps within themselves, against 800 ps.    |          | the ungated registers' mean is moved     | means spread 39.9 ps at SS and |
|         |                                          |          | along the tree or delayed, and a move    | 22.3 ps at FF, registers 51.0  |
|         |                                          |          | that makes it worse is undone (HDMC      | ps at SS (1.2: 69.3). Open:    |
|         |                                          |          | Specification, section 12.3).            | not yet balanced.              |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F3      | The column-3 macro clock pins arrived    | medium   | Cause: each macro gate took the nearest  | Run a7, make                   |
|         | about 110 ps after those of columns 0 to |          | leaf of the gate tree, and near column 3 | clock-branches-1.3: pins at    |
|         | 2 (SS), unexplained.                     |          | that leaf ended a long branch. Each gate | 207 to 280 ps at SS, column 3  |
|         |                                          |          | now takes the leaf that reaches its pin  | last; read path +354.9 ps,     |
|         |                                          |          | first.                                   | macro input hold +14.8 ps at   |
|         |                                          |          |                                          | FF.                            |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F4      | The 1.1 and 1.2 ECOs took the clock      | medium   | Cause: OpenROAD's detailed router drops  | Router pass on the unchanged   |
|         | trunks' double-spacing rule off after    |          | the TAPER mark of ruled nets that it     | 1.2 database: 437 violations,  |
|         | 483 router violations, cause unknown.    |          | reads back, so pin-end pieces that the   | all at TAPER pieces (excerpt   |
|         |                                          |          | first route spaced by default (18 to 35  | r13_trunk_rule.txt in          |
|         |                                          |          | nm from the rails) break the 36 nm rule. | runs/excerpts);                |
|         |                                          |          | The 1.3 route blocks the east margin.    | route_post.tcl. Run k1: rule   |
|         |                                          |          | Its ECO takes the rule off the trunks    | set after pin_access, a net    |
|         |                                          |          | for a reroute and gives it to the routed | routed afresh ran 24 nm from a |
|         |                                          |          | nets, set before pin_access (set after   | trunk on M4 and the gap check  |
|         |                                          |          | it, the router ignored it), and checks   | failed. Run k2: rule before    |
|         |                                          |          | the gap from each new wire to the        | pin_access, nearest gap 54 nm  |
|         |                                          |          | trunks.                                  | on M3, rule kept on the trunks |
|         |                                          |          |                                          | (runs/r15_clock.rst).          |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F5      | The 1.2 order by arrival left scan hops  | medium   | Gates within 10 ps of the latest are     | Clock-tree log of run a7: 1 to |
|         | up to 113 um long, 0.3199 ns of slew     |          | taken by distance, and a flop at the end | 19 hops a chain over 40 um     |
|         | before the ECO and 5.3 ps of hold at FF. |          | of a hop over 40 um moves to the         | remain, up to 153 um. Open.    |
|         |                                          |          | cheapest place within the bound and the  |                                |
|         |                                          |          | arrival tolerance.                       |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F6      | Run f3 failed the 60 ps clock slew limit | high     | The 1.3 ECO moves a register clock pin   | Run k2: one pin moved (20.4 um |
|         | at TT on one register,                   |          | more than 40 um from its leaf buffer,    | from its new leaf buffer);     |
|         | u_table.weights_e4[107] (63.8 ps), which |          | and over twice as far as that leaf's     | clocks PASS, worst clock slew  |
|         | the tree builder had hung on a leaf 73.8 |          | other loads, to the nearest leaf of the  | 57.5 ps at TT on another pin;  |
|         | um away, whose other loads lie within 17 |          | same clock at the same depth, and routes | setup and hold met             |
|         | um of its buffer.                        |          | both leaves (HDMC Specification, section | (runs/r15_clock.rst).          |
|         |                                          |          | 12.3).                                   |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F7      | The first sign-off of run k2 failed      | high     | Cause: the ECO route step extracted the  | Run k2 completed with the      |
|         | routing, drc and lvs: 14,053 min-area    |          | design before writing it, and            | database written before        |
|         | markers on M2, V1 enclosure, corner      |          | extract_parasitics drops the router's    | extraction: routing, drc and   |
|         | spacing, and 7 M2 ends missing from the  |          | patches and rewrites the wires as joined | lvs PASS, SIGNOFF PASS. The    |
|         | GDS.                                     |          | paths, some ending 3 nm beyond the point | merge-log check fails on the   |
|         |                                          |          | before with no extension, which          | first k2 log                   |
|         |                                          |          | KLayout's DEF reader cuts short. The     | (runs/r15_clock.rst).          |
|         |                                          |          | route step now writes the database       |                                |
|         |                                          |          | before the extraction, and the make rule |                                |
|         |                                          |          | fails while the GDS merge log shows a    |                                |
|         |                                          |          | joined short-edged path.                 |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| F8      | The first sign-off of 1.0.1 (run x4)     | high     | The ECO starts a new cell that drives a  | Run x5: slack PASS on 1.0.1    |
|         | failed setup at SS by 5.9 ps on the path |          | register or clock gate on that cell, and | (+8.8 ps), 1.1.1 and 1.2.1     |
|         | into the new AND of readback_pending_q,  |          | repairs setup to 20 ps, since the split  | (runs/x1_crossing_eco.rst).    |
|         | which the ECO had started at the mean of |          | old nets keep their signed-off           |                                |
|         | its nets' pins, 25 um from the flop. Its |          | extraction in its timing.                |                                |
|         | own timing had read +8.8 ps.             |          |                                          |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R23     | With 830 ps after three attempts, the    | high     | The SDCs stay at 800 ps and a miss would | The period figure of           |
|         | plan signed off a slower part as 1.3.    |          | stand in signoff/pending as SIGNOFF      | report.json (0.8) and the      |
|         |                                          |          | OPEN. No slower period is signed off.    | verdict of                     |
|         |                                          |          |                                          | signoff/hdmc_1_3.toml.         |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R24     | Only the sign-off SDC moved to 800 ps,   | high     | SDC_FILE, HDMC_FLOW_SDC and              | Synthesis log ('Setting clock  |
|         | so synthesis, repair and the ECO aimed   |          | ABC_CLOCK_PERIOD_IN_PS = 800 in          | period to 800'), tree, route   |
|         | at 889 ps.                               |          | release_1_3/config.mk.                   | and ECO logs of runs a5 and    |
|         |                                          |          |                                          | a7; count-1.3.                 |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R25     | The offset loop has no history select to | medium   | 2^ostep and its mask are registers       | Count of runs a5 and a7 at     |
|         | move, and both its halves miss at 800    |          | loaded at the OSTEP write, the           | placement and tree; bench at   |
|         | ps.                                      |          | saturation comes from the mask, one      | 889 ps and the proof against   |
|         |                                          |          | prefix adder forms the step, and the     | 1.2.                           |
|         |                                          |          | error sign has a copy beside it. The     |                                |
|         |                                          |          | offset row stays in the E6 carry-save    |                                |
|         |                                          |          | level, so no write moves.                |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R26     | Three releases side by side were not     | medium   | make signoff builds in two lanes on CPUs | Run e6: 3 h 47 min in the two  |
|         | budgeted in CPUs or memory.              |          | 0 to 6 and 7 to 14, at most two detailed | lanes; detailed routes 52.6    |
|         |                                          |          | routes at once. One 1.3 route at 8       | min and 19.4 GB (1.0, 12       |
|         |                                          |          | threads took 43.6 min with 17.5 GB of    | threads), 37.8 min and 17.3 GB |
|         |                                          |          | peak memory (run a5).                    | (1.2), 35.6 min and 17.7 GB    |
|         |                                          |          |                                          | (1.3, 8 threads); at most two  |
|         |                                          |          |                                          | large processes at once, about |
|         |                                          |          |                                          | 37 GB. Closed.                 |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R27     | CI would pass its time aim without       | low      | The 1.3 checks run in a lane of their    | CI from a fresh clone with an  |
|         | saying so.                               |          | own and the proof in CI is capped at 420 | empty HOME (run                |
|         |                                          |          | s at 5 cycles; with 7 CPUs the lanes     | ci_clean_clone_13).            |
|         |                                          |          | share them, and CI takes about 35 min.   |                                |
+---------+------------------------------------------+----------+------------------------------------------+--------------------------------+


2 Weaknesses found later
========================

The following weaknesses were found by running the design and are not fixed.
They are listed in the following table with the run that showed them.

+---------------------------------------------+------------------------------------------+----------------------------------+
| Weakness                                    | Effect                                   | Shown by                         |
+=============================================+==========================================+==================================+
| The broadband calibration corrects the      | Over the mismatch draws of seeds 1 to    | run m3_adaptation,               |
| offsets but not the gain and skew mismatch  | 500 (run m3_adaptation), 1,048,576       | ``model/adaptation.py`` by       |
| in general. The weights that minimise the   | training vectors lowered the offset      | ``runs/m3_spread.py`` (seeds 1   |
| residual are biased, because X0 itself      | spurs of a frozen test tone by 2.4 to    | to 500, three test tones)        |
| carries the mismatch.                       | 24.7 dB. In that run its gain and skew   |                                  |
|                                             | image spurs changed by -8.6 to +4.6 dB   |                                  |
|                                             | for a tone of 180 LSB and by -8.6 to     |                                  |
|                                             | +13.0 dB for tones of 100 LSB, falling   |                                  |
|                                             | for some draws and tones and rising for  |                                  |
|                                             | others.                                  |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| Three mutants survive the bench: the reset  | None at the ports. Each changes only a   | runs b1_bench and s7_record,     |
| value of u_table.stream_select_q, the       | register that is loaded again before any | ``mutants`` (survivors 5, 12 and |
| core_reset term of the align clock-gate     | value from it reaches a port, as section | 108)                             |
| enable, and a data_shift of the packet unit | 2.1 shows for each.                      |                                  |
| on a header word after a register write.    |                                          |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The north and south ends of the pin-edge    | Some area of the west edge is unused, so | r3_main and r4_no_band placement |
| band stay nearly empty.                     | the core is a little larger than the     | density                          |
|                                             | logic needs.                             |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The packet ISSUE state waits for an earlier | The capture run (``+test=capture``,      | runs b1_bench and s7_record,     |
| answer only after a pkt_rst_n pulse shorter | test_mode = 1 and scan_en = 0) now       | ``coverage``                     |
| than the minimum length (HDMC               | covers both, and all lines (464 of 464)  |                                  |
| Specification, section 7.3). Run t1_bench   | and branches (184 of 184) are covered.   |                                  |
| covered neither this branch nor             | The wait lasts one pkt_clk cycle.        |                                  |
| test_mode = 1, and reached 98.9% of         | Without it the WAIT state already sees   |                                  |
| branches (182 of 184).                      | the acknowledge cleared and waits for    |                                  |
|                                             | the real answer, so a copy of the parser |                                  |
|                                             | without the wait passed the capture run  |                                  |
|                                             | too.                                     |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| In release 1.0 the scan enable of u_ifwht   | 0 pins over the limit, with 7 ps to      | run s7_record, ``electrical``;   |
| has the worst slew of the block, 0.3129 ns  | spare. The 1.0 ECO stage swaps drivers   | run e3 for 1.1                   |
| at FF at corrected_e8[69]/SE against the    | only for a miss at SS, so a miss at FF   |                                  |
| Liberty limit of 0.32 ns.                   | alone would pass it by. Release 1.1      |                                  |
|                                             | splits the net (r11_slew_1, 36 of 73     |                                  |
|                                             | loads): worst slew 0.2468 ns at FF and   |                                  |
|                                             | 0.2661 ns at SS (run e3).                |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| Sign-off allows at most 12 bench runs, so   | The packet-clock phase of seed 2 is no   | run b1_bench (13 runs refused)   |
| the second random run (seed 2) gave way to  | longer run. Its 10 rounds were added to  |                                  |
| the capture run.                            | the seed-1 run, and mutant 97, which     |                                  |
|                                             | only seed 2 caught, is caught by the     |                                  |
|                                             | readback run.                            |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The copied gate r11_49107 (OAI22x1, of the  | The 1.0 path from offset_q[2][8] to      | runs e3 and e4, views            |
| copied cones of the core answer word, the   | g_slice[2] cancel_e6[8] lost 18.5 ps at  | timing_func_ss.rpt of 1.0 and    |
| only ones that read the offsets) loads      | SS in func mode (21.96 to 3.43 ps) and   | 1.1                              |
| u_config.offset_q[2][8]/QN, 10 um from the  | is now the worst setup path of 1.1. The  |                                  |
| flop.                                       | isolation step acts only on paths that   |                                  |
|                                             | miss, so it left this one.               |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The ECO takes the double-spacing rule off   | The 1.0 trunk wires stay as routed, but  | runs e2 and e3,                  |
| the 128 clock nets before its incremental   | the 1.1 database carries no rule on      | eco/eco_1_1_route.tcl            |
| route.                                      | them, so a later ECO route may reroute a |                                  |
|                                             | trunk at single spacing.                 |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The isolation buffers are chosen from the   | A 1.0 path slowed by a new load that     | eco/eco_1_1_route.tcl            |
| flow's own extraction of the routed ECO,    | meets at that point but misses after the |                                  |
| with the flow SDC, before the second        | second route would not be buffered. In   |                                  |
| detailed route.                             | runs e3 and e4 sign-off found none.      |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| Release 1.2 has no step that balances the   | The spread of the branch means rose from | make clock-branches, runs        |
| gated branches. The tree builder's          | 23.4 to 33.7 ps at FF and port skew at   | r12_count and g4; sign-off       |
| -balance_levels is obsolete in the          | SS from 21.0 to 35.1 ps (limit 44.5).    | ``clocks`` (run g4)              |
| installed OpenROAD, and no gate was split   | u_lms.u_gate_last and u_gate_update      |                                  |
| per column.                                 | spread 44 and 48 ps across the columns,  |                                  |
|                                             | and most of the 831 hold buffers between |                                  |
|                                             | two branches serve their copies.         |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The 1.2 scan hops are repaired to 10 ps of  | The scan hops keep 5.3 ps of hold at FF  | sign-off ``slack`` of runs g2    |
| hold in the flow, and routing takes up to   | after the ECO's three swaps to RVT       | and g4                           |
| 10 ps from them.                            | (13.2 ps in 1.0).                        |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The 1.2 scan order moves between leaf nets  | Some hops are long: one of 113 um drove  | sign-off ``electrical`` of runs  |
| by arrival, not by distance.                | 0.3199 ns at SS until the ECO swapped    | g3 and g4                        |
|                                             | its flop to SLVT (0.3054 ns worst after  |                                  |
|                                             | it). The total scan wire was not         |                                  |
|                                             | measured.                                |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| REVISION reads 0x0000_0101 in 1.1 and 1.2,  | Software cannot tell the releases apart  | HDMC Interface, section 4.1      |
| since 1.2 may change no register.           | by reading the block.                    |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The resizer's message RSZ-0032 resets its   | The flow logs of 1.0 gave 2,925 hold     | run r12_count, section 2         |
| count after a rolled-back insertion.        | buffers where the database holds 6,114;  |                                  |
|                                             | make hold-count gives the count.         |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The 1.2 database is not byte-repeatable.    | Runs g4 and e5 and a third global route  | runs g4, g5 and e5               |
| From global route on, two builds of the     | of the same tree gave databases that     |                                  |
| same inputs differ in a few hundred bytes   | differ, so the digest of 1.2 is taken of |                                  |
| of internal order. The cause was not found. | the DEF written from the database, which |                                  |
|                                             | was byte-equal, as was the GDS.          |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The 1.2 ECO stage takes the clock trunks'   | The 1.2 database carries no such rule    | release_1_2/eco_margin.tcl,      |
| double-spacing rule off before it routes    | for a later ECO, as in 1.1.              | runs g5 and e5                   |
| the nets that crossed the core's east edge. |                                          |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| In releases 1.0 to 1.2 the readback word is | A readback is answered OK with a word of | testbench run                    |
| reloaded at every core edge of a core       | zeros, or of another row of the bank,    | core_reset_readback (runs c1 and |
| reset. A reset that acts after the          | when the reset pin falls 3.4 to 5.0      | c2, runs/r14_crossing.rst);      |
| acknowledge toggle and before the pkt side  | pkt_clk cycles after the header.         | fault core_reset_word of the     |
| samples the word replaces it.               | Releases 1.3, 1.0.1, 1.1.1 and 1.2.1     | 1.0.1 to 1.2.1 configurations    |
|                                             | load the word only at a capture, and     | (runs x2 and x5)                 |
|                                             | 1.0.1 to 1.2.1 take the places of 1.0 to |                                  |
|                                             | 1.2.                                     |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| In releases 1.0 to 1.2 a pkt reset does not | The next command waits until the         | testbench run pkt_reset_readback |
| drop a readback that waits for its serving  | readback is served or times out, up to   | (runs c1 and c2); fault          |
| edge, and the crossing stays busy with it.  | 1,024 core cycles, and a timeout sets    | pkt_reset_wait of the 1.0.1 to   |
|                                             | STATUS bit 2. Releases 1.3, 1.0.1, 1.1.1 | 1.2.1 configurations (runs x2    |
|                                             | and 1.2.1 drop it and end the command at | and x5)                          |
|                                             | the reset.                               |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| On a core reset the pkt side must see the   | The sign-off crossings check does not    | reading hdmc_packet.sv and       |
| reset through its synchronizer no later     | judge this reconvergence of two          | hdmc_cross_core.sv               |
| than the acknowledge toggle falls, one core | synchronized signals. It holds while the |                                  |
| edge after the reset. Otherwise a waiting   | two paths into the pkt_clk synchronizers |                                  |
| command with its request toggle at 0 is     | differ by less than one core cycle.      |                                  |
| taken as answered.                          |                                          |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| In 1.3 the column-2 and column-3 macro      | Sign-off's clock slew covers register    | A TT timing session by hand on   |
| gates (ICGx8DC) hang on                     | and macro clock pins, which pass. The    | the run k2 database and SPEF;    |
| clknet_leaf_8_core_clk up to 87 um from its | gates' outputs read at most 32.6 ps at   | not a committed check.           |
| buffer, and their clock inputs read 177 to  | TT, but their delay at such an input     |                                  |
| 231 ps of slew at TT.                       | edge was not compared with section 11.2  |                                  |
|                                             | of the specification, which took a 30 ps |                                  |
|                                             | edge.                                    |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+
| The ECO of 1.0.1 to 1.2.1 repairs hold on   | New paths keep less hold margin than the | crossing_eco/eco.tcl and         |
| its new paths to zero slack, and routes     | flow's 20 ps, and a neighbour that the   | route.tcl, run x5                |
| with the trunks' double-spacing rule moved  | router rips up and routes again (up to   |                                  |
| from the trunks to the changed nets.        | 227 in 1.0.1) is held only to the kit's  |                                  |
|                                             | spacing from a trunk. Sign-off passed on |                                  |
|                                             | all three.                               |                                  |
+---------------------------------------------+------------------------------------------+----------------------------------+

2.1 Surviving mutants
---------------------

The three survivors of the sign-off mutants check are listed in the following
table with the load or assignment that overwrites the changed register before
any value from it reaches a port. None of the reasons fails, so no test was
added for them.

+--------+----------------------------------+-------------------------------------------------------------------------------+
| Mutant | Change                           | Why no port differs                                                           |
+========+==================================+===============================================================================+
| 5      | The reset branch of              | stream_select_q takes its reset value only at edges with core_reset high,     |
|        | u_table.stream_select_q sets bit | through clock_e3, which the reset opens. At those edges W (weights_e4_q) then |
|        | 0 (hdmc_table.sv, line 375).     | takes the bank 0 read data instead of zero, and the cancel slices and the LMS |
|        |                                  | E5 and E6 registers take values formed from it. None of them reaches a port,  |
|        |                                  | because smp_out_data and smp_out_valid are reset, base_select_q is reset to   |
|        |                                  | zero and U, LW, H1 and H2 are invalid. After the reset, W is loaded only at   |
|        |                                  | the E4 edge of a valid vector (gate enable stream_valid_e3_q), and at the E3  |
|        |                                  | edge of that vector stream_select_q has already taken stream_select_next      |
|        |                                  | (gate enable stream_valid_e2_q). Every W that a valid vector uses therefore   |
|        |                                  | carries the select of its own E3 edge. The readback register has its own      |
|        |                                  | select, readback_select_q.                                                    |
+--------+----------------------------------+-------------------------------------------------------------------------------+
| 12     | The core_reset term of the       | Outside reset, sample_e0 then loads in every cycle, also when smp_in_valid is |
|        | u_align.u_gate_e0 enable is      | low, and during reset only with smp_in_valid. sample_e0 has no reset and is   |
|        | inverted, so the enable is       | read only by level2_e1 of the forward transform, whose gate opens on valid_e0 |
|        | smp_in_valid or not core_reset   | or core_reset. valid_e0 is smp_in_valid registered at the same edge as        |
|        | (hdmc_align.sv, line 19).        | sample_e0, and at that edge both enables are high, so every vector that       |
|        |                                  | enters E1 with valid_e0 set carries the same samples. Words taken during the  |
|        |                                  | reset enter only stage registers that every valid vector loads again at its   |
|        |                                  | own stage edge, and the output register is reset.                             |
+--------+----------------------------------+-------------------------------------------------------------------------------+
| 108    | 'state_q == STATE_PAYLOAD' is    | data_q then also shifts in each word taken in STATE_HEADER or STATE_DISCARD   |
|        | stuck at 1 in                    | while opcode_q still holds a register write, which is the header that follows |
|        | u_packet.data_shift              | a write. data_q is read only as reg_write_data, in the reg_write_q cycle of a |
|        | (hdmc_packet.sv, line 298).      | write on the core side, and through cmd_out_data at send_data of a register   |
|        |                                  | read. Before a write is issued, both of its payload words are shifted in      |
|        |                                  | STATE_PAYLOAD and push the header word out. A read replaces data_q with       |
|        |                                  | answer_data (data_capture in STATE_WAIT) before its first send_data. A        |
|        |                                  | command cut by a reset is never issued, and the parser takes no word in       |
|        |                                  | STATE_ISSUE, STATE_WAIT or STATE_RESPOND, so data_q is steady while the core  |
|        |                                  | reads it.                                                                     |
+--------+----------------------------------+-------------------------------------------------------------------------------+
