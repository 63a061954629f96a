.. ---------------------------------------------------------------------------
.. plan.rst    Specification of the Kendal-PFB channelizer front end
.. ---------------------------------------------------------------------------

===============
Kendal-PFB plan
===============

1 Design
========

Kendal-PFB is the redundant polyphase channelizer front end of a payload
processor, built in IHP SG13G2 for a core clock of 115 MHz (8.695 ns), with
a faster speed grade at 130 MHz (7.692 ns) on the same layout (section 9.4). It
takes one complex 12-bit sample every two cycles from the decimator, runs it
through a critically sampled 64-branch polyphase filter with 8 taps per branch
and 16-bit real coefficients, and hands the 16-bit I/Q branch outputs to the
FFT block over a 32-bit valid/ready link. The filter is computed on four
identical lanes. Each branch is computed once a frame on its primary lane, and
most branches a second time on another lane. The top compares the checksums of
the two copies and the output energy of each lane with the input's, votes a
failing lane out and rolls its branches onto the other three. Ports,
registers, the register ring and the reset behaviour are given in Kendal-PFB
interface and are not repeated here.

2 Function
==========

2.1 Filter and frames
---------------------

The filter output is defined in Kendal-PFB interface, section 4. A frame is 64
input samples, one for each branch, and lasts 128 cycles at the full input
rate. The output of input frame ``f`` for branch ``b`` reads the samples of
branch ``b`` in frames ``f - 7`` to ``f``, and the first output frame after an
enable is frame 7.

The products are summed exactly. A product of a 12-bit sample and a 16-bit
coefficient is at most 2^26 in magnitude and a sum of eight at most 2^29,
which a 31-bit signed accumulator holds. The result is rounded by adding 2^13,
shifted right by 14 and saturated to 16 bits, separately for I and Q, and the
result word is ``{yI[15:0], yQ[15:0]}``.

2.2 Levels and units
--------------------

The design has two levels, listed below. The lane is hardened once and placed
four times as ``u_lane0`` to ``u_lane3``, and the top holds the lanes and the
shared logic.

=======  ============  ======  ====================  ===========
Level    Module        Placed  Planned cells         SRAM macros
=======  ============  ======  ====================  ===========
Lane     ``pfb_lane``  4       14,000                3
Top      ``pfb_top``   1       15,000 (own logic)    2
All                            71,000                14
=======  ============  ======  ====================  ===========

The lane contains the units below. It holds no schedule state, which keeps the
four copies identical, and each result carries the tags it was given.

========================  ==============================================================
Module                    Function
========================  ==============================================================
``pfb_mac_pipe`` (2)      One complex-by-real tap a cycle, 8 taps a branch output,
                          rounding and saturation
``pfb_delay_line`` (2)    Wraps a RM_IHPSG13_2P_512x32_c2_bm_bist, the last 8 frames of
                          samples for one pipe, decoded on each read
``pfb_coef_bank``         Wraps the RM_IHPSG13_1P_256x64_c2_bm_bist coefficient bank,
                          row decode and the write path
``pfb_checksum_energy``   CRC of each result, frame energy of the primary results
``pfb_slot_control``      Slot descriptors, delay-line and bank addresses
========================  ==============================================================

The top contains the units below.

========================  ==============================================================
Module                    Function
========================  ==============================================================
``pfb_sample_fanout``     Input register, delay-line encoding, per-lane input energy,
                          write pipeline to the eight delay lines
``pfb_branch_map``        Sequencer, slot schedule, rotation, voter and map freeze
``pfb_check_compare``     Checksum pairing and the recomputed CRC of the primaries
``pfb_energy_check``      Energy windows and the tolerance test
``pfb_scrubber``          Bank rewrite from the golden store, golden-store write-back
``pfb_golden_store``      Wraps the RM_IHPSG13_1P_512x32_c2_bm_bist golden store
``pfb_reorder_buffer``    Wraps the RM_IHPSG13_2P_256x32_c2_bm_bist, four output frames
``pfb_ring_ctrl``         Ring packets in the ``ring_clk`` domain
``pfb_ring_crossing``     Four-phase handshake between the ring and core domains
``pfb_register_file``     Registers, counters and error-injection controls
========================  ==============================================================

Both levels share ``pfb_pkg``, ``pfb_secded_enc``, ``pfb_secded_dec``,
``pfb_crc16`` and the wrappers ``pfb_clock_gate``, ``pfb_sync`` and
``pfb_reset_sync``, through which all clock gates and synchronizers are
instantiated.

2.3 Two pipes per lane
----------------------

A bank read gives two taps of one branch. A pipe therefore needs a bank read
in every second cycle, and the two pipes of a lane take alternate cycles. Each
pipe computes 15 branch outputs a frame with 4 reads each, and two pipes use
120 of the 128 bank cycles of a frame, leaving 8 for scrub writes. A third
pipe would need 180 reads a frame from a port that gives 128, and the design
therefore stays at two pipes.

2.4 Planned sizes
-----------------

The architecture planned 14,000 cells for the lane, 15,000 cells of the top's
own logic and 71,000 cells in all (4 x 14,000 + 15,000), with 14 SRAM macros
(4 x 3 + 2). The first synthesis gave 8,134 cells for the lane and 17,305 for
the top's own logic (16,452 without buffers), 49,841 in all (runs table, run
1). The lane is far below its estimate, because it holds about 1,200 registers
rather than the 3,000 assumed, and the planned sizes are corrected to these
counts: 8,100 cells for the lane, 17,300 for the top's own logic and 49,700 in
all. The cell limits in the sign-off configurations stay at 28,000 and 30,000.
They are ceilings, because synthesis settings alone move the count by half,
and the outline fixed at 52% utilization holds the real size.

3 Memory formats
================

3.1 Words and addresses
-----------------------

The four memories hold the words listed below. Masked bits are written with
the bit mask low and are not read.

==============  ============================  =====================================  ============================
Memory          Word                          Layout                                 Address
==============  ============================  =====================================  ============================
Delay line      One sample, (30,24) code      I in 23:12, Q in 11:0, check bits in   ``(f mod 8) * 64 + b``
                                              29:24, bits 31:30 masked
Bank row        Taps ``2j`` and ``2j+1``,     ``{tap 2j+1, tap 2j}`` in 31:0, check  ``4 b + j``, ``j`` = 0 to 3
                (39,32) code                  bits in 38:32, bits 63:39 masked
Golden store    One coefficient, (22,16)      Coefficient in 15:0, check bits in     ``8 b + k``
                code                          21:16, bits 31:22 masked
Reorder buffer  One result                    ``{yI, yQ}``                           ``buffer * 64 + b``
==============  ============================  =====================================  ============================

A sample is written to all eight delay lines in the same cycle through the
lanes' ``wr_`` ports. It is encoded at the top's input register, and the code
covers the fanout wiring as well as the storage. Bank rows are encoded in the
top before they are sent to the lanes, so a single-bit fault on the ``cw_``
bus is corrected in the lane. The 256 rows of a bank hold the 512 coefficients
exactly. The reorder buffer has no code.

3.2 SEC-DED code
----------------

All three codes are extended Hamming codes with the data in the low bits of
the code word and the check bits above it. Data bit ``i`` takes the ``i``-th
position, counting from 1, that is not a power of two (3, 5, 6, 7, 9 and on).
Check bit ``i``, for all check bits but the last, is the XOR of the data bits
whose position has bit ``i`` set. The last check bit is the XOR of all data
bits and all other check bits. The three codes are given below with an example
of each.

========  =========  ======================  ==========  ===================================
Code      Data bits  Highest data position   Check bits  Example (data, code word)
========  =========  ======================  ==========  ===================================
(30,24)   24         29                      5 + 1       ``0xABCDEF``, ``0x26ABCDEF``
(39,32)   32         38                      6 + 1       ``0x12345678``, ``0x6D12345678``
(22,16)   16         21                      5 + 1       ``0x8000``, ``0x158000``
========  =========  ======================  ==========  ===================================

The decoder forms the syndrome from the stored and recomputed check bits and
the parity of the whole word. Odd parity marks a single error, which is
corrected (a syndrome of 0 names the last check bit, a power of two names a
check bit, any other value a data position). Even parity with a non-zero
syndrome, or a syndrome that names no position of the word, is uncorrectable.

3.3 SRAM use
------------

The ``*_DLY`` pins are tied to 1 and the BIST pins are held inactive. The
access time at the slow corner is 5.15 to 6.56 ns of the 7.692 ns period of
the faster grade, before the derate and the output load that section 9.4
adds, and
each SRAM output is captured in a register beside the macro with no logic
before it. Each SRAM input comes straight from a register in the wrapper.
These registers have no reset, and the logic that feeds them stops an access
synchronously. The enables come from logic one stage earlier, so after a reset
the enable register samples 0 at the next edge. An asynchronous reset thus
cannot move an SRAM pin within a cycle. The banks and the golden store keep
their contents through a reset. The SRAMs' hold requirement at the slow corner
is 0.85 ns on the address and about 1.05 ns on data and mask (0.34 to 0.41 ns
at the fast corner), and the flow adds delay on these inputs.

4 Schedule
==========

4.1 Slot times and groups
-------------------------

The timing reference of the schedule is the cycle in which a sample is
presented at the lanes' ``wr_`` ports. A group is four consecutive branches of
one input frame. The absolute group ``G = 16 f + g`` holds branches ``4 g`` to
``4 g + 3`` of input frame ``f`` and is complete when its fourth sample is
written. The sequencer runs slot times of 8 cycles, numbered 0 to 15 in a
sequencer frame ``F``, which is aligned with input frame ``F``. In a slot time
each pipe computes one branch output. Slot time 15 computes nothing and leaves
the banks free for scrub writes.

Each pipe starts its slot at a fixed offset from the slot time, 2L for pipe 0
and 2L + 1 for pipe 1 of lane L. The eight offsets 0 to 7 are all different,
so the two pipes of a lane read the bank on alternate cycles and at most one
result a cycle reaches the reorder buffer.

4.2 Four-lane schedule
----------------------

Fifteen slot times must cover 16 groups a frame, and one slot time, the double
slot, computes two groups without duplicates. Its position ``p`` cycles
through the 14 values 0, 2, 3, 4 and on to 14, advancing one position each
sequencer frame unless the map is frozen. Position 1 is skipped because its
double slot would read group 15 of one input frame and group 0 of the next.
The groups of slot time ``s`` in sequencer frame ``F`` are as follows.

==================  ======================================  ==========
Slot time ``s``     Groups                                  Duplicates
==================  ======================================  ==========
s < p               ``16 F - 2 + s``                        4
s = p               ``16 F - 2 + p`` and ``16 F - 1 + p``   none
p < s <= 14         ``16 F - 1 + s``                        4
15                  none                                    none
==================  ======================================  ==========

A sequencer frame thus covers groups 14 and 15 of input frame ``F - 1`` and
groups 0 to 13 of input frame ``F``. In a regular slot with group ``g``, pipe
0 of lane L computes the primary of branch ``4 g + L`` and pipe 1 computes the
duplicate of branch ``4 g + ((L - d) mod 4)``, where ``d = 1 + (r mod 3)`` and
``r`` counts sequencer frames. The duplicate of branch ``4 g + i`` therefore
runs on lane ``(i + d) mod 4``. In the double slot with groups ``g1`` and
``g2``, pipe 0 of lane L computes the primary of branch ``4 g1 + L`` and pipe
1 that of ``4 g2 + L``. The primary lane of branch ``b`` is ``b mod 4``.

The counter ``r`` stops while the map is frozen, as the position does. Both
are 0 in the first sequencer frame after the enable (``F`` = 7).

4.3 Start and waiting
---------------------

Slot time ``s`` may start only when all groups it reads have been complete for
2 cycles. Otherwise the whole sequencer waits, all pipes with it, and the
phase offsets are kept. At the full input rate group ``g`` of frame ``F`` is
complete 8g + 6 cycles after branch 0 of that frame is written and slot time
``g + 1`` starts at 8g + 8. The sequencer then runs one sequencer frame in 128
cycles without waiting.

The sequencer starts when group 0 of input frame 7 is complete. Slots of that
first sequencer frame that hold groups of input frame 6 are not issued,
because they would read delay-line words that were not written. The sequencer
idles when no group is complete. Each slot reads groups of a single input
frame, and the slots of frame ``F - 1`` come before any slot that needs frame
``F``. A stopped input or a disabled filter therefore does not hold back a
frame whose samples are all written. While the sequencer waits, no slot time
15 occurs and scrubbing pauses.

4.4 Three-lane schedule
-----------------------

After a lane is mapped out, the active lanes are ``a0 < a1 < a2`` and the
primary lane of branch ``b`` is ``a(b mod 3)``. Two wide slots at slot times
``q`` and ``q + 1`` replace the double slot, with ``q`` = 2, 7 or 12 when
``r mod 3`` is 0, 1 or 2. The wide slots do not start before slot time 2, for
the same reason as position 1 is skipped. The slot times are used as follows.

==================  ==============================================================
Slot time ``s``     Work
==================  ==============================================================
s < q               Group ``16 F - 2 + s``, with 2 duplicates
s = q               Branches ``4 q - 8`` to ``4 q - 3`` of frame ``F``, no duplicates
s = q + 1           Branches ``4 q - 2`` to ``4 q + 3`` of frame ``F``, no duplicates
q + 1 < s <= 14     Group ``16 F - 1 + s``, with 2 duplicates
15                  None
==================  ==============================================================

A wide slot computes six primaries, two on each lane. In a regular slot with
group ``m``, lane ``a(m mod 3)`` computes the primaries of branches ``4 m``
and ``4 m + 3`` on both its pipes, and the two other lanes compute one primary
each and have one free pipe. The free pipes compute the duplicates of one of
two pairs:

* Pair 0 is branches ``4 m`` and ``4 m + 3``, duplicated on lanes
  ``a((m + 1) mod 3)`` and ``a((m + 2) mod 3)`` in that order.
* Pair 1 is branches ``4 m + 1`` and ``4 m + 2``, each duplicated on the lane
  of the other.

A group that was computed in a wide slot at rotation ``r0`` takes pair 0 at
``r0 + 1`` and pair 1 at ``r0 + 2``. The other groups take pair ``r mod 2``.

4.5 Arbitration
---------------

After a mismatch of branch ``b`` between its primary lane A and its duplicate
lane B, the map is frozen and ``b`` is computed a third time in the following
frames, with role 2, on lane C. In four-lane mode C is the first of ``A + 1``,
``A + 2`` and ``A + 3`` (mod 4) that is neither B nor ``B + d``, where
``d = (B - A) mod 4``. Skipping ``B + d`` matters only for d = 1, where pipe 1
of lane ``A + 2`` holds the duplicate of lane B's own primary, which
mismatches as well when lane B fails as a whole. In three-lane mode C is the
remaining active lane.

C computes ``b`` on pipe 1 in place of a duplicate in the slot of ``b``
itself. In four-lane mode and for pair 0 of the three-lane mode, lane C has
such a duplicate there. For a branch of pair 1 in three-lane mode, lane C
holds two primaries in that slot. Its pipe 1 then computes ``b`` as the third,
and its second primary moves to pipe 1 of the primary lane of ``b``, in place
of that lane's duplicate. While this lasts, one branch's energy is counted on
another lane, about 5% of a lane's share, which the energy tolerance absorbs.
Only one branch is arbitrated at a time, the one of the latest mismatch. The
vote compares the three checksums of one later frame, so a pair that
mismatches only once costs no vote.

While the map is frozen, the schedule keeps the rotation of the sequencer
frame that computed the mismatching pair. A pair from the last slot times of a
frame is compared after the next frame has started with an advanced rotation,
and the map steps back one rotation, so that ``b`` keeps its slot and both its
lanes. The plan of a frame is fixed shortly before its slot time 0, and such a
late freeze takes effect one sequencer frame later. Every slot time takes the
freeze and the arbitrated branch as they stand in its first cycle, when lane 0
loads its descriptor, so that the four lanes of a slot follow one plan.

Two of three equal checksums outvote the third, and the odd lane loses a vote.
If all three differ, each of the three lanes loses a vote. The arbitration is
repeated every frame while the map is frozen and the branch still mismatches.
A frame in which all checksums agree counts as clean.

4.6 Scrub windows
-----------------

The bank of lane L is free during the port cycles ``S15 + 2L + j``, ``j`` = 0
to 7, where ``S15`` is the start of slot time 15. The reads of slot time 14
end before this window and those of the next slot time 0 begin after it. The
scrubber writes a row at ``j`` = 0, 2, 4 and 6, which is up to 4 rows a lane a
sequencer frame, and a pass over the 256 rows takes 64 sequencer frames (8,192
cycles at the full rate). While the filter is disabled and the sequencer is
idle, the scrubber writes a row every 2 cycles to all lanes at once, and a
pass takes 512 cycles.

A row needs two golden-store reads, and each golden word read is decoded. A
corrected word is written back to the golden store during the pass. An
uncorrectable word is not written to any bank, and each read of it is
reported as Kendal-PFB interface, section 5, gives, until the word is
rewritten over the ring. A ``ROW_CTRL`` write uses the next free cycle of that
lane's bank.

4.7 Worked figures
------------------

The figures that follow from the schedule are listed below.

=====  ===================================  ================================================
Lanes  Figure                               Derivation
=====  ===================================  ================================================
4      64 primaries, 56 duplicates          8 pipes x 15 = 120 results, 14 regular slots x 4
3      64 primaries, 26 duplicates          6 pipes x 15 = 90 results, 13 regular slots x 2
4      At most 2 frames without duplicate   Position ``p`` >= 2 leaves out groups ``p - 2``
                                            and ``p - 1``, and groups 1 to 12 miss two
                                            frames in a row
4      Each lane pair compared in 3 frames  ``d`` takes 1, 2 and 3 in turn
3      Each branch duplicated in 3 frames   A wide-slot group takes pair 0, then pair 1,
                                            and the other groups alternate
2      No rollover                          4 pipes x 15 = 60 slots for 64 branches
=====  ===================================  ================================================

5 Checking, voting and alarms
=============================

5.1 Checksums
-------------

Each lane computes a CRC-16/CCITT of each result (polynomial 0x1021, initial
value 0xFFFF, no reflection, no final XOR) over the 32 bits of the result word
``{yI, yQ}``, bit 31 first. The word ``0x12345678`` gives ``0x30EC`` and
``0x00000000`` gives ``0x84C0``. The CRC is taken from the rounded result
register that drives the result port, and a fault in rounding, in that
register or on the way to the top is caught unless the bits it flips, read as
a polynomial, are a multiple of the CRC polynomial (``INJ_MASK`` 0x00011021,
for example). Every change of odd weight, of two bits or within 16 adjacent
bits is caught. The top recomputes the CRC of each primary result it receives
and compares it with the lane's checksum, which arrives one cycle after the
result. A difference is a lost vote for that lane, sets ``alarm_mismatch`` and
freezes the map.

5.2 Pairing and alarm latency
-----------------------------

The central comparator keeps the latest checksum of each pipe with its tags
(branch, role, frame) and compares a pair when its later checksum arrives. The
two checksums of a duplicated branch leave their lanes at most 7 cycles apart,
because of the phase offsets, and a pipe's checksum is replaced only 8 cycles
later. The path from a lane to the alarm is registered at the edges below.

====  ===========================================================
Edge  Action
====  ===========================================================
0     Checksum launched by the lane's port register
1     Captured in the spine register above that lane
2     Captured at the central comparator
3     Mismatch flag registered
4     ``alarm_mismatch`` register and map freeze register set
====  ===========================================================

The alarm rises 4 cycles after the later checksum leaves its lane, which
leaves 2 cycles of margin on the 6 cycles that Kendal-PFB interface, section
5, allows. An assertion in the top checks the 6-cycle bound.

5.3 Votes, fault counts and the lane map
----------------------------------------

Lost votes and uncorrectable ECC reports of a lane add to its ``FAULT_COUNT``.
A lane whose count reaches ``VOTE_LIMIT``, or stands above it when
``VOTE_LIMIT`` is lowered, is voted failed and raises its ``alarm_lane`` bit.
It is mapped out at the next sequencer frame boundary, where the three-lane
schedule starts and the map unfreezes. A pair that the old map computed and
that is compared after that boundary freezes the map, as any mismatch does.
Without a failure the map unfreezes at the first frame boundary at which the
clean frames in a row reach ``CLEAN_FRAMES`` or more, or on
``COMMAND.UNFREEZE``. A disable keeps a freeze and its arbitration into the
next run. A second failed lane raises its alarm and leaves the map unchanged.

5.4 Energy check
----------------

The energy check compares each lane's output with its input over many frames,
independently of the duplicates. An output frame depends on input frames
``f - 7`` to ``f``, with most weight near ``f - 3`` and ``f - 4``, and the
energy of one frame of noise varies by about 25%. Both energies are therefore
summed over a window of frames, and the input sum is taken over a window that
starts the group delay earlier.

The output energy of lane L is the sum of its energy reports, which cover
``yI^2 + yQ^2`` of its primary results. The top takes the report of each frame
parity with ``nrg_take`` once all results of that frame are in. The input
energy of lane L is the sum of ``I^2 + Q^2`` over the samples of the branches
whose primary is on L. The expected value is ``(Ein(L) * GAIN) >> 16``, and
lane L is out of tolerance when ``|E(L) - expected| > (expected * TOL) >> 6``.
With the reset value of ``ENERGY_CTRL`` the window is 64 frames, the group
delay 4 frames and the tolerance 25%. Windows follow one another, and the
first starts at output frame 7. The input sums of closed windows wait in nine
snapshots, each tagged with the output frame that ends its window, until that
window is judged. A window of one frame with a group delay of 7 needs all
nine, since eight later windows close while one waits for its output window
and its judgement. ``ENERGY_STATUS`` takes a window's verdict 92
cycles after lane 3, the last to report, raises ``nrg_valid`` for the
window's last output frame. A window in which the lane map changes is not
judged, because its input sums were split by the old map. The outcomes of a
window are listed below.

=====================================  ======================================
Lanes out of tolerance                 Outcome
=====================================  ======================================
None                                   None
One, while the others are in           A lost vote for that lane
Every mapped lane                      ``alarm_energy``, no vote
Any other set                          ``ENERGY_STATUS`` only
=====================================  ======================================

5.5 Start of checking
---------------------

Checks and alarms are off until output frame 7 after the enable, because the
delay lines hold unknown data before, and while ``CTRL.CHECK_EN`` is low.
The coefficient banks are filled by the scrubber (section 4.6).

6 Lane partition interface
==========================

6.1 Lane ports
--------------

This section holds what the top and the lane partition rely on when the lane
is integrated. All lane ports lie on the lane's north edge and are registered
inside the lane next to the pin. The ports are listed below. Two-pipe ports
hold pipe 0 in the low half.

=====================  ===  =====  =============================================================
Port                   Dir  Width  Function
=====================  ===  =====  =============================================================
``clk``                in   1      Core clock
``rst_n``              in   1      Core reset, synchronized by the top, retimed at the pin
``scan_en``            in   1      Scan shift enable, also test enable of the clock gates
``scan_mode``          in   1      Scan test mode
``scan_in``            in   4      Scan chains, stitched in layout
``scan_out``           out  4      Scan chains (tied to 0 in RTL)
``wr_valid``           in   1      Write both delay lines
``wr_addr``            in   9      ``(f mod 8) * 64 + b``
``wr_data``            in   30     Coded sample
``slot_valid``         in   2      Start a branch computation, one bit a pipe
``slot_branch``        in   12     Branch, 6 bits a pipe
``slot_frame``         in   6      Newest input frame mod 8, 3 bits a pipe
``slot_role``          in   4      0 primary, 1 duplicate, 2 third, 2 bits a pipe
``res_valid``          out  2      Result valid, one bit a pipe
``res_data``           out  64     ``{yI, yQ}``, 32 bits a pipe
``res_branch``         out  12     Branch of the result
``res_role``           out  4      Role of the result
``res_frame``          out  6      Newest frame mod 8 of the result
``chk_valid``          out  2      Checksum valid, one cycle after ``res_valid`` of the pipe
``chk_data``           out  32     CRC of the result word before a TARGET 1 injection
``nrg_take``           in   1      Report and clear the selected energy accumulator
``nrg_sel``            in   1      Frame parity of the accumulator to report
``nrg_valid``          out  1      Energy report valid
``nrg_data``           out  36     Energy of the primaries of that parity since the last take
``cw_valid``           in   1      Write one bank row
``cw_addr``            in   8      Bank row
``cw_data``            in   39     Coded row
``ecc_corrected``      out  2      Single error corrected, [0] delay line, [1] bank
``ecc_uncorrected``    out  2      Uncorrectable error, [0] delay line, [1] bank
``inj_en``             in   1      Injection enabled for this lane
``inj_branch``         in   6      Branch to corrupt (targets 0 and 1)
``inj_target``         in   2      Injection target, as ``INJ_CTRL.TARGET``
``inj_mask``           in   32     Bits to flip
``inj_hit``            out  1      An injection changed a result or report
=====================  ===  =====  =============================================================

The lane has 163 input and 168 output pins, 331 in all, on a 908 um edge.

6.2 Timing at the lane ports
----------------------------

Each lane input is registered once at the pin, apart from ``clk``,
``scan_en``, ``scan_mode`` and ``scan_in``. ``rst_n`` is retimed by one flop
at the pin. Cycle
``t`` below is the port cycle in which an input is presented, and offset
``n`` is the ``n``-th rising edge after it, so offset 1 loads the lane's port
registers and an output said to change at offset ``n`` is seen at the port in
cycle ``t + n``. The constants are set in ``pfb_pkg``: ``W = R = B = 3``,
``LANE_LATENCY = 15`` and ``LANE_ENERGY_LATENCY = 2``.

A write presented in cycle ``t`` is stored at offset ``W``. The tap-``k`` read
of a slot presented in cycle ``s`` happens at offset ``R + k`` (``k`` = 0 to
7) and reads address ``((f - k) mod 8) * 64 + b``, where ``f`` is
``slot_frame`` and ``b`` is ``slot_branch``. A read returns the word of the
last write stored at an earlier edge. The top presents every sample that a
slot reads at least 2 cycles before ``slot_valid``, and never writes an
address at the edge at which it is read. A delay-line word is decoded as in
section 3.2. A corrected word gives its corrected data, and an uncorrectable
word gives its data bits as read.

The bank reads of a pipe happen at offsets ``B + 2j``, ``j`` = 0 to 3, for a
slot presented in cycle ``s``, and read row ``4b + j``. Tap ``2j`` uses bits
15:0 of row ``j`` and tap ``2j + 1`` bits 31:16. A ``cw_`` write presented in
cycle ``t`` is stored at offset ``B``. The top does not present ``cw_valid``
in a cycle ``s + 2j`` of a live slot of either pipe, which the scrub windows of
section 4.6 ensure, and the lane asserts that a bank write and a read do not
meet. A pipe gets a new slot every 8 cycles at most, and while both pipes are
busy their slots start an odd number of cycles apart, so that their bank
reads and their results never fall in the same cycle.

The result is the sum of the eight products of section 2.1, rounded and
saturated. Every output of the lane is defined in each cycle as listed below.
Outputs not listed as always defined hold an undefined value outside the
cycles given.

==========================  ==========================================================================
Output                      Value
==========================  ==========================================================================
``res_valid[p]``            High at offset ``LANE_LATENCY`` of each slot of pipe ``p``, for one
                            cycle, and low otherwise. Always defined.
``res_data``, ``res_*``     In a cycle with ``res_valid[p]`` high, the pipe's result word and the
                            slot's branch, frame and role. ``res_data`` carries a target 0 or 1
                            injection (below).
``chk_valid[p]``            ``res_valid[p]`` delayed by one cycle. Always defined.
``chk_data``                In a cycle with ``chk_valid[p]`` high, bits ``16p + 15`` to ``16p``
                            hold the CRC of the pipe's result word before a target 1 injection.
``nrg_valid``               High at offset ``LANE_ENERGY_LATENCY`` of each ``nrg_take``. Always
                            defined.
``nrg_data``                With ``nrg_valid``, the sum modulo 2^36 of ``yI^2 + yQ^2`` over every
                            primary result (role 0) of frame parity ``nrg_sel`` whose ``res_valid``
                            was high after the previous take of that parity and no later than the
                            cycle of this take. Bits 31:0 carry a target 2 injection.
``ecc_corrected[0]``        High at offset ``R + k + 2`` of each tap-``k`` read, of either pipe,
                            that found a single error. Always defined.
``ecc_uncorrected[0]``      As ``ecc_corrected[0]``, for an uncorrectable word.
``ecc_corrected[1]``        High at offset ``B + 2j + 2`` of each bank read that found a single
                            error. Always defined.
``ecc_uncorrected[1]``      As ``ecc_corrected[1]``, for an uncorrectable row.
``inj_hit``                 High for one cycle for each injection that acted (below). Always
                            defined.
==========================  ==========================================================================

An injection acts when ``inj_en`` is high and ``inj_mask`` is not zero. Its
inputs are sampled in the cycle given below, relative to the slot's cycle
``s`` or the take's cycle ``t``, and ``inj_hit`` rises at the offset given.

======  ==========================  =========================  ==========================================
Target  Acts on                     Inputs sampled in cycle    ``inj_hit`` at
======  ==========================  =========================  ==========================================
0       Rounded result of every     ``s + 12``                 Offset ``LANE_LATENCY - 1`` of the slot,
        slot of branch                                         one cycle before ``res_valid``
        ``inj_branch``, before the
        checksum and the energy
1       ``res_data`` of a primary   ``s + 13``                 Offset ``LANE_LATENCY``, with ``res_valid``
        result of branch
        ``inj_branch`` at the port
2       ``nrg_data[31:0]`` of a     ``t``                      Offset ``LANE_ENERGY_LATENCY``, with
        report                                                 ``nrg_valid``
3       Nothing                     n/a                        Never
======  ==========================  =========================  ==========================================

While ``rst_n`` is low the lane's valid outputs, ``ecc_*`` and ``inj_hit`` are
low. The top releases ``rst_n`` synchronously. Inputs presented in the first
cycle with ``rst_n`` high are dropped, because the lane's own reset ends one
edge later, and inputs from the second cycle on are taken. The top presents no
write, slot, take or row in that first cycle. The top pairs results by their
tags and does not depend on the latency.

7 Clocks, resets and modes
==========================

7.1 Clocks and corners
----------------------

The clocks and their periods in the three modes are given below. The core
clock's period depends on the speed grade, which the constraints take from
the variable ``CLK_PERIOD``. One layout, built at the faster grade, is
signed off at both.

============  ============  ===============================  ==========  ===========================
Clock         Port          Functional mode ``func``         ``shift``   ``capture`` (section 7.4)
============  ============  ===============================  ==========  ===========================
``clk``       ``clk``       8.695 ns (115 MHz grade),        50 ns       50 ns
                            7.692 ns (130 MHz grade)
``ring_clk``  ``ring_clk``  50 ns, asynchronous to ``clk``   50 ns       50 ns, one clock a cycle
============  ============  ===============================  ==========  ===========================

Setup uncertainty is 260 ps and hold uncertainty 50 ps in every mode. Timing
is signed off at slow_1p08V_125C with maximum RC, at fast_1p32V_m40C with
minimum RC and at the typical corner.

7.2 Resets
----------

``rst_n`` passes through a reset synchronizer on ``clk`` and resets all core
logic and the four lanes. Each lane retimes the synchronized reset in one flop
beside its pin, so the lanes leave reset one edge after the top's logic, and
the top's reset net ends at four flops rather than at the lanes' reset trees. In
the layout the synchronized reset reaches the spine's reset pins through a
buffer tree built by location after placement, at most 8 loads a buffer
(the library's fan-out limit), and the four lane pins through a branch of
their own. ``ring_rst_n`` passes through one on ``ring_clk``.
Each asserts asynchronously and is released after two edges. The behaviour of
each reset alone is given in Kendal-PFB interface, section 7. A core reset
starts no SRAM access, so the delay lines keep their words through it, as the
banks and the golden store do. ``clk`` must run during a ring reset, since
the core takes the ring reset through a synchronizer on ``clk`` that needs 8
edges within it.

A register access crosses between the domains by a four-phase handshake. The
ring controller holds the request payload in registers without reset, stable
while the request is high. The core captures the payload when it sees the
synchronized request rise, and the ring controller waits for the synchronized
acknowledge to fall before it raises a new request. The core reset reaches the
ring domain through a two-flop synchronizer on ``ring_clk`` (``core_down``)
that samples ``rst_n`` as data and is cleared only by the ring reset, so every
flop of the ring controller sees the core reset at an edge of its own clock.
An access that finds ``core_down`` completes with status 1 and drops its
request. The status of a ``GOLD_DATA`` write and the golden store's write are
taken from one register, the write enable that drives the SRAM, which has no
reset. A write whose enable is loaded as the core reset asserts is stored and
answered with status 0, and one whose enable is not loaded is neither. The
registers that feed the golden store's SRAM inputs (request, flip pattern and
the scrubber's write-back rows) have no asynchronous reset, so they hold
through the edge at which the core reset asserts, and the golden store takes
no access at an edge in reset. A write at that edge is therefore stored whole
or not at all.

Both resets must be held low for at least 4 ``ring_clk`` cycles (200 ns). The
ring controller must see the core reset at one ``ring_clk`` edge at least and
drop an open request before the core leaves reset, because a request still
high then would pass the core's request synchronizer as a new access. A reset
that begins just after an edge is taken by the first stage of ``core_down`` at
the next edge (1 cycle) and by the second at the edge after (1 cycle), a third
edge is allowed for a metastable first sample (1 cycle), and the request
register falls at the edge after (1 cycle). This gives 4 ``ring_clk`` cycles.
The low request then reaches the core while the core leaves reset, since the
core's request synchronizer first samples at the third ``clk`` edge after
``rst_n`` rises, at least two ``clk`` cycles after the request falls.
A ring reset of the same length lets the core see the dropped request and
lower its acknowledge, which takes a few ``clk`` cycles.

7.3 Scan and clock gating
-------------------------

The design is full scan with muxed scan flops. ``scan_mode`` bypasses the
reset synchronizers, and ``scan_en`` selects shift at 20 MHz and is the test
enable of every clock gate. Of the 20 chains, chains 4L to 4L + 3 run
through lane L, chains 16 to 18 through the top's core domain and chain 19
through the ring domain. No chain crosses a clock domain or ends on the first
stage of a synchronizer. The RTL ties the scan outputs to 0, and the chains
are stitched in layout. Clock gates with a test enable gate each MAC pipe and
the lane's checksum and energy logic, and from release 1.3 on the lane's
input port registers, SRAM write words, result port registers and energy
report. In the top, from release 1.2 on, they gate the register groups of
every spine unit that load only on an event (section 10.4). Each gate's test enable is ``scan_en``, so every gated flop
shifts in shift mode and takes its functional enable in capture.

7.4 Capture in test mode
------------------------

A scan pattern is loaded by shift, captured in one cycle with ``scan_en``
low, and unloaded by the shift that loads the next pattern. Capture runs on
the tester cycle of shift, 50 ns (20 MHz), because the patterns test stuck-at
faults and gain nothing from a faster edge. The cycle begins at the rising
edge of the clocks at the block's pins, and the clocks fall 25 ns later. In
every cycle the tester changes its inputs between 5 and 20 ns after the
rising edge and compares the outputs at 35 ns, 15 ns before the next edge.
The events of one capture are listed below, timed from the capture edge.

==============================================  ===========================
Event                                           Time from the capture edge
==============================================  ===========================
Last shift edge, both clocks                    -50 ns
``scan_en`` falls, pattern inputs applied       -45 to -30 ns
Outputs compared                                -15 ns
Capture edge, ``clk`` or ``ring_clk`` alone     0 ns
Inputs held until                               +5 ns
``scan_en`` rises, next ``scan_in`` bits        +5 to +20 ns
First unload edge, both clocks                  +50 ns
==============================================  ===========================

Each capture cycle pulses either ``clk`` or ``ring_clk`` once, and the other
stays low. The two clock trees are built apart and are not balanced against
each other, with mean arrivals of 2.346 and 1.207 ns at the slow corner and
1.014 and 0.501 ns at the fast one, and the paths between the domains had no
hold repair, since in functional mode they end on synchronizers. With one
clock a cycle, a path between the domains is launched at the last shift edge
and captured a whole cycle later while its launching domain holds, so it
has the cycle for setup and cannot fail hold. Both clocks pulse together
only at shift edges, where every flop takes its scan input and no chain
crosses a domain. Pattern generation therefore uses one capture procedure
for each clock.

``scan_en`` falls in the input window of the capture cycle and rises in the
window after the capture edge, so it is low at the capture edge and high at
every shift edge, and changes at least 30 ns before either. The clock gates
take their functional enables at the capture edge. ``scan_mode`` rises in the
input window of the cycle before the first shift edge and stays high until
after the last unload edge. Both resets come straight from their pins in
test mode and are high at every shift edge. A pattern may take either reset
low in the input window of the capture cycle and must raise it again in the
window after the capture edge.

Port delays count from the mean clock arrival at the registers. Every
register's clock, the lanes' included, arrives within 2.7 ns of the pin at
the slow corner, so the input window gives input delays of 0 to 20 ns and
the strobe an output delay of 20 ns, both on the safe side. The tester's
5 ns hold less the 2.7 ns would allow a minimum input delay of 2.3 ns. The
constraints keep 0 ns, which the thinnest removal check, ``rst_n`` into the
core reset synchronizer, still meets. The lane's ports
take half the cycle on each side of its boundary, as in shift, except for
``rst_n``, ``scan_en`` and ``scan_mode``, which the top's trees bring from
the tester's pins. ``scan_en`` reaches the farthest lane 9.5 ns after its pin
at the slow corner, so these three are given 35 ns at the lane's pins, which
leaves the lane 15 ns. Nothing in capture depends on the speed grade. The constraints of the
mode ``capture`` are listed below.

=======================================  =============  ==========================================
Constraint                               Value          Derivation
=======================================  =============  ==========================================
``clk`` and ``ring_clk`` period          50 ns          the tester cycle, as in shift
Uncertainty, setup and hold              0.26, 0.05 ns  as in the other modes
Top inputs, every port                   0 to 20 ns     the input window
Top outputs, every port                  20 ns          the strobe, 15 ns before the next edge
Lane ports                               25 ns          half the cycle on each side
Lane ``rst_n``, ``scan_en``,             35 ns          20 ns at the tester, up to 15 ns in the
``scan_mode``                                           top's trees
Crossings ``clk`` and ``ring_clk``       45 ns          the cycle less 5 ns, clock latency aside,
                                                        no hold check
Case analysis                            none           ``scan_en`` and ``scan_mode`` timed from
                                                        their ports
=======================================  =============  ==========================================

The 5 ns kept from the crossing bound covers the offset between the two
trees, under 2 ns, and the setup time. ``rst_n``, ``ring_rst_n``,
``scan_en`` and ``scan_mode`` reach registers of both domains at the top, so
each is timed against both clocks, and its recovery, removal, setup and hold
are checked at every flop and clock gate against the clock of that flop.
``scan_mode`` is static, but timing it with the other tester inputs checks
its paths through the reset bypass once.

8 Floorplan and clocking
========================

8.1 Outline and utilization
---------------------------

The outline is a rectangle twice as wide as tall. It is fixed at RTL freeze
from 52% utilization in the lane and in the top, measured by the project's
floorplan script. Lane utilization is the lane's cells and macros over its
core. Top utilization is the top's own cells and macros over the top's
placement area, which is the die core less the lane footprints, the channels
between lanes and the keep-out. After placement the floorplan check allows the
lane 60% and the top 62%. The top's ceiling was 60% until release 2.1, and
release 2.2's energy check, with nine input snapshots, placed it at 61.7%,
which routed with no violation (run 67).

8.2 Size estimate
-----------------

The estimate uses 25 um2 a cell and the macro sizes of the SRAM abstracts,
which are listed below. All figures in this section are estimates until the
first synthesis.

===================================  ======================  ============
Macro                                Size (um)               Area (um2)
===================================  ======================  ============
RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77         150,650
RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78         93,181
RM_IHPSG13_1P_512x32_c2_bm_bist      416.64 x 191.34         79,720
RM_IHPSG13_2P_256x32_c2_bm_bist      702.83 x 136.97         96,267
===================================  ======================  ============

The lane holds 2 x 150,650 + 93,181 = 394,481 um2 of macros and 14,000 x 25 =
350,000 um2 of cells, 744,481 um2 in all, which needs a core of 1,431,694 um2
at 52%. The top holds 79,720 + 96,267 = 175,987 um2 of macros and 15,000 x 25
= 375,000 um2 of cells, 550,987 um2 in all, which needs 1,059,590 um2 of
placement area.

With four lanes in a row, three 30 um channels and a 9 um margin on each side,
a die of 3,740 x 1,870 um gives lanes of (3,740 - 90 - 18) / 4 = 908 um width
and 1,431,694 / 908 = 1,578 um height. The top's placement area is then
6,993,800 - 4 x 1,432,824 - 3 x 30 x 1,578 - 250 x 250 = 1,057,984 um2, and
its utilization 52.1%. The lane's is 52.0%. The regions are summarized below.

==================================  =================================
Region                              Size
==================================  =================================
Die                                 3,740 x 1,870 um
Lane, four in a row at the south    908 x 1,578 um
Channels between lanes              30 um at most
Spine, along the north edge         Full width x 292 um, about 280 um
                                    of rows inside the core margin
Keep-out, northeast corner          250 x 250 um
==================================  =================================

The keep-out lies in the spine and a lane placed four times cannot take a
notch, so the spine must be at least 250 um plus the ``fft_*`` pin band tall.
If the measured areas at freeze give a shorter spine, the outline and the
keep-out hold, the spine is made tall enough, and the shortfall of the top's
utilization from 52% is listed as a miss with its figure.

8.3 Outline at RTL freeze
-------------------------

The outline was fixed at RTL freeze from the areas measured at placement
(runs table, run 5): 160,616 um2 of lane cells, scan flops and repair buffers
included, and 439,005 um2 of the top's own cells. The lane then needs a core
of (160,616 + 394,481) / 0.52 = 1,067,494 um2. Its width is a delay line plus
the bus channel beside it, and the channel is the free variable. With the die
twice as wide as tall, four lanes, three channels of 29.76 um and side margins
of 21.12 um, a channel of 118.7 um brings both levels to 52%, and the outline
below follows.

==================================  =================================
Region                              Size at freeze
==================================  =================================
Die                                 3,357.12 x 1,678.56 um
Lane, four in a row at the south    806.40 x 1,338.12 um
Lane core                           804.48 x 1,330.56 um
Bus channel beside delay lines      118.99 um
Channels between lanes              29.76 um
Spine above the lanes               332.88 um (273.12 um needed)
Keep-out, northeast corner          250 x 250 um
Die area                            5,635,127 um2
==================================  =================================

The channel beside the delay lines carries 196 to 288 nets across each delay
line. On the two vertical signal layers at a 0.48 um pitch it holds about 490
tracks, so the buses take under 60% of them. The lane's pins lie 1.92 um apart
to fit the narrower north edge. The floorplan script measured 51.8% in the
lane and 54.1% in the top at placement.

8.4 Spine and pins
------------------

The spine follows the data from west to east. The sample fanout is placed at
the west end beside the ``smp_*`` pins, followed by the golden store and the
scrubber, then the branch map, comparators and ring controller at the centre,
above the middle channel. The reorder buffer and the FFT link logic sit at the
east end, west of the keep-out. The spine's macros lie along the north edge
with their pins facing south into the logic. The pins are placed as follows.

==========  =====================================================================
Edge        Ports
==========  =====================================================================
West        ``smp_*``
East        ``fft_*``, in the band between the keep-out and the east lane
South       ``ring_*``, ``alarm_*``, ``scan_*``, reaching the spine through the
            channels
North       ``clk`` and ``rst_n`` at the centre
==========  =====================================================================

8.5 Lane stack
--------------

The lane's macros are stacked with each pin edge facing logic, and no bus
crosses the coefficient bank, which leaves too few tracks beside it. From
north to south the lane holds the bands below.

===========================  ===============================================================
Band                         Contents
===========================  ===============================================================
Interface band               Port registers and slot control
Delay line 0                 Orientation R0, pins down
MAC band                     Both pipes, delay-line decode, checksum and energy
Delay line 1                 Orientation MX, pins up
Coefficient band             Bank decode and write path
Coefficient bank             Orientation MX, pins up, at the south edge
===========================  ===============================================================

The routed lane is shown below, north at the top, with the port registers
under the north edge and the bus channel to the east of the delay lines.

.. image:: pfb_lane_layout.png
   :width: 300
   :alt: Routed lane, delay line 0, MAC band, delay line 1, coefficient band and bank from north to south

Buses cross only the delay lines, which leave 118.99 um beside them at the
frozen outline. No macro is rotated by 90 degrees.

The read paths start at the SRAMs' clock-to-output, the slowest arc of the
block, so each macro output register is fixed before placement in the second
row outside the macro's halo, centred on its pin, or in the next row out
where that place is taken. A scan flop is 16.80 um wide and the bank's and
golden store's output pins lie 11.24 um apart, so their registers take two
rows. The SRAM's input registers and their hold cells are placed nearest the
pins, in the first row and beyond it. The floorplan check holds every SRAM
output pin to within 40 um of its register, pin centre to register centre
along both axes, at both levels (32.6 um in the lane and 25.3 um in the top,
run 18).

8.6 Clock tree
--------------

``clk`` enters at the centre of the north edge, where the root buffer is
placed in the spine. A balanced trunk runs along the spine to each lane's
clock pin at the centre of its north edge. The trunk from the root through
each lane's upper tree levels is routed at twice the minimum width and
spacing. The router may narrow a trunk wire to the default width where the
wider spacing cannot be kept. Only runs of 5 um or less are allowed, and the
repair stage on the routed top routes a longer run again together with every
net within 4 um of it.

8.7 Power grid
--------------

The lane grid has Metal1 rails, horizontal Metal5 straps over the macros and
bands, which cross the SRAMs' vertical Metal4 supply pins, and vertical
TopMetal1 straps. The lane's supply pins are on TopMetal1. The top adds
horizontal TopMetal2 straps over the whole die except the keep-out, vertical
TopMetal1 straps in the spine, the channels and the margins, and edge bars
that join the taps. VDD and VSS each enter at six TopMetal2 taps, three on the
north edge west of the keep-out and three on the south edge, and the grid is
fed at those taps in sign-off. Signals use Metal1 to Metal5 at both levels,
and nothing is placed or routed in the keep-out. Every tap reaches the die
edge (section 8.9).

8.8 IR drop and EM
------------------

The static IR drop target of 2% a rail at 1.25 times the workload's power is
shared out as 0.5% in the lane and 1.5% in the top, since the drops of the two
levels add. Static drop scales with current, so at the workload's power, which
sign-off computes, the limits are 0.4% and 1.2%.

Rails, straps and vias may carry at most 50% of the technology LEF's DC limits
at 1.25 times the workload current, which is 40% of those limits at the
current that sign-off reports. Via1 to Via4 (0.4 mA a cut) and the Metal1
rails (1 mA/um) bind first. The hot spot is expected at the east end of the
spine and the north end of the east lane, which the keep-out feeds through
fewer straps. At release 2.2 the worst item is the bottom rail of the spine
at its west end instead, at 0.864 of the allowance at 130 MHz, and the same
rail below the keep-out reaches 0.713 (run 71).

The currents are those of sign-off's grid solver, on the same layout,
powers and sources, with each standard cell's supply pins cut to the shapes
that span the cell. With the pins as drawn, the solver joins a cell's Metal1
stub to its rail through links of its own and passes grid current through
the stub, which the metal, a dead end, cannot carry (run 71). A stub carries
only its cell's current, at most 50.7 uA, which is 0.49 of the allowance on
a 0.26 um stub.

8.9 Supply taps
---------------

TopMetal2 is the kit's top metal and nothing is routed over the block, so
every tap must reach the die edge with no shape of the other rail between.
The two edge bars of each edge lie side by side, 20 um wide and 5 um apart,
VDD outside on the south edge and VSS outside on the north edge. Release 1.0
put the inner rail's taps on the inner bar, where the chip could reach them
only along the bar from the west edge. Release 1.1 changed TopMetal2 and the
supply pins alone, as a metal-only ECO on release 1.0's routed top. From
release 1.2 on, the grid script draws the same taps right after the grid,
so the first placement already has them.

The six tap sites stay where release 1.0 had them, in the middle of each
third of the south edge and of the north edge west of the keep-out. They
share the load of the lanes below and the spine above: in run 17 the south
taps carried 17% to 19% of their rail each and the north taps 13% to 18%. At
each site the outer rail keeps a 40 x 20 um pin on its own bar, 30 um west
of the site. The inner rail gets a finger of TopMetal2 from its bar to the
edge, 30 um or more east of the site, through a cut in the outer bar that
leaves 5 um on either side (TopMetal2 spacing for wide shapes). Each finger
is placed at the first point, in steps of 1 um, where the cut clears every
TopVia2 of the outer bar, so no via and no layer below TopMetal2 changes. The outer north bar stops 0.24 um short of the die
edge, at the core's edge, and each of its pins gets a patch up to the edge.

A tap's width follows from 1.25 times its current against 50% of the
technology LEF's DC limit for TopMetal2 (16 mA/um), which is 8 mA/um. The
most loaded tap of run 17 carried 15.9 mA, 19.9 mA at 1.25 times, which needs
2.5 um. The fingers are 20 um wide, the width of the bars that they join,
and the bar pins 40 um along the edge. The most loaded tap after the ECO
carries 17.6 mA (run 21), so its finger or pin is used to 0.14 of that
allowance. The taps are listed below, with their centres and sizes as the
grid script draws them.

===  ====  =====  ========  ========  ===========  ============
Tap  Net   Edge   x (um)    y (um)    Size (um)    Shape
===  ====  =====  ========  ========  ===========  ============
1    VDD   South  529.68    10.00     40 x 20      Pin on bar
2    VDD   South  1,648.56  10.00     40 x 20      Pin on bar
3    VDD   South  2,767.44  10.00     40 x 20      Pin on bar
4    VDD   North  555.96    1,655.94  20 x 45.24   Finger
5    VDD   North  1,601.88  1,655.94  20 x 45.24   Finger
6    VDD   North  2,646.28  1,655.94  20 x 45.24   Finger
7    VSS   South  592.68    22.50     20 x 45      Finger
8    VSS   South  1,708.56  22.50     20 x 45      Finger
9    VSS   South  2,849.44  22.50     20 x 45      Finger
10   VSS   North  486.96    1,668.44  40 x 20.24   Pin on bar
11   VSS   North  1,520.88  1,668.44  40 x 20.24   Pin on bar
12   VSS   North  2,555.28  1,668.44  40 x 20.24   Pin on bar
===  ====  =====  ========  ========  ===========  ============

The cuts split each outer bar into four pieces, each joined to the grid by
the TopVia2 arrays to the TopMetal1 straps below it. The keep-out is left
free, since the easternmost north tap ends more than 440 um west of it.

8.10 Metal fill and density
---------------------------

Each level's final GDS must meet the kit's density rules, the top with its
lanes inside. A fill stage of each level's flow adds dummy shapes to the
merged GDS, in the design's top cell on datatype 22 of each layer, before
sign-off reads it. The rules and their limits are listed below. Each window
is 800 x 800 um and steps by 400 um.

========================  ==========================  ===================================
Rule                      Layer                       Limit
========================  ==========================  ===================================
AFil.g, AFil.g1           Activ, fill included        35% to 55% of the die
AFil.g2, AFil.g3          Activ, fill included        25% to 65% of every window
GFil.g                    GatPoly, fill included      15% of the die or more
M1.j, M1.k, Mn.j, Mn.k    Metal1 to Metal5            35% to 60% of the die
MnFil.h, MnFil.k          Metal1 to Metal5            25% to 75% of every window
TM1.c, TM1.d              TopMetal1                   25% to 70% of the die
TM2.c, TM2.d              TopMetal2                   25% to 70% of the die
========================  ==========================  ===================================

The fill shapes and their distances in um follow from the kit's filler
rules, as listed below. Shapes are placed largest first and either way
round, each size in what the larger ones left, on the kit's 5 nm grid. The
gap is the least distance between fill shapes. Supply wires are the special
wires of the final DEF and the cell metal joined to them, and all other
metal of the layer counts as signal. Signal pins are the level's own pins,
on which the parent's wires land, and fill keeps clear of them on every
layer.

=================  =======================  ======  =======  =======  =======  ====================
Layer              Shapes (um)              Gap     Signal   Supply   Pins     Kit rules
=================  =======================  ======  =======  =======  =======  ====================
Activ              5 x 5, 5 x 3, 3 x 3,     1.0     see      see      see      AFil.a, a1, b, c,
                   5 x 1.5, 1.5 x 1.5               below    below    below    c1, d, e, i
Metal1, 3 and 4    5 x 5, 5 x 2, 2 x 2      0.6     1.0      0.42     2.0      MFil.a1, a2, b, c
Metal2 and 5       5 x 5, 5 x 2, 2 x 2      0.6     0.6      0.42     2.0      MFil.a1, a2, b, c
TopMetal1          10 x 10, 10 x 5, 5 x 5   3.0     4.9      3.0      4.9      TM1Fil.a, a1, b, c
=================  =======================  ======  =======  =======  =======  ====================

Signal wires get the kit's 1.0 um from fill to other metal on Metal1,
Metal3 and Metal4. At 1.0 um the top reached only 36.5% on Metal2 and 35.5%
on Metal5 against Mn.j's 35%, so those two layers take 0.6 um, and every
distance stays at or above MFil.c (0.42 um). Activ fill never lies over a cell, since sign-off admits
no device layer of fill over one. It keeps 0.42 um from the cells' Activ,
1.1 um from their GatPoly and Cont, 1.0 um from NWell, nBuLay and TRANS, and
1.5 um from PWell:block, the SRAMs and the lanes. Metal fill keeps 1.0 um
and TopMetal1 fill 4.9 um from the die edge and from a lane's outline, so
fill on either side of a lane's edge stays apart.

No fill is placed over the SRAMs on any layer, in the keep-out and its
5 um halo on any layer, or in the top over the lanes, which bring their own
fill. GatPoly takes no fill, since cells and SRAMs give 24.2% in the lane
and 22.8% in the top. TopMetal2 takes none either. In the top its straps
give 49.4% alone, and over the lanes the layer belongs to the top's grid,
whose straps cover half of each lane.

The fill goes into the GDS alone. The router's own fill (its density fill
command with the platform's fill rules) placed 79,021 metal shapes in the
lane's database in under a second, and the router's extraction counted them
as grounded metal, adding 2.8% to the lane's wire capacitance. Sign-off,
however, extracts the DEF with OpenROAD, and OpenROAD's extraction of the
lane's DEF gave every net the same capacitance with those 79,021 shapes as
without them (131.370 pF in all). The router's fill would also have covered
TopMetal2 under the top's straps and no front-end layer. Sign-off therefore
times the wires without fill, and the fill's cost is derived below.

The densities before and after fill, from the kit's deck on each level's
GDS (run 59), are listed below.

===========  ===========  ===========  ===========  ===========
Layer        Lane before  Lane after   Top before   Top after
===========  ===========  ===========  ===========  ===========
Activ        33.20%       35.63%       32.26%       35.82%
GatPoly      24.22%       24.22%       22.82%       22.82%
Metal1       25.50%       46.36%       25.22%       45.70%
Metal2       18.21%       41.71%       16.67%       38.80%
Metal3       21.71%       41.23%       21.34%       38.72%
Metal4       21.14%       44.03%       19.69%       40.98%
Metal5       16.85%       38.64%       17.74%       37.43%
TopMetal1    8.42%        27.04%       13.64%       32.03%
TopMetal2    0.00%        0.00%        49.39%       49.39%
===========  ===========  ===========  ===========  ===========

The top passes every density rule with no marker, with its filled lanes in
place (run 63).

The lane alone passes every density rule but TM2.c, where it has 0.00%
against 25% (run 59). The lane has no TopMetal2, and fill there would have
to clear the top's straps by 3 um. Between the strap pairs, 15 um apart on
a 40 um pitch, that leaves 9 um bands, 22.5% of the lane's area, and with
fill shapes of at most 10 um and 3 um gaps about 17%. The lane meets
TopMetal2 density only inside the top. A lane whose own DRC fails is not
taken as a checked block by the top's sign-off, so the lane's configurations
leave the density rules off, the top's run judges them over the lanes in
place, and the lane alone is listed as an open item in ``signoff/pending``.

Fill is floating, and the timing of both levels was signed off on wires
without it. Its cost was estimated as follows, on release 2.1's layouts (run
59). It was not estimated again on release 2.2's top, whose paths differ.
The router's extraction, with
each level's fill inserted into a copy of its final database, counts fill as
grounded metal, which gives more capacitance than floating fill adds. Each
net's added capacitance was spread over the net's ground capacitances in
sign-off's own slow and fast SPEF, and the path classes were timed on the
result at 130 MHz. Fill adds 5.1% to the lane's wire capacitance and 2.2% to
the top's, at most 35 fF on one lane net and 107 fF on one top net. The
worst setup path of each class at the slow corner is listed below with the
capacitance that fill adds to its data path.

====================  ===================================  ========  ========  ========  ========
Class                 Worst path with fill                 Worst     Added     Worst     Change
                                                           slack     (fF)      slack     (ns)
                                                           (ns)                with
                                                                               fill
====================  ===================================  ========  ========  ========  ========
Lane: all paths       ``u_mac.result[23]`` of pipe 1 to    +0.132    +7.9      +0.082    -0.050
                      ``u_check.square_i[30]``
Lane: SRAM reads      delay line 0 ``B_DOUT[12]`` to       +0.132    +0.4      +0.143    +0.011
                      ``captured[12]``
Lane: MAC pipes       ``u_slot.stage_tap[9]`` to           +0.306    +2.3      +0.277    -0.029
                      ``u_mac.product_i[24]``
Lane: SRAM inputs     ``u_bank.memory_enable`` to bank     +4.093    +33.0     +3.986    -0.107
                      ``A_MEN``
Lane: gate enables    ``slot_valid[1]`` to start gate      +2.236    +0.2      +2.226    -0.010
Lane: inputs          ``slot_valid[1]`` to ``start[1]``    +2.145    +0.2      +2.142    -0.003
Lane: outputs         ``u_check.chk_data[22]`` to port     +2.357    +0.7      +2.360    +0.003
Lane: resets          ``rst_n`` to ``u_reset.retimed``     +2.469    +0.3      +2.465    -0.004
Top: all paths        ``u_map.rotation[2]`` to lane 1's    +0.214    +4.3      +0.178    -0.036
                      ``centre_branch[6]``
Top: SRAM reads       golden store to ``captured[18]``     +0.426    +0.1      +0.427    +0.001
Top: SRAM inputs      ``u_golden.write_enable`` to         +4.332    +2.2      +4.311    -0.021
                      the golden store's ``A_WEN``
Top to lane           ``u_scrubber.cw_valid[3]`` to lane   +1.733    +11.2     +1.678    -0.055
                      3's ``cw_valid``
Lane to top           lane 0 ``res_valid[1]`` to           +1.414    +5.1      +1.396    -0.018
                      ``lane_res_data[16]`` of spine 0
``fft_ready``         ``fft_ready`` to                     +0.854    +2.8      +0.842    -0.012
                      ``u_reorder.queue_count[2]``
``fft_*`` outputs     ``u_reorder.fft_data[7]`` to its     +1.888    +3.3      +1.862    -0.026
                      port
``alarm_*``           ``u_registers.alarm_mismatch`` to    +0.691    +39.8     +0.582    -0.109
                      its port
``smp_*``             ``smp_valid`` to the sample clock    +2.588    +3.8      +2.562    -0.026
                      gate
Top: gate enables     ``u_check.spine_res_valid[0]`` to    +0.750    +7.4      +0.694    -0.056
                      the centre data gate
Top: resets           ``rst_n`` to ``u_core_down.second``  +4.146    +4.5      +4.121    -0.025
====================  ===================================  ========  ========  ========  ========

The first slack column is the class's worst in sign-off at 130 MHz, the
second its worst with fill, which may be another path. The delay-line reads
gain 0.011 ns, because fill delays the capture flops' clock (47 ps) more
than the macro's (38 ps). The lane's worst path becomes a MAC result into
the energy check, which loses 0.058 ns from +0.140 ns, mostly on its launch
flop's 0.21 pF output net. Every class keeps positive setup slack, the lane
with +0.082 ns and the top with +0.178 ns. Hold at the fast corner moves
from +0.059 to +0.085 ns in the lane and from +0.118 to +0.115 ns in the
top. The estimate adds capacitance to clock nets as well, which can delay a
capture clock and so hide part of a path's loss, so the figures are
estimates, not bounds. The lane's timing views leave out its fill, so the
top's paths into and out of the lanes count only the top's side of it.

9 Budgets
=========

9.1 Top ports
-------------

Port budgets are taken from the mean clock arrival at the port registers. The
ports are modelled with a sg13g2_buf_4 driver and a 15 fF load. The budgets
are listed below, with the time left inside the block, which is the period
less the budget and the 260 ps setup uncertainty.

============================================  =========  ========  ===========
Ports                                         Direction  Budget    Left inside
============================================  =========  ========  ===========
``smp_*``                                     Input      3.5 ns    4.935 ns
``fft_ready``                                 Input      4.35 ns   4.085 ns
``fft_valid``, ``fft_first``, ``fft_data``    Output     4.35 ns   4.085 ns
``alarm_*``                                   Output     4.8 ns    3.635 ns
``ring_in_*``                                 Input      22.5 ns   27.24 ns
``ring_out_*``                                Output     22.5 ns   27.24 ns
============================================  =========  ========  ===========

9.2 Lane ports
--------------

Each lane port but ``rst_n`` is registered within 50 um of its pin on both
sides of the boundary. ``rst_n`` runs from the top's one reset synchronizer
to all four lanes, up to about 1.6 mm, and its path to each lane's retiming
flop is timed like any other within the same half-period budget (2.8 ns of
recovery slack inside the lane at the slow corner at 8.695 ns, run 18, and
2.47 ns at 7.692 ns, run 52). The lane constraints split the period into two
halves, with lane inputs arriving half a period, rounded up to 0.05 ns (4.35
ns at 115 MHz, 3.85 ns at 130 MHz), after the mean clock and lane outputs
leaving as long before it. A boundary path is one clock-to-output delay and less than 100 um
of wire, which leaves wide margin in both halves. Flat timing across the
hierarchy checks the whole path.

9.3 Alarm latency, throughput and size
--------------------------------------

The alarm latency is planned at 4 cycles against the 6 allowed (section 5.2).
The throughput goals below are printed by the sustained full-scale noise
workload of the testbench, which runs with the scrubber writing and gives the
activity for power.

=========================  ============  ===================================
Figure                     Goal          Source
=========================  ============  ===================================
``frame_cycles``           at most 128   Cycles between output frames
``duplicates_per_frame``   at least 56   Duplicate comparisons a frame
=========================  ============  ===================================

The cell limits of 28,000 for the lane and 30,000 for the top's own logic are
the ceilings of section 2.4.

9.4 Speed grades
----------------

The 130 MHz grade shortens the core clock to 7.692 ns and changes nothing
else of the block. Its constraints follow from those of the 115 MHz grade as
listed below.

=====================================  ================  ================  ==========================================
Constraint                             115 MHz           130 MHz           Derivation
=====================================  ================  ================  ==========================================
``clk`` period, ``func``               8.695 ns          7.692 ns          the grade
``clk`` and ``ring_clk``, ``shift``    50 ns             50 ns             the tester's shift clock
``ring_clk``                           50 ns             50 ns             the register ring's own clock
Uncertainty, setup and hold            0.26, 0.05 ns     0.26, 0.05 ns     unchanged
Top port budgets (section 9.1)         as listed         same in ns        the neighbours' delays do not scale
Lane port budgets (section 9.2)        4.35 ns           3.85 ns           half the period, rounded up to 0.05 ns
Crossings ``ring_clk`` and ``clk``     8.695 ns          7.692 ns          one ``clk`` period, clock latency aside
``rst_n`` to its synchronizer          8.695 ns          7.692 ns          one ``clk`` period in place of recovery
``ring_rst_n`` to its synchronizer     50 ns             50 ns             one ``ring_clk`` period
=====================================  ================  ================  ==========================================

The crossing bound of one ``clk`` period holds at either grade, because the
core takes a request's payload two ``clk`` edges after the synchronized
request and the ring takes a response two ``ring_clk`` edges after the
synchronized acknowledge. In shift mode the crossings keep the grade's
functional bound, which is tighter than any shift path needs. A ring reset
and its 8 ``clk`` edges (section 7.2) apply in functional mode, since in
test mode both resets bypass their synchronizers. The time left inside the top behind each port budget is
1.003 ns shorter than in section 9.1: 3.932 ns for ``smp_*``, 3.082 ns for
``fft_ready`` and the FFT outputs, and 2.632 ns for ``alarm_*``.

An SRAM read is captured in a scan flop beside the macro with no logic
between them, so its budget is the macro's clock-to-output time at the slow
corner with the 5% derate and its output load, the flop's setup time of
0.32 ns, the 0.26 ns of setup uncertainty and the skew between the two
clocks. The wire adds less than 10 ps. The budgets at 7.692 ns are listed
below (run 52).

=================  ===============  ==============  ===========  ===========
SRAM type          Use              Clock to        Read path    Left at
                                    output                       7.692 ns,
                                                                 before skew
=================  ===============  ==============  ===========  ===========
2P 512x32          Delay lines      6.93 ns         7.51 ns      0.18 ns
1P 512x32          Golden store     6.74 ns         7.32 ns      0.37 ns
2P 256x32          Reorder buffer   5.56 ns         6.14 ns      1.55 ns
1P 256x64          Banks            5.47 ns         6.05 ns      1.64 ns
=================  ===============  ==============  ===========  ===========

The skew between a macro clock and its capture flops, with the
reconvergence credit, is -0.04 ns at the delay lines, +0.05 ns at the golden
store, +0.03 ns at the reorder buffer and -0.01 ns at the banks in the
layout of run 52, so the delay-line read meets 7.692 ns with 0.13 ns. A
macro clock moved earlier than it arrives now gains that time on the read.
It loses the same on the setup of the macro's inputs, whose setup times are
negative, and on the hold of the read data at the fast corner, whose
clock-to-output time exceeds 1.7 ns. A macro clock moved later loses on the
read and on the hold of the inputs. The slacks of those paths at the
present arrivals bound each move as below (run 52).

=================  =================================  =================================
SRAM type          Earlier by at most                 Later by at most
                   than now                           than now
=================  =================================  =================================
2P 512x32          2.22 ns (hold of the read data)    0.13 ns (read setup)
1P 512x32          2.13 ns (hold of the read data)    0.34 ns (hold of the inputs)
2P 256x32          1.76 ns (hold of the read data)    0.17 ns (hold of the inputs)
1P 256x64          1.78 ns (hold of the read data)    0.06 ns (hold of the inputs)
=================  =================================  =================================

Every read and every macro input meets its setup and hold at both grades
with the arrivals that the clock tree builder gives, so the clock-tree
scripts plan no offset at the macros. The delay lines have the least
margin. Moving their clocks 0.17 ns earlier would make the lane's MAC pipes
(+0.31 ns) its worst paths, at the cost of 0.17 ns of the inputs' 5.16 ns.

10 Power
========

10.1 Workload and target
------------------------

Power is the sign-off command's figure at the typical corner, with the
activity of the testbench's sustained full-scale noise run on the routed
netlist, counted over the run's peak window. The window runs from the start
of output frame 9 to the start of output frame 37, 28 frames at the full
input rate with the scrubber writing, and the run prints its bounds as the
figures ``workload_start_ns`` and ``workload_end_ns``. A lane's figure comes
from its own testbench, which replays lane 0's traffic of that run. That
replay prints no window, so ``scripts/lane_window.py`` derives it from the
replay's trace: frames 9 to 19, in which every frame spans 128 cycles with 64
sample writes and the same slots as frame 9, and writes it into the lane's
configuration, where ``make check-lane-window`` compares it with the trace.
The top counts each lane at its lane's figure. IR drop and EM are judged at
1.25 times that power.

Up to release 1.2 every figure was the average over the whole run, 64,306
cycles at the top, of which about 89% are configuration over the register
ring with the filter idle. Both figures are given below (runs 19 to 21 and
28 for the whole run, run 31 for the window).

=====================  ===========  ===========  ===========  ===========
Figure (mW)            1.1 whole    1.1 window   1.2 whole    1.2 window
=====================  ===========  ===========  ===========  ===========
Lane                   16.21        28.99        16.21        28.99
Top's own cells        34.69        36.42        12.47        22.31
Top with four lanes    99.51        152.40       77.29        138.28
=====================  ===========  ===========  ===========  ===========

From release 1.3 on, power, IR drop and EM are judged on the window only.
The project's target is 129.5 mW for the top with its lanes, 15% below
release 1.1's peak figure of 152.40 mW, at the same function, clock,
outline and targets. It replaces the 84.5 mW that release 1.2 derived from
the whole-run average, since the specification sets power at the peak
workload, and a target on the average mostly rewards savings in the idle
configuration cycles.

At the 130 MHz grade the testbench runs at 7.692 ns, so the same window
holds the same cycles in 88.5% of the time. The target there is 146.4 mW,
129.5 mW scaled by 130/115, which keeps the energy a cycle of the 115 MHz
target. Leakage does not scale with the clock, so the target is slightly
looser than the energy a cycle alone would give. IR drop and EM are judged at 1.25 times the faster grade's power,
which is the higher.

10.2 Breakdown
--------------

Over the whole run of release 1.1, the groups below are the sign-off
command's figures (run 19 for the lane, run 21 for the top). The top's
internal, switching and leakage figures cover its own cells, and its macro
figure holds the four lanes and its two SRAMs.

============  ========  ========  =========  =======  =====  ==========  =============  =====
Level         Total     Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
============  ========  ========  =========  =======  =====  ==========  =============  =====
Lane          16.21     12.99     3.21       0.003    2.07   5.11        2.51           6.51
Top           99.51     28.13     6.55       0.006    8.28   22.19       0.88           68.16
============  ========  ========  =========  =======  =====  ==========  =============  =====

The units below come from the power check's table of instances, split by
``scripts/power_breakdown.py``. Registers, clock gates and SRAMs carry their
unit in their names. Logic cells are given to the units whose registers and
macros they feed, and the clock tree and the repair buffers are listed by
themselves. Figures are in mW.

=============================================  ======  =========  =====  =====
Lane unit                                      Total   Registers  Logic  SRAM
=============================================  ======  =========  =====  =====
Coefficient bank, decoder and write path       3.027   0.714      0.056  2.257
Delay line, pipe 1                             2.726   0.575      0.026  2.125
Delay line, pipe 0                             2.719   0.568      0.026  2.125
MAC pipe 1                                     1.351   0.713      0.638
MAC pipe 0                                     1.318   0.714      0.604
Slot control, pipes 0 and 1                    0.493   0.467      0.025
Pipe enables and their gates                   0.220   0.216      0.004
Checksum and energy, with its gate             0.441   0.277      0.163
Port registers                                 0.873   0.859      0.014
Reset retiming flop                            0.005   0.005
Clock tree (buffers)                           2.064
Repair buffers                                 0.955
=============================================  ======  =========  =====  =====

=============================================  ======  =========  =====  =====
Top unit                                       Total   Registers  Logic  SRAM
=============================================  ======  =========  =====  =====
Four lanes at 16.21 mW each                    64.823
Energy check                                   4.883   4.861      0.022
Golden store                                   3.967   0.639      0.019  3.309
Scrubber, with its gate                        3.500   3.343      0.157
Sample fanout and input energy                 3.266   3.235      0.030
Checksum pairing and comparison                3.193   3.157      0.036
Register file, with its gate                   2.190   2.188      0.002
Sequencer, map and voter                       1.982   1.977      0.005
Reorder buffer                                 1.895   1.865      0.005  0.024
Ring crossing                                  0.841   0.811      0.029
Ring controller                                0.173   0.100      0.073
Reset synchronizers                            0.028   0.026      0.002
Clock tree (buffers)                           8.169
Spine repeaters and repair buffers             0.601
=============================================  ======  =========  =====  =====

Over the window (run 31), the groups are the following. The lane is the
same at releases 1.1 and 1.2.

=============  ========  ========  =========  =======  =====  ==========  =============  ======
Level          Total     Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
=============  ========  ========  =========  =======  =====  ==========  =============  ======
Lane           28.993    24.159    4.830      0.003    2.670  6.995       4.108          15.220
Top, 1.1       152.395   27.599    8.819      0.006    8.271  23.391      2.868          117.864
Top, 1.2       138.284   14.629    7.677      0.007    6.326  11.084      3.060          117.814
=============  ========  ========  =========  =======  =====  ==========  =============  ======

The units on the window follow, in mW.

==========================================  ======  =========  =====  ======
Lane unit, releases 1.1 and 1.2             Total   Registers  Logic  SRAM
==========================================  ======  =========  =====  ======
Coefficient bank, decoder and write path    6.206   0.828      0.081  5.297
Delay line, pipe 1                          5.804   0.798      0.045  4.961
Delay line, pipe 0                          5.791   0.784      0.046  4.962
MAC pipe 1                                  2.299   1.178      1.121
MAC pipe 0                                  2.233   1.175      1.059
Port registers                              0.894   0.869      0.025
Checksum and energy                         0.733   0.454      0.280
Slot control, pipes 0 and 1                 0.587   0.542      0.043
Result port registers, pipes 0 and 1        0.368   0.362      0.006
Clock gates, reset flop, outputs            0.032
Clock tree (buffers)                        2.656
Repair buffers                              1.389
==========================================  ======  =========  =====  ======

==========================================  ========  ========
Top unit                                    1.1       1.2
==========================================  ========  ========
Four lanes at 28.99 mW each                 115.971   115.971
Clock tree (buffers)                        8.164     5.993
Energy check                                4.965     0.922
Checksum pairing and comparison             4.504     3.617
Sample fanout and input energy              4.396     3.781
Reorder buffer, with its SRAM               4.053     3.501
Scrubber                                    2.758     0.578
Register file                               2.246     0.235
Sequencer, map and voter                    2.042     1.149
Spine repeaters and repair buffers          1.638     1.719
Ring crossing                               0.913     0.541
Golden store, with its SRAM                 0.553     0.099
Ring controller and reset synchronizers     0.194     0.177
==========================================  ========  ========

Over the whole run, nearly all register power is the clock pin of a flop
that is clocked in every cycle. An idle sg13g2_sdfrbpq_1 draws about 4.6 uW
at 115 MHz, and the top's 4,770 flops change value in less than 2% of the
cycles. On the window the lanes are 84% of release 1.2's figure, and 15.22
mW of a lane's 28.99 mW are its SRAMs. An SRAM's clock energy is zero while
its memory enable is low, and a pin toggle costs at most 0.1 pJ against 36
to 42 pJ an access, so SRAM power is set by the accesses that the function
needs. Every port and SRAM input register of the lane is clocked in every
cycle, and so are the top's input energy pipeline (239 flops), the slot
descriptors to the lanes (195 flops) and the pairing unit's checksum history
(175 flops). The golden store is read only for scrub rows on the window
(0.02 mW).

10.3 Measures
-------------

The saving expected of each measure is derived from the breakdown, and the
work follows its order. A gated flop is taken to save 95% of its power in
the cycles when its gate is closed, and a gate costs about one idle flop.
Release 1.2 made measures P1, P2, P3 and P5, derived from release 1.1's
whole-run breakdown.

===  ===============================================  =========================================  ========
No.  Measure                                          Derivation                                 Expected
===  ===============================================  =========================================  ========
P1   Gate the spine units that move only while the    15.11 mW of registers (energy check,       12.8 mW
     filter runs (energy check, sample fanout,        fanout, checksum pairing, sequencer and
     checksum pairing, sequencer and map, reorder     map, reorder buffer) x 0.89 idle x 0.95
     buffer), group by group, on their load enables
P2   Clock tree below the new gates                   8.17 mW x 0.8 of the sinks behind gates    3.5 mW
                                                      x 0.89 idle x 0.6 below the gates
P3   Gate the register file and the ring crossing's   3.00 mW x 0.9                              2.7 mW
     core side on their writes
P4   Golden store read only when a bank row needs     3.31 mW of reads, depending on the scrub   0 to 3 mW
     the word                                         rate while the filter is idle
P5   Gate the scrubber's groups on their own loads    3.34 mW, about a third idle                1.0 mW
P6   Gate the lane's port registers on their valids   0.86 mW a lane x 0.6 idle x 4 lanes        2.0 mW
P7   Sample bus to the lanes, repair sizes            The bus holds between samples once the     < 0.5 mW
                                                      fanout is gated (P1); 0.60 mW of
                                                      repeaters
===  ===============================================  =========================================  ========

Release 1.3 takes its measures from the window's breakdown. The lanes'
SRAM accesses (4 x 15.22 mW) are fixed by the function, so the 8.8 mW
needed below release 1.2's peak must come from the 55.1 mW of the lanes'
other cells and the top's 20.5 mW of cells other than SRAMs. The fractions
of cycles in which a group is clocked are those of the window's activity.

===  ===============================================  =========================================  ========
No.  Measure                                          Derivation                                 Expected
===  ===============================================  =========================================  ========
L1   Gate the lane's input port registers on their    Write word 39 flops open 0.50, slot        2.1 mW
     valids (write word, slot descriptors, bank       descriptors 22 at 0.12, bank row 47 at     (4 lanes)
     row, injection settings)                         0.03, injection 41 at 0: 0.52 mW a lane
L2   Hold the delay lines' and the bank's SRAM        Delay-line write words 2 x 39 flops at     1.3 mW
     write words still between writes                 0.50, bank write word 39 at 0.03: 0.32     (4 lanes)
                                                      mW a lane
L3   Gate the lane's result port registers, MAC       2 x 43 and 2 x 32 flops from 0.98 to       2.8 mW
     results, energy squares and report on the        0.12, squares 62 from 0.36 to 0.13,        (4 lanes)
     cycles that load them                            report 36 to 0.01: 0.71 mW a lane
T1   Write the pairing unit's checksum history as     175 flops from 0.99 to 0.14                0.61 mW
     a ring, one entry an event
T2   Clock the lane descriptors with their valids,    132 flops from 1.00 to 0.23, 20 from       0.49 mW
     the schedule only at slot starts                 1.00 to 0.13
T3   Give each phase of the input energy pipeline     209 flops from 1.00 to 0.50                0.43 mW
     its own gate
T4   Gate the reorder buffer's queue entries, link    136 flops from 0.63 to 0.13, 34 from       0.40 mW
     word and SRAM address and data                   0.63 to 0.50, 48 from 1.00 to 0.50
T5   Load the pairing unit's result word and CRC      89 flops from 0.94 to 0.50                 0.16 mW
     for primaries only
T6   Clock the scrubber's row numbers when a row      17 flops from 1.00 to 0.04                 0.07 mW
     begins or is issued
===  ===============================================  =========================================  ========

L1 to L3 and T1 to T6 together give about 8.4 mW, besides what the clock
trees below the new gates save, against the 8.8 mW needed. The lane's MAC
pipes, delay lines and slot control are clocked in 98% or more of the
window's cycles and keep their gates as they are. Operand isolation of the
MAC inputs saves nothing there, for the same reason. The golden store's
reads (P4) are 0.02 mW on the window.

10.4 Clock gates
----------------

Each spine unit clocks its register groups through the clock gate wrapper,
on the condition under which the group loads. Where the gate's enable is
exactly that condition, the group has no hold multiplexer. Each gate's test
enable is ``scan_en``. A group with flops that must take a value in reset
also has the reset in its enable, taken from the last stage of the core's
reset synchronizer (``reset_active``), so that the raw reset reaches only
reset pins. The SRAMs' enable registers, the synchronizers and most valid
and pulse flops stay on the free-running clock, so every SRAM enable samples
0 at the first edge after a reset (section 3.3). Data registers of the
sample fanout, the reorder buffer's input, the checksum spine and the
scrubber's lane bus hold their last value while their valid is low, where
they used to follow their inputs, and every reader of them is qualified by
that valid. The gates are listed by unit below, with the flops of the routed netlist
whose clock comes from a gate (run 37). Of the top's 4,773 flops, 4,396 are
behind one of its 108 gates, against 4,348 of 4,770 behind 78 at release
1.2.

==============================  =====  ==============  =================================================
Unit                            Gates  Flops behind    Enables
==============================  =====  ==============  =================================================
Energy check                    17     990 of 995      Sample energy per lane, window ends, judging
Checksum pairing                17     624 of 638      Each lane's result or checksum, history entries,
                                                       primaries' result and CRC
Sequencer, map and voter        20     396 of 408      Slot times, schedule, descriptor stages, votes,
                                                       freeze
Sample fanout                   15     623 of 653      Accepted samples, write pipeline stages, each
                                                       phase of the input energy and counts
Register file                   7      616 of 634      Register writes, access steps, each counter
Reorder buffer                  11     369 of 382      Results in, queue entries, link word, SRAM
                                                       address and data, frame start and abort
Ring crossing, core side        2      75 of 236       Captured request, response of a done access
Scrubber                        16     595 of 595      Unit work, row numbers, row buffer pushes,
                                                       windows, lane bus
Golden store                    3      108 of 113      Accesses in flight, writes, ring reads
==============================  =====  ==============  =================================================

From release 1.3 the lane has 17 gates, which clock 997 of its 1,224 flops
(732 behind 3 gates before). They are listed below. None of the lane's new
groups has a reset, and each is read only under the valid that loads it, so
the lane's outputs are defined as section 6.2 gives them.

==============================  =====  ==========================================================
Group                           Gates  Enable
==============================  =====  ==========================================================
MAC pipes                       2      Slot or pipe active (as before)
Checksum and energy             1      Checksum, energy sum or take due (as before)
Write word at the pins          1      ``wr_valid``
Slot descriptors                2      ``slot_valid`` of the pipe
Bank row at the pins            1      ``cw_valid``
Injection settings              1      ``inj_en``
Delay-line SRAM write words     2      Sample write of the line
Bank SRAM write word            1      Bank row write
Result port registers           2      Result valid of the pipe
MAC result registers            2      Last tap of the pipe
Energy squares, report          2      Primary result, take
==============================  =====  ==========================================================

10.5 Result
-----------

Over the whole run, the top of release 1.2 draws 12.47 mW of its own against
34.69 mW, and with its four lanes 77.29 mW against 99.51 mW, 22.3% less (run
28). Its registers fell from 22.19 to 4.42 mW and its clock tree buffers from
8.17 to 3.50 mW.

Over the window, release 1.3 draws 126.22 mW for the top with its four
lanes, against 152.40 mW at release 1.1 (17.2% less) and 138.28 mW at
release 1.2, which meets the target of 129.5 mW (run 37). A lane draws 26.96
mW against 28.99 mW: its port registers fell from 0.89 to 0.33 mW, its
result port registers from 0.37 to 0.09 mW, its checksum and energy unit
from 0.73 to 0.51 mW and its clock tree from 2.66 to 1.97 mW, 2.04 mW in
all against the 1.55 mW that L1 to L3 were expected to give. The top's own
cells draw 18.40 mW against 22.31 mW, of which the clock tree 4.25 against
5.99 mW, 3.91 mW in all against the 2.2 mW expected of T1 to T6. The first
layout of the lane gained 2.07 mW, and a hold margin raised for every end
took 0.62 mW of it back, until the SRAM inputs got a padding pass of their
own (run 32).

11 Row-write fix
================

With the filter enabled and ``CTRL.SCRUB_EN`` low, releases 1.0 to 1.3 serve
a second ``ROW_CTRL.GO`` only after the scrubber's gated clock has run
without a request, because the flag that marks a fetched row write
(``go_fetched``) clears only on that clock once ``GO`` has fallen, and the
clock stops in the same cycle when the row has left in a scrub window
(Kendal-PFB interface, section 6.3, gives the intended behaviour). Two
next-state functions of the top change:

==========================  ================================================  ====================================
Register                    Releases 1.0 to 1.3                               Release 1.4 on
==========================  ================================================  ====================================
``u_scrubber.go_fetched``   cleared in a cycle with ``go_request`` low        cleared with ``go_done``
``u_registers.go_bit``      a ``ROW_CTRL`` write keeps ``GO`` if it was set   kept only if ``go_done`` is low
==========================  ================================================  ====================================

``go_done`` is one of the terms that keep the scrubber's clock running, so
the flag now falls at the edge at which ``GO`` falls, whatever ``SCRUB_EN``
is. The scrubber's clock enable and gate are unchanged, so the clock runs in
exactly the cycles in which it ran before. The change to ``go_bit`` keeps a
``ROW_CTRL`` write that clears ``GO`` in the cycle of ``go_done`` from
starting a second row write, which the first change would otherwise allow.

Release 1.4 (commit 1b1d1f8) made the change as a functional ECO of release
1.3's routed top: 4 cells added, 4 removed, none moved and 18 nets rerouted
(runs 43 to 48). From release 2.0 on, the change is part of the RTL and the
top is laid out from it.
