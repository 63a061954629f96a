.. ---------------------------------------------------------------------------
.. design_review.rst    Review cases against the Kendal-PFB plan
.. ---------------------------------------------------------------------------

==========================
Kendal-PFB design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show, each with its failing case (rows DR-1 to
DR-9). A second set of cases came later, from a review of the revised plan
(rows SR-1 to SR-6), and a third from a review of the reset retiming in the
lanes and the placement of the SRAM capture registers (rows RR-1 to RR-6). A
fourth set comes from a review of the clock gates that release 1.2 adds to the
top (plan, section 10.4), made from the requirements, the plan and the list
of changes alone (rows PR-1 to PR-6), and a fifth from a review, made in the
same way, of the clock gates that release 1.3 adds to the lane and the top
(rows PR-7 to PR-14). A sixth set comes from a review of release 1.4's
row-write fix, made from the requirements, the plan, interface section 6.3
and the RTL patch alone (rows ER-1 to ER-8). A seventh set comes from a
review of the 130 MHz speed grade of release 2.0, made from the
requirements, the plan's changed sections, the RTL diff and the constraints
diff alone (rows GR-1 to GR-10). An eighth set comes from a review of
release 2.1's fill, capture mode, hand-off constraints and testbench, made
from the requirements, the plan's changed sections, the constraints diff and
the testbench diff, which found no testbench check weakened (rows FR-1 to
FR-12). Each of the first three sets held for the
plan as it then stood, and the plan was fixed. The cases of the fourth,
fifth and sixth sets were then checked against the RTL, and those of the
seventh against the layouts of run 52. Sections refer to Kendal-PFB plan unless another document is named,
and the runs named are those of the testbench and of the flow. The cases are
listed below.

+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ID     | Failing case                                 | Severity | Fix or reason for none                       | Test or run                    |
+========+==============================================+==========+==============================================+================================+
| DR-1   | The coefficient bank (784.48 um wide, Metal1 | high     | The bank moved to the south edge with its    | Lane placement and global      |
|        | to Metal4 blocked, Metal5 taken by straps)   |          | own coefficient band, and checksum and       | route without overflow, with   |
|        | lay between the interface and MAC bands of   |          | energy moved into the MAC band. Buses cross  | the congestion map in the run  |
|        | an 835 um lane. About 50 um and 210 tracks   |          | only the delay lines, which leave 118.99 um  | record                         |
|        | were left beside it for 196 to 288 nets.     |          | beside them at the frozen outline (8.5).     |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-2   | An upset or a stuck bit in one delay-line    | high     | A third computation after a mismatch and a   | vote run (persistent           |
|        | word, or a double error in one bank row,     |          | vote of two out of three, fault counts       | single-branch fault, one-frame |
|        | corrupts one branch on one lane. Each frame  |          | against VOTE_LIMIT, unfreeze after           | upset, bank row with two       |
|        | shows one mismatching pair and no vote, and  |          | CLEAN_FRAMES or on UNFREEZE, and a (30,24)   | flipped bits), rollover run    |
|        | the frozen map had no way out.               |          | code on delay-line words (sections 3.1, 4.5, |                                |
|        |                                              |          | 5.3).                                        |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-3   | The CRC was taken over the full-precision    | high     | The CRC is taken over the rounded result     | mismatch run with injection    |
|        | accumulators. A stuck bit after rounding, in |          | register and recomputed in the top for each  | targets 0 and 1, each raising  |
|        | the result register or on the way to the     |          | primary (section 5.1).                       | alarm_mismatch within 6        |
|        | reorder buffer reached the FFT with matching |          |                                              | cycles, mutants in the         |
|        | checksums.                                   |          |                                              | rounding stage                 |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-4   | An output frame depends on 8 input frames. A | high     | Energies are summed over a window, the input | energy run with a 6 dB input   |
|        | 6 dB step of input power put every lane 4    |          | window is delayed by the group delay, a lane | step (no vote) and with an     |
|        | times out of tolerance for 3 to 4 frames,    |          | loses a vote only when it is out alone, and  | energy fault on one lane (that |
|        | and one frame of noise varies by about 25%,  |          | all lanes out raise alarm_energy without a   | lane voted)                    |
|        | which would vote healthy lanes out.          |          | vote (section 5.4).                          |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-5   | Groups 14 and 15 of a frame ran in slot      | medium   | The sequencer runs on, and a slot waits only | pause run (all 64 branches of  |
|        | times 0 and 1 of the next, whose timer       |          | for the groups it reads (section 4.3).       | a complete frame leave during  |
|        | waited for the next frame's branch 0. A      |          |                                              | a pause), and a disable after  |
|        | pause held back 8 branches, and a stop or a  |          |                                              | a frame                        |
|        | disable lost them.                           |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-6   | 14,000 cells at 25 um2 and 394,481 um2 of    | medium   | Both utilizations are defined, the estimate  | Floorplan check script (both   |
|        | macros in an 835 x 1,360 um lane give 66%,   |          | is 3,740 x 1,870 um with 908 x 1,578 um      | utilizations, spine height,    |
|        | not 52%. Counting channels and margins as    |          | lanes, and the spine holds the keep-out and  | FFT pin band) at each          |
|        | top area made the spine lower than the 250   |          | the FFT pin band. A top below 52% is listed  | placement and at RTL freeze    |
|        | um keep-out.                                 |          | as a miss (sections 8.1, 8.2).               |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-7   | Sign-off allows 1.5 times the cell setting,  | medium   | None to the limits. They are ceilings,       | Cell counts of the first       |
|        | so limits of 28,000 and 30,000 pass a lane   |          | because synthesis settings alone move the    | synthesis in the runs table,   |
|        | of 42,000 cells.                             |          | count by half. The planned sizes stand in    | against the planned sizes      |
|        |                                              |          | the plan and the 52% outline holds the real  |                                |
|        |                                              |          | size (section 2.4).                          |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-8   | The SRAM data and mask pins need about 1.03  | low      | Both figures are given, and hold repair is   | Hold slack into each SRAM      |
|        | to 1.05 ns of hold at the slow corner (0.34  |          | sized for them (section 3.3).                | input at both corners in the   |
|        | to 0.41 ns at the fast corner), more than    |          |                                              | sign-off timing reports        |
|        | the 0.85 ns quoted.                          |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| DR-9   | The keep-out lies in the spine, so the       | low      | The hot spot is named (section 8.7).         | EM script at 1.25 times the    |
|        | region fed through fewer straps is the east  |          |                                              | workload current, listing the  |
|        | end of the spine and the north end of the    |          |                                              | worst segments and vias with   |
|        | east lane, not the east lane as a whole.     |          |                                              | their location                 |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| SR-1   | A long FFT stall mixed two frames in the     | high     | A frame gets a buffer before its first       | backpressure run               |
|        | reorder buffer, and no rule covered a full   |          | result. When none is free the whole frame is |                                |
|        | buffer.                                      |          | dropped, counted and flagged in              |                                |
|        |                                              |          | STATUS.DROPPED (Kendal-PFB interface,        |                                |
|        |                                              |          | section 4).                                  |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| SR-2   | The energy check compared each lane with the | high     | The input energy is summed per lane over the | Reference-model test of the    |
|        | total input energy times its share. Carriers |          | samples of that lane's primary branches      | carrier case, energy run       |
|        | on the channel grid, A on the branches of    |          | (section 5.4).                               |                                |
|        | lanes 1 to 3 and A/2 on those of lane 0, put |          |                                              |                                |
|        | lane 0 69% low.                              |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| SR-3   | With the double slot at slot time 1, one     | medium   | The rotation skips slot time 1, three-lane   | Model check of the schedule at |
|        | slot read group 15 of one frame and group 0  |          | wide slots start at slot time 2 or later,    | each rotation position, pause  |
|        | of the next, and a stopped input held back   |          | and all pipes wait together (sections 4.2 to | run                            |
|        | the last groups of a complete frame.         |          | 4.4).                                        |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| SR-4   | A reset of one domain during a register      | high     | Four-phase handshake with the request        | resets run                     |
|        | access could hang the ring or make a false   |          | payload held in registers without reset. The |                                |
|        | write. The crossing used a toggle handshake, |          | core reset reaches the ring domain through a |                                |
|        | and no minimum reset length was given.       |          | reset synchronizer and ends the access with  |                                |
|        |                                              |          | status 1. Resets last at least 4 ring_clk    |                                |
|        |                                              |          | cycles (section 7.2).                        |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| SR-5   | An asynchronous reset could change the       | medium   | The golden-store inputs come from registers  | resets run (coefficients still |
|        | golden-store pins in the middle of an        |          | without reset, accesses are stopped          | right after a core reset       |
|        | access.                                      |          | synchronously, and the store is kept through | during scrubbing)              |
|        |                                              |          | reset (section 3.3).                         |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| SR-6   | Upsets accumulated in the golden store, and  | high     | Corrected words are written back during      | ring run, with single and      |
|        | a double error was re-encoded into all banks |          | scrubbing. An uncorrectable word is not      | double errors planted in the   |
|        | as a valid row, where the duplicates agree   |          | written to the banks and raises alarm_ecc    | golden store through GOLD_FLIP |
|        | on it.                                       |          | and GOLD_ERROR until it is rewritten         |                                |
|        |                                              |          | (section 4.6). GOLD_FLIP plants errors from  |                                |
|        |                                              |          | the ring (Kendal-PFB interface, 6.2).        |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| RR-1   | Read as one row of registers, the bank's 64  | medium   | The placement takes the next row out where a | Floorplan check: 32.6 um in    |
|        | outputs at 11.24 um and the golden store's   |          | place is taken, so the registers of adjacent | the lane, 25.3 um in the top   |
|        | at the same pitch cannot each sit within 40  |          | pins stack in two rows. The plan states it   | (run 18); test-check-floorplan |
|        | um of their pins with 16.80 um scan flops:   |          | (section 8.5).                               | fails on a register 860 um     |
|        | the outer bank registers would lie 86 um or  |          |                                              | away                           |
|        | more away.                                   |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| RR-2   | The core reset asserts asynchronously and    | medium   | Not fixed in the design. The interface       | scrub run (without delays: all |
|        | reaches the four lanes at different times. A |          | states it, and the next pass rewrites the    | lanes or none); make           |
|        | reset that falls near the write edge of an   |          | row before STATUS.SCRUB_DONE is set, which   | reset-skew on the routed       |
|        | idle scrub row can leave the row written in  |          | software waits for before it enables the     | netlists, with the reset       |
|        | some lanes only.                             |          | filter (interface, sections 6.2 and 7).      | delayed 0.2 to 1.0 ns a lane:  |
|        |                                              |          |                                              | row split 2 and 2, rewritten   |
|        |                                              |          |                                              | before SCRUB_DONE (run 25)     |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| RR-3   | Software could set CTRL.ENABLE about 70      | medium   | The interface requires STATUS.SCRUB_DONE and | The bench's start-up waits for |
|        | cycles after the last GOLD_DATA write,       |          | two SCRUB_COUNT steps since the last         | STATUS.SCRUB_DONE after its    |
|        | before the banks held the new words, and the |          | GOLD_DATA write before ENABLE (section 6.2). | load and reset; no run enables |
|        | lanes' duplicates would disagree from frame  |          |                                              | early on purpose               |
|        | 7.                                           |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| RR-4   | The plan held every lane port within 50 um   | low      | rst_n is named as the exception and its path | Lane recovery slack +2.8 ns at |
|        | of a register on both sides, but rst_n runs  |          | is timed within the same half-period budget  | rst_n (run 18), flat timing    |
|        | from one synchronizer to all four lanes.     |          | (section 9.2).                               | (run 18)                       |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| RR-5   | "Each lane input is registered once at the   | low      | The exceptions are listed (section 6.2).     | scan shift through all 20      |
|        | pin" also covered clk and the scan inputs,   |          |                                              | chains (run 18)                |
|        | and a registered scan_mode would break the   |          |                                              |                                |
|        | chains.                                      |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| RR-6   | Leaving scan mode with rst_n high leaves the | low      | The interface requires a core reset and a    | make scan-exit: 16 of 16 seeds |
|        | reset synchronizers and the lanes' retiming  |          | ring reset of the minimum length after       | equal a normal reset (run 24). |
|        | flops in shifted states, so a lane can leave |          | scan_mode falls (section 2). The core reset  | With the core reset alone,     |
|        | reset before or after the top.               |          | alone, as first specified, leaves the ring   | seeds 3 and 5 fail (make       |
|        |                                              |          | controller shifted.                          | scan-exit-core-only)           |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-1   | The change list gave the ballot gate's       | high     | No fault in the RTL. A ballot loads only     | vote run (fault counts and the |
|        | enable as an arbitration in progress or a    |          | while arbitration_valid is high, and the     | voted lane), mutants           |
|        | valid ballot. If the first two ballots were  |          | gate's enable holds arbitration_valid, so    |                                |
|        | written in the cycles before                 |          | every ballot write gets its edge.            |                                |
|        | arbitration_valid rises, the gate would be   |          |                                              |                                |
|        | closed, no vote would be taken and a healthy |          |                                              |                                |
|        | lane could lose a vote.                      |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-2   | The change list gave the register file's     | high     | No fault in the RTL. The enable holds the    | pause run (STATUS.OVERRUN      |
|        | event gate as CLEAR_COUNTS or a counted      |          | overrun pulse and energy_judged as well; the | after an overrun and after     |
|        | event. STATUS.OVERRUN and ENERGY_STATUS are  |          | list left them out and was corrected.        | CLEAR_COUNTS), ENERGY_STATUS   |
|        | not counters, so an overrun or a judged      |          |                                              | reads of the bench             |
|        | energy window with no counted event in the   |          |                                              |                                |
|        | same cycle would be lost.                    |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-3   | COMMAND.RESTORE written in a quiet frame,    | medium   | No fault in the RTL. The voter gate's enable | rollover run (lane restored by |
|        | after CLEAR_ALARMS, would meet a closed      |          | holds every bit of the restore command       | COMMAND.RESTORE)               |
|        | voter gate, so restore_pending would never   |          | pulse.                                       |                                |
|        | be set and the lane would stay out.          |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-4   | One gate clocks the port registers of all    | low      | Kept. The tree builder balances each gated   | sign-off slack and port        |
|        | four lanes (write bus, injection copies, ECC |          | clock with the trunk, and sign-off times the | checks, flat timing over both  |
|        | reports), so about 1.2 mm of gated clock     |          | lane ports with their skew at both corners.  | levels (run 28)                |
|        | branch lies between launch registers and the |          |                                              |                                |
|        | lanes' port registers, which the lane port   |          |                                              |                                |
|        | budget did not assume.                       |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-5   | The plan still said that scan_mode puts the  | low      | Plan sections 7.2, 7.3 and 10 corrected. The | none needed                    |
|        | gates in their test state (the gates take    |          | reset tree has 2,229 loads, within the 4,096 |                                |
|        | scan_en), cited a section 10.4 that was      |          | of four levels at a fan-out of 8.            |                                |
|        | missing, called the sample bus already held  |          |                                              |                                |
|        | between samples, and gave no reset pin count |          |                                              |                                |
|        | for the four-level reset tree.               |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-6   | The gates' enables held the synchronized     | medium   | The reset synchronizer gives the inverted    | sign-off crossings check       |
|        | core reset (not rst_n) so that registers     |          | state of its last stage (reset_active),      | failed on the first layout and |
|        | clocked by a closed gate would still reset   |          | which equals the synchronized reset in the   | passed after the fix (runs 27, |
|        | in a simulation without a falling reset      |          | functional mode and never passes the raw     | 28)                            |
|        | edge. In shift mode the synchronizer's mux   |          | pin, and the enables take it.                |                                |
|        | passes the raw rst_n, so the raw reset       |          |                                              |                                |
|        | reached the gates' latch inputs as logic.    |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-7   | A core reset in mid-traffic, with fft_data   | high     | No fault in the RTL. Every new group with    | reset runs of the bench (core  |
|        | holding a word or the sequencer in mid-slot, |          | reset values has asynchronous reset pins and | reset at 12 offsets during a   |
|        | might leave fft_first, fft_data, the         |          | reset_active in its gate's enable (section   | scrub row, resets mid-         |
|        | sequencer's slot, frame and rotation or the  |          | 10.4), so it takes its reset value with the  | traffic), four-state reset     |
|        | fanout's group counts at their old values,   |          | gate closed. Groups without reset hold data  | check (make xcheck), scan exit |
|        | since the new gates' enables were listed     |          | that is read only under a valid.             | with both resets (make scan-   |
|        | without a reset term.                        |          |                                              | exit, run 35)                  |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-8   | A core reset at row 137 of an idle scrub     | high     | No fault in the RTL. The scrubber's row      | scrub pass timing run          |
|        | pass might let the pass resume there, so     |          | registers reset asynchronously and their     | (SCRUB_DONE to the cycle after |
|        | that SCRUB_DONE is set about 245 edges after |          | gate's enable holds reset_active.            | a reset), reset-skew test      |
|        | the reset instead of 521, with rows 0 to 137 |          |                                              | (make reset-skew, run 35)      |
|        | unwritten.                                   |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-9   | The sequencer's schedule gate was said to    | medium   | No fault. The enable holds the               | pause and rollover runs        |
|        | open on a pending restart, yet a branch for  |          | restart_pending flop itself, so the gate     | (ENABLE cleared and set        |
|        | a pending restart in mid-slot was reported   |          | stays open until the slot end clears it. The | again), coverage 97.7% of      |
|        | as no longer covered. ENABLE raised again in |          | branch no longer reached is a slot end with  | branches (run 37)              |
|        | each cycle of a slot might be missed.        |          | no restart pending, where the old code wrote |                                |
|        |                                              |          | 0 over 0.                                    |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-10  | The checksum history became a ring of seven  | medium   | No fault. The shift register only aged       | vote and rollover runs         |
|        | entries. If the shift register had cleared a |          | entries and cleared on reset, as the ring    |                                |
|        | matched entry or flushed on a map change,    |          | does. Both OR the checksums of every         |                                |
|        | the ring would differ, and a third copy      |          | matching valid entry, so a copy sees the     |                                |
|        | arriving within 7 cycles of two partners     |          | same partners in both.                       |                                |
|        | could match both.                            |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-11  | The lane's gate enables come straight from   | medium   | Sign-off times the gate enables as clock     | sign-off slack, gating checks  |
|        | wr_valid, slot_valid, cw_valid and inj_en,   |          | gating checks in every mode and corner, with | included, at both levels (runs |
|        | and the reorder buffer's pop gate from       |          | the port budgets as given.                   | 35, 37)                        |
|        | fft_ready, so the port budgets, written for  |          |                                              |                                |
|        | paths that end at registers, might not cover |          |                                              |                                |
|        | a gate's enable.                             |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-12  | SRAM inputs are now launched from gated      | medium   | Found in layout. A bank write word missed    | sign-off hold at both levels   |
|        | clocks, and the hold padding was sized for   |          | hold at the fast corner at sign-off by 0.020 | (runs 32, 35)                  |
|        | free-running ones.                           |          | ns. SRAM inputs now get a padding pass of    |                                |
|        |                                              |          | their own to 0.30 ns at global route.        |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-13  | The evidence was RTL only: no scan shift     | medium   | Scan shift and scan exit run on the routed   | make scan-shift, scan-exit     |
|        | through the new gates, no lane reset with a  |          | netlists. The bench does not see that        | (run 35), mutant list in the   |
|        | slot in flight, and the surviving mutant     |          | mutant, since the word rewritten is the one  | README                         |
|        | 'write_valid stuck at 1' was called          |          | already stored. Whether a read of the same   |                                |
|        | harmless, although it rewrites an address in |          | address in that cycle would be disturbed was |                                |
|        | a cycle in which it may be read.             |          | not examined. It is listed for the test work |                                |
|        |                                              |          | that follows.                                |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| PR-14  | The breakdown that the change list cited did | low      | The figures were the peak window's (run 31), | none needed                    |
|        | not add up to the plan's lane figure, and    |          | which the plan did not yet hold. Section 10  |                                |
|        | the plan's section 10 still gave the whole-  |          | now gives both, and the target is judged on  |                                |
|        | run target.                                  |          | the window.                                  |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-1   | With SCRUB_EN low, a second GO after a       | high     | Fixed by the patch: the flag clears with     | row_write run of the bench     |
|        | served one. The flag must clear at the edge  |          | go_done, one of the terms that keep the      | patch, make row-write-scrub-   |
|        | at which GO clears, and the clock must still |          | scrubber's clock running. Served once, GO    | off-eco (run 48)               |
|        | run there.                                   |          | clears.                                      |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-2   | A ROW_CTRL write with GO done at the edge at | medium   | The write now starts a new row write, as     | row_write-rewrite proof, with  |
|        | which the row write completes. Releases 1.0  |          | interface section 6.3 states. The erratum    | failing checks on release      |
|        | to 1.3 kept GO set for good, with SCRUB_EN   |          | covers the old behaviour.                    | 1.3's lines (make              |
|        | set or clear.                                |          |                                              | proof-row-write, run 56); none |
|        |                                              |          |                                              | at the ports                   |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-3   | A ROW_CTRL write without GO done at the edge | medium   | Fixed in the patch: a ROW_CTRL write keeps   | row_write-rewrite proof (make  |
|        | at which the row write completes. With the   |          | GO only if it sets GO, or GO is set and      | proof-row-write, run 56); no   |
|        | first change alone GO stays set and a second |          | go_done is low.                              | port test lands the edge       |
|        | row write is served with the new fields.     |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-4   | If go_request were a registered copy of GO,  | low      | No fault: go_request is GO itself in the RTL | back-to-back counts of the     |
|        | the cycle after the clear would see a        |          | (read).                                      | row_write run (run 48)         |
|        | request with the flag already clear and      |          |                                              |                                |
|        | serve it twice.                              |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-5   | The flag's only other way back was the clear | low      | No fault: the flag has the core reset        | GO as the first access after a |
|        | with GO low, which the patch removes.        |          | (read).                                      | core reset, row_write run (run |
|        | Without a reset of its own, a core reset     |          |                                              | 48)                            |
|        | between fetch and issue would leave it set.  |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-6   | Shift may leave the flag set, and it no      | low      | The interface requires both resets after     | make scan-exit-eco, 16 of 16   |
|        | longer clears by itself. The plan named both |          | scan, which clear it. Plan section 7.3 now   | seeds (run 48)                 |
|        | scan_mode and scan_en as the gates' test     |          | names scan_en alone as the test enable.      |                                |
|        | state.                                       |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-7   | The bound's two forms (second window, 272    | medium   | Section 6.3 counts the bound from the last   | bound sweeps of the row_write  |
|        | cycles) and the moment a row write is done   |          | ROW_CTRL write's edge and ties the exception | run over edges 108 to 171,     |
|        | were not tied to one reference, and with the |          | to the edge at which GO clears. The patch    | SCRUB_EN high and low, with    |
|        | filter running the scrubber's clock stops    |          | does not change when the scrubber's clock    | the lane's bank write and read |
|        | inside a lane's window.                      |          | runs, so its window state sees the same      | assertion (run 48)             |
|        |                                              |          | edges as in release 1.3.                     |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ER-8   | Section 6.3 did not cover an uncorrectable   | medium   | Section 6.3 now covers each: GO clears       | uncorrectable row and the      |
|        | row, an enabled filter whose sequencer       |          | without a bank write, row writes wait with   | disabled filter's bound proved |
|        | waits, a rewrite that changes LANE,          |          | the sequencer, the bound counts from the     | (make proof-row-write, run     |
|        | rewriting with SCRUB_EN low, or ring         |          | last write, the next pass rewrites only with | 56); the enabled filter's      |
|        | accesses and corrected words during the      |          | SCRUB_EN set, and each event adds a cycle.   | bound at the ports only        |
|        | wait.                                        |          |                                              | (row_write run)                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-1   | Section 9.4 said the tree places each macro  | high     | No miss: the skew table gives moves from the | run 52 (path classes, both     |
|        | clock within 0.14 ns of its capture flops,   |          | present arrivals, whose slacks already hold  | corners); sign-off slack at    |
|        | while the skew table allows a bank clock     |          | the present skew (-0.04 ns at the delay      | both grades (run 54)           |
|        | only 0.06 ns later and a delay-line clock    |          | lines, -0.01 ns at the banks). Section 9.4   |                                |
|        | 0.13 ns later, so a bank 0.14 ns late would  |          | now gives the present skews and says the     |                                |
|        | miss input hold by 0.08 ns.                  |          | bounds are moves from them. No offset is     |                                |
|        |                                              |          | planned, since every read and input meets at |                                |
|        |                                              |          | both grades.                                 |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-2   | The read table left 0.18 ns at the delay     | medium   | The 0.18 ns is before skew and reconvergence | run 52                         |
|        | lines, but the skew table bounded a later    |          | credit (-0.12 + 0.08 ns), the 0.13 ns is the |                                |
|        | delay-line clock to 0.13 ns; the 0.05 ns     |          | read's slack with them. The read table's     |                                |
|        | went unexplained.                            |          | column now says before skew, and the text    |                                |
|        |                                              |          | gives the skew.                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-3   | At 130 MHz the currents rise by 130/115, so  | medium   | IR drop over both levels, the top's drop and | runs 54 and 55 (ir, em-        |
|        | IR drop and EM are judged at 1.25 x 146.4    |          | EM are measured at 1.25 times the faster     | top-130, ir-total-130)         |
|        | mW; the plan gave no figures for the faster  |          | grade's window power by sign-off and the own |                                |
|        | grade.                                       |          | scripts, and the grid is changed only if one |                                |
|        |                                              |          | is over (section 9.4, integration notes      |                                |
|        |                                              |          | section 4). The target's scaling of leakage  |                                |
|        |                                              |          | is stated in section 10.1.                   |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-4   | A single lane power window would measure the | medium   | Already held: the lane has one window a      | make check-lane-window test-   |
|        | faster grade's lane over other traffic,      |          | grade, each written from the trace at its    | lane-window (CI)               |
|        | since the frames end 1,284 ns earlier at     |          | grade's period, and make check-lane-window   |                                |
|        | 7.692 ns.                                    |          | checks both. The check fails on the faster   |                                |
|        |                                              |          | window checked at 8.695 ns.                  |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-5   | The top's port budgets at 130 MHz are kept   | medium   | The budgets are the specification's limits   | sign-off slack of the alarm    |
|        | in ns on the plan's word that the            |          | in ns and hold at both grades. The           | outputs, +0.69 ns at 7.692 ns  |
|        | neighbours' delays do not scale; the alarm   |          | integration notes list them for each grade,  | (run 52)                       |
|        | outputs then keep 2.632 ns inside.           |          | with what is left inside, for the chip to    |                                |
|        |                                              |          | confirm.                                     |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-6   | The SDCs read CLK_PERIOD with no default, so | medium   | make views writes one SDC a mode and grade   | make views (run 52); sign-off  |
|        | an integrator could not read them, and the   |          | with the period written in, and one Liberty  | slack and rebuilt at both      |
|        | hand-off for two grades and the SRAMs' pulse |          | a corner and grade. The views of the two     | grades (runs 54, 55)           |
|        | widths were not stated.                      |          | grades differ by one rounding of 1 fs. The   |                                |
|        |                                              |          | sign-off command's slack check covers        |                                |
|        |                                              |          | minimum period and pulse width at each       |                                |
|        |                                              |          | grade. The hand-off SDCs still source the    |                                |
|        |                                              |          | sign-off command's helper for the mean clock |                                |
|        |                                              |          | arrival, as in every release (integration    |                                |
|        |                                              |          | notes section 9).                            |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-7   | Section 9.2 gave the lane's half-period      | low      | Section 9.2 gives both grades: 4.35 and 3.85 | run 52                         |
|        | budget as 4.35 ns and the reset's recovery   |          | ns, and 2.8 and 2.47 ns of recovery slack.   |                                |
|        | slack at 8.695 ns only.                      |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-8   | Sections 3.3 and 9.4 gave two sets of SRAM   | low      | Section 3.3 gives the kit's figures and says | documents only                 |
|        | access times at the slow corner.             |          | that section 9.4 adds the derate and the     |                                |
|        |                                              |          | load.                                        |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-9   | The row-write fix was not shown to work at   | low      | The second row write is what interface       | sign-off bench at both grades  |
|        | both clock ratios, and a ROW_CTRL write with |          | section 6.3 requires of a write that sets GO | (runs 54, 55); row-write       |
|        | GO set in the go_done cycle starts a second  |          | at the clearing edge (review row ER-2). The  | proofs (make proof-row-write)  |
|        | row write.                                   |          | locked testbench's row_write run passes at   |                                |
|        |                                              |          | 8.695 and 7.692 ns. ER-2 and ER-3 are proved |                                |
|        |                                              |          | at unit level.                               |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| GR-10  | In shift mode the crossing bounds follow the | low      | The functional bound is kept in shift, where | documents only                 |
|        | grade although both clocks run at 50 ns, and |          | it is tighter than any path needs. Section   |                                |
|        | a 200 ns ring reset spans only 4 clk edges   |          | 9.4 states that the ring reset's 8 clk edges |                                |
|        | at 50 ns.                                    |          | apply in functional mode, since both resets  |                                |
|        |                                              |          | bypass their synchronizers in test mode.     |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-1   | No configuration ran the kit's density       | high     | The top's configurations at both grades run  | top density in the whole runs  |
|        | rules, so make signoff could pass with Activ |          | the density rules over the filled lanes in   | (run 63); lane alone (run 59)  |
|        | under 35% (the fill leaves 0.6 to 0.8        |          | place. The lane alone cannot meet TM2.c, so  |                                |
|        | points).                                     |          | its configurations leave them off with the   |                                |
|        |                                              |          | reason written there and in signoff/pending. |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-2   | A signal pin under a supply wire of another  | medium   | A pin is a supply pin only where it touches  | run 59, second round           |
|        | layer counted as a supply pin, so the top    |          | a supply wire of its own layer. The stage    |                                |
|        | kept 12 of 131 signal pins and 57 fill       |          | prints the count, 331 in the lane and 131 in |                                |
|        | shapes lay within 2.0 um of one.             |          | the top.                                     |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-3   | Flat timing in capture passes removal on     | medium   | Accepted as it stands. The procedure holds   | flat timing in capture at both |
|        | rst_n into the core reset synchronizer by 1  |          | the inputs 5 ns after the edge, so the       | grades (run 64)                |
|        | ps at the fast corner, because every tester  |          | minimum delay of 0 is on the safe side by    |                                |
|        | input has a minimum delay of 0.              |          | about 2.3 ns, and sign-off gives +0.031 ns   |                                |
|        |                                              |          | for the same path.                           |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-4   | The integration notes claimed the views      | medium   | The check compares once the whole runs of    | make check-views (run 64)      |
|        | check passes before any whole run held the   |          | run 63 exist, and the notes name that run.   |                                |
|        | capture mode.                                |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-5   | The lane's GDS held an unused fill pattern   | medium   | The stage deletes every pattern cell and     | run 59, second round           |
|        | cell as a second top cell.                   |          | fails unless the level is the only top cell. |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-6   | The fill stage went on where a master to be  | low      | The stage fails on a master that is not      | test-check-floorplan-top (run  |
|        | kept free matched nothing, and at the top a  |          | placed. The keep-out setting is read from    | 59)                            |
|        | missing keep-out setting would let fill into |          | the top's settings, and the floorplan check  |                                |
|        | the halo.                                    |          | fails on any shape in the keep-out itself,   |                                |
|        |                                              |          | not in its halo.                             |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-7   | The fill's timing cost was called a bound,   | low      | Plan section 8.10 and run 59 call the        | documents only                 |
|        | but the added capacitance also delays        |          | figures estimates and say why.               |                                |
|        | capture clocks.                              |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-8   | The top's DRC with fill had not ended, and a | medium   | The lanes' whole runs on the filled GDS come | whole runs (run 63)            |
|        | scratch run read the lanes flat with 4096    |          | first, so the top takes them as checked      |                                |
|        | markers on the SRAMs' own pins.              |          | blocks, as in every release.                 |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-9   | The views table did not say that the SPEF    | low      | The integration notes say so for both.       | documents only                 |
|        | and Liberty leave out the fill.              |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-10  | The shift constraints' comments say          | low      | Not changed: the shift constraints are       | documents only (listed)        |
|        | scan_mode holds the gates open and the       |          | inputs of every layout stage, and a comment  |                                |
|        | tester moves resets with the clocks stopped, |          | edit would lay both levels out again. The    |                                |
|        | which the capture procedure no longer        |          | plan's section 7.4 and the integration notes |                                |
|        | assumes.                                     |          | give the procedure.                          |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-11  | The views check compares only the worst      | low      | Listed. With sign-off's parasitics the hand- | run 61                         |
|        | setup and hold slack, so a wrong port delay  |          | off constraints gave every figure within 1   |                                |
|        | can hide behind an internal path.            |          | fs, port paths included (run 61).            |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| FR-12  | The testbench now keeps requests off clk     | low      | Listed. Sign-off's bench and gate-level runs | bench sweep (run 58)           |
|        | edges by exact edge times, which holds only  |          | are zero-delay.                              |                                |
|        | in zero-delay simulation.                    |          |                                              |                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
