.. ---------------------------------------------------------------------------
.. interface.rst    Ports, registers and ring protocol of Kendal-PFB
.. ---------------------------------------------------------------------------

==========================
Kendal-PFB interface
==========================

1 Overview
==========

Kendal-PFB is the polyphase channelizer front end of a payload processor. It
takes one complex 12-bit sample every two cycles of ``clk`` (115 MHz, or
130 MHz in the faster speed grade), filters
it through a critically sampled 64-branch polyphase filter with 8 taps per
branch, and sends the 64 branch outputs of every frame to the FFT block over a
32-bit valid/ready link. Software reaches the block over a byte-wide register
ring in its own clock domain (``ring_clk``, 20 MHz). The filter is computed on
four identical lanes, most branches twice, and the block compares the copies
and raises alarms. The computation itself is described in the plan. This
document gives what is seen at the ports and registers.

2 Ports
=======

The top-level ports of ``pfb_top`` are listed in the following table.

============================  =====  ==========  ==========================================
Port                          Dir    Clock       Function
============================  =====  ==========  ==========================================
``clk``                       in                 Core clock, 115 or 130 MHz
``rst_n``                     in     async       Core reset, active low
``smp_valid``                 in     clk         Input sample strobe
``smp_i[11:0]``               in     clk         Input sample, in-phase, two's complement
``smp_q[11:0]``               in     clk         Input sample, quadrature
``fft_valid``                 out    clk         Output word valid
``fft_first``                 out    clk         Output word is branch 0 of a frame
``fft_data[31:0]``            out    clk         Branch output, I in 31:16, Q in 15:0
``fft_ready``                 in     clk         FFT block accepts the word
``alarm_mismatch``            out    clk         Checksum mismatch seen (sticky)
``alarm_energy``              out    clk         Energy excursion on every lane (sticky)
``alarm_ecc``                 out    clk         Uncorrectable ECC error seen (sticky)
``alarm_lane[3:0]``           out    clk         Lane voted failed (sticky, one bit a lane)
``ring_clk``                  in                 Ring clock, 20 MHz, asynchronous to clk
``ring_rst_n``                in     async       Ring reset, active low
``ring_in_valid``             in     ring_clk    Ring input byte valid
``ring_in_data[7:0]``         in     ring_clk    Ring input byte
``ring_out_valid``            out    ring_clk    Ring output byte valid
``ring_out_data[7:0]``        out    ring_clk    Ring output byte
``scan_en``                   in     both        Scan shift enable
``scan_mode``                 in     static      Scan test mode
``scan_in[19:0]``             in     both        Scan chain inputs
``scan_out[19:0]``            out    both        Scan chain outputs
============================  =====  ==========  ==========================================

All ``clk`` ports are sampled and driven by registers on the rising edge of
``clk``. Ring ports are sampled and driven on the rising edge of ``ring_clk``.
``scan_mode`` must be low in functional operation. After it falls, both
resets (``rst_n`` and ``ring_rst_n``) must be asserted for at least the
minimum length of section 7, because scan leaves the reset synchronizers,
the lanes' reset retiming flops and the ring controller in shifted states.
The core reset alone does not clear the ring controller, which can then send
a response that was never requested, or serve a request that was never sent
and hold the ring busy until a ring reset. Shifting can also write every
SRAM, so the golden store must be loaded again and the start-up of section
6.2 followed before ``CTRL.ENABLE`` is set.

3 Sample input
==============

A sample is transferred in every cycle in which ``smp_valid`` is high while
the filter is enabled (``CTRL.ENABLE``) and the core is out of reset. Samples
that arrive while the filter is disabled or the core is in reset are dropped.

The first sample accepted after ``CTRL.ENABLE`` rises is branch 0 of input
frame 0. Every accepted sample advances the branch by one, and branch 63 is
followed by branch 0 of the next frame. Sample ``n`` of the stream belongs to
frame ``n div 64`` and branch ``n mod 64``.

``smp_valid`` must be low for at least one cycle between two samples, so the
rate is at most one sample every two cycles. A sample whose ``smp_valid``
follows a sample in the previous cycle is a protocol error. It is dropped,
does not advance the branch, and sets ``STATUS.OVERRUN``.

The input may pause for any number of cycles. A pause never holds back a frame
whose 64 samples have all been accepted.

4 Filter output
===============

For input frame ``f`` and branch ``b`` the filter output is

.. code-block:: text

   acc(f, b) = sum over k = 0..7 of  c(b, k) * x(64 (f - k) + b)
   y(f, b)   = saturate16( (acc(f, b) + 2^13) >> 14 )

computed separately for I and Q, where ``x`` is the 12-bit input sample,
``c(b, k)`` the signed 16-bit coefficient of tap ``k`` of branch ``b`` (golden
store address ``8 b + k``), ``>>`` an arithmetic shift and ``saturate16`` a
clamp to -32768..32767.

Output frames are produced for input frames 7 onwards after the filter is
enabled, because the taps of earlier frames would read samples from before
the enable. Every output frame ``f`` is sent as 64 words in branch order, word
``b`` holding ``{y_I(f, b), y_Q(f, b)}``, with ``fft_first`` high on word 0.
A word is transferred in a cycle with ``fft_valid`` and ``fft_ready`` both
high. ``fft_valid`` stays high and the word stays unchanged until it is
transferred. Frames leave in input order. While ``fft_valid`` is low,
``fft_first`` and ``fft_data`` keep the last word transferred, and they are 0
from a core reset until the first word is presented.

The output reorder buffer holds four frames. A frame is given a buffer when
the first slot that computes it starts, and a buffer is freed when word 63 of
its frame has been transferred. If no buffer is free when a frame needs one,
the whole frame is dropped, ``DROP_COUNT`` is incremented and
``STATUS.DROPPED`` is set. A frame is never overwritten before it has been
sent, and frames are never mixed. While ``fft_ready`` stays high, one frame
leaves every 128 cycles at full input rate.

If the filter is disabled, frames whose samples have all been accepted are
still computed and sent. A frame that was incomplete when the filter was
disabled is discarded, and no computation of it starts after the disable.

5 Alarms
========

The alarm outputs are sticky. They are cleared together by
``COMMAND.CLEAR_ALARMS``. If an alarm event occurs in the cycle in which the
clear takes effect, the alarm stays set.

================  =============================================================
Alarm             Set when
================  =============================================================
alarm_mismatch    Two checksums of one branch differ, or the recomputed checksum
                  of a received primary result differs from its lane's checksum
alarm_energy      The energy check finds every mapped lane out of tolerance in
                  the same window
alarm_ecc         A lane reports an uncorrectable delay-line or bank error, or
                  the scrubber reads an uncorrectable golden-store word
alarm_lane[L]     Lane L is voted failed, or is forced out while another lane
                  is already out of the map
================  =============================================================

``alarm_mismatch`` rises at most 6 ``clk`` cycles after the later of the two
differing checksums leaves its lane, and the lane map is frozen in the same
cycle. Checks and alarms are off until output frame 7 after the enable, and
while ``CTRL.CHECK_EN`` is low. An uncorrectable golden word sets
``GOLD_ERROR`` and ``STATUS.GOLD_BAD`` at every scrubber read of it, with
checks on or off, and raises ``alarm_ecc`` only at a read while checks are on.

6 Register ring
===============

6.1 Packets
-----------

The ring carries packets of bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. A cycle with ``ring_in_valid`` low ends a packet, and
a packet that ends before its length is discarded. Data bytes are sent least
significant first.

The packet formats are given in the following table.

==========  ========================================  ==========================
Byte        Request                                   Response
==========  ========================================  ==========================
0           ``{0, WRITE, HOP[5:0]}``                  ``{1, WRITE, STATUS[1:0], 0000}``
1           ``ADDRESS[7:0]``                          ``ADDRESS[7:0]``
2 to 5      ``DATA[31:0]`` (write only)               ``DATA[31:0]`` (read only)
==========  ========================================  ==========================

A read request is 2 bytes and its response 6. A write request is 6 bytes and
its response 2. A read response with an error status carries zero data.

Each block on the ring takes a request whose ``HOP`` is 0 as its own. It
forwards a request with a non-zero ``HOP`` with ``HOP`` decremented, and
forwards every response unchanged. A forwarded byte is launched on
``ring_out`` at the ``ring_clk`` edge after the edge that samples it. The last
byte of the response to an own request is launched within 16 ``ring_clk``
edges of the edge that samples the request's last byte.

An own request reaches the core at the second ``ring_clk`` edge after the edge
that samples its last byte. The core does the access at the third rising edge
of ``clk`` after that, or at the fourth when the synchronizer resolves late. A
read returns the register as it stands after that edge, and a write takes
effect at the next edge.

The ring master keeps at most one request outstanding on the whole ring. A
byte that arrives while this block is sending a response is dropped.

The response status codes are as follows.

======  =========================================================
Status  Meaning
======  =========================================================
0       The access was done
1       The core was in reset; no access was done
2       No register at that address; no access was done
======  =========================================================

6.2 Registers
-------------

Registers are 32 bits wide at word addresses. Unlisted bits read as 0 and
ignore writes. The registers are listed below with their reset values.

=======  ==============  ====  ===========  =========================================================
Address  Name            Type  Reset        Fields
=======  ==============  ====  ===========  =========================================================
0x00     ID              RO    0x4B504642   Block identifier
0x01     CTRL            RW    0x00000006   [0] ENABLE, [1] SCRUB_EN, [2] CHECK_EN
0x02     COMMAND         WO    0            [0] UNFREEZE, [1] CLEAR_ALARMS, [2] CLEAR_COUNTS,
                                            [7:4] RESTORE (one bit a lane). A RESTORE that
                                            takes effect also clears that lane's FAULT_COUNT.
                                            An UNFREEZE inside a slot time reaches the
                                            schedule at the next slot time.
0x03     STATUS          RO    0            [3:0] LANE_OUT, [4] FROZEN, [5] SCRUB_DONE,
                                            [6] DROPPED, [7] OVERRUN, [8] GOLD_BAD,
                                            [9] RUNNING
0x04     ALARM           RO    0            [0] MISMATCH, [1] ENERGY, [2] ECC, [7:4] LANE
0x05     LANE_FORCE      RW    0            [3:0] force lane out. Once its bit is cleared, a
                                            lane returns unless it was voted failed (section 8).
0x06     VOTE_LIMIT      RW    4            [7:0] lost votes that fail a lane (0 acts as 1)
0x07     CLEAN_FRAMES    RW    16           [7:0] clean frames that unfreeze the map (0
                                            unfreezes at the next frame boundary)
0x08     FAULT_COUNT     RO    0            [8L+7:8L] lost votes and ECC reports of lane L
                                            (saturating)
0x09     MISMATCHES      RO    0            [15:0] checksum mismatches seen (saturating)
0x0A     DUP_COUNT       RO    0            [31:0] duplicate comparisons completed (wraps)
0x0B     FRAME_COUNT     RO    0            [31:0] output frames sent (wraps)
0x0C     DROP_COUNT      RO    0            [15:0] output frames dropped (saturating)
0x0D     ECC_COUNT       RO    0            [15:0] corrected, [31:16] uncorrectable (saturating),
                                            one count for each such read in the lanes or the
                                            scrubber, where the two delay lines of a lane count
                                            once in a cycle
0x0E     ENERGY_CTRL     RW    0x00001046   [2:0] window, 2^n frames; [6:4] group delay in
                                            frames; [15:8] tolerance in 1/64
0x0F     ENERGY_GAIN     RW    0x00010000   [23:0] gain, unsigned, 16 fraction bits
0x10     ENERGY_STATUS   RO    0            [3:0] lanes out of tolerance in the last window (a
                                            lane out of the map reads 0), [8] a window has been
                                            judged
0x11     INJ_CTRL        RW    0            [0] ENABLE, [2:1] LANE, [4:3] TARGET, [5] ONESHOT,
                                            [11:6] BRANCH
0x12     INJ_MASK        RW    0            [31:0] bits to flip
0x13     ROW_CTRL        RW    0            [0] GO (self-clearing), [2:1] LANE, [15:8] ROW
0x14     ROW_MASK_LO     RW    0            [31:0] row bits 31:0 to flip
0x15     ROW_MASK_HI     RW    0            [6:0] row bits 38:32 to flip
0x16     GOLD_ADDR       RW    0            [8:0] golden store address
0x17     GOLD_DATA       RW    0            [15:0] coefficient at GOLD_ADDR
0x18     GOLD_ERROR      RO    0            [8:0] address of the last uncorrectable word,
                                            [16] valid
0x19     SCRUB_COUNT     RO    0            [15:0] completed scrub passes (wraps)
0x1A     GOLD_FLIP       RW    0            [21:0] code bits flipped by the next GOLD_DATA write
=======  ==============  ====  ===========  =========================================================

A write to a read-only register completes with status 0 and changes
nothing. ``COMMAND`` reads as 0. ``DUP_COUNT`` grows by 56 a frame on average
with four lanes in the map and by 26 with three.

Energy windows are counted in output frames from output frame 7, the first
counted, so that a window of 2^n frames ends where that count is a multiple
of 2^n (output frames 7 to 14, 15 to 22 and so on for eight), and its input
sum starts the group delay earlier. A write of
``ENERGY_CTRL`` that changes the window or the group delay applies at once.
Windows whose input sum began before the write are not judged, a judgement
already started completes, and windows are judged again from the first whose
input sum starts after the write. A write that changes only the tolerance
leaves the windows as they are.

A read or write of ``GOLD_DATA`` accesses the golden store at ``GOLD_ADDR``
and then increments ``GOLD_ADDR`` (511 wraps to 0). A read returns the
coefficient corrected by its code, or, for an uncorrectable word, its stored
data bits. A write stores the coefficient with a new check code and clears
``STATUS.GOLD_BAD`` and ``GOLD_ERROR.valid`` if it rewrites the word that
``GOLD_ERROR`` names. A scrubber write-back of that word still pending is
dropped, so the word holds the written coefficient whatever the order.

``GOLD_FLIP`` is XORed into the 22-bit code word that the next write of
``GOLD_DATA`` stores, and clears itself when that write is done. One set bit
plants a correctable error in that golden word and two set bits an
uncorrectable one. The scrubber writes a corrected word back, and it never
writes a bank row from an uncorrectable word. It then sets ``GOLD_ERROR`` and
``STATUS.GOLD_BAD`` and raises ``alarm_ecc`` as section 5 gives, and the banks
keep the row they hold until software rewrites the word.

``CLEAR_COUNTS`` clears ``FAULT_COUNT``, ``MISMATCHES``, ``DROP_COUNT``,
``ECC_COUNT``, ``STATUS.DROPPED`` and ``STATUS.OVERRUN``.

``STATUS.RUNNING`` is set from the start of the computation of output frame 7
while the filter is enabled. After a re-enable it also reads 1 for the first
7 cycles, until the new run's start clears the state of the last run. ``STATUS.SCRUB_DONE`` is set once a complete
scrub pass has written every bank row of every lane since the last core reset.

Software sets ``CTRL.ENABLE`` only once ``STATUS.SCRUB_DONE`` is set, and,
where ``GOLD_DATA`` was written since the last core reset, once
``SCRUB_COUNT`` has advanced twice since that write. The banks hold unknown
rows after power-up until a pass has written them, and a golden word reaches
the banks in the pass that follows its write, or in the next.

Scrub passes run only while ``CTRL.SCRUB_EN`` is set, with the filter enabled
or disabled. A scrub pass is counted when its last row has been issued to the
lanes, and ``SCRUB_COUNT`` and ``STATUS.SCRUB_DONE`` change at that ``clk``
edge. The edge follows from the scrub windows of Kendal-PFB plan, section 4.6,
as listed below. The figures for a disabled filter hold while no ring access
reaches the golden store.

========  ======================================================================
Filter    Pass counted at
========  ======================================================================
Disabled  The 521st rising ``clk`` edge after a core reset ends for the first
          pass, and every 512 cycles after that
Running   The end of the scrub window that writes the pass's last row, 12 cycles
          after slot time 15 starts, so a pass takes 64 sequencer frames
========  ======================================================================

6.3 Error injection
-------------------

``INJ_CTRL`` flips the bits of ``INJ_MASK`` in results of lane ``LANE`` while
``ENABLE`` is set. ``TARGET`` selects where.

======  ===================================================================
TARGET  Effect
======  ===================================================================
0       Every result of branch ``BRANCH`` on that lane, before its checksum
1       Every primary result of branch ``BRANCH`` on that lane, after its
        checksum, on the way to the top
2       The lane's frame energy report (low 32 bits)
======  ===================================================================

With ``ONESHOT`` set, ``ENABLE`` clears itself after the first result or
report that was changed.

Setting ``ROW_CTRL.GO`` has the scrubber write bank row ``ROW`` of lane
``LANE`` once from the golden store, with the 39-bit row code XORed with
``ROW_MASK``. Two set mask bits give an uncorrectable row, one a correctable
row. While ``CTRL.SCRUB_EN`` is set, the next scrub pass rewrites the row
correctly. Every write that sets ``GO`` while it is clear is served exactly
once, whether ``SCRUB_EN`` is set or not. ``GO`` clears once the scrubber
has sent the row towards the lane's bank, and the row write is done at that
edge. Software waits for ``GO`` to clear before it sets it again. If the golden word of the row is
uncorrectable, no bank is written, the error is reported as for a scrub pass,
and ``GO`` clears all the same.

``ROW_MASK`` is sampled when ``ROW_CTRL`` is written, so the masks of the next
fault can be written while a row is still waiting for its window. The
scrubber takes ``ROW`` when it starts to read the row from the golden store,
and ``LANE`` and the mask once, when it first issues the row to the banks, so
the row is written to one lane with one mask. A write of ``ROW_CTRL``
while ``GO`` is still set changes the fields that the waiting row write has
not yet taken, starts no second row write, and leaves ``GO`` set until that
row write is done. The one exception is a write that sets ``GO`` and is done
at the edge at which ``GO`` would clear: ``GO`` then stays set, and the write
is served as a new row write.

``GO`` clears within the bounds below, counted from the ``clk`` edge at which
the last ``ROW_CTRL`` write is done. They follow from the scrub windows of
Kendal-PFB plan, section 4.6: a row needs two golden-store reads, waits
behind at most the three rows that the scrubber buffers ahead of it, and
leaves in the next free bank cycle. While the filter is enabled, bank rows
are written only in the scrub windows of running sequencer frames, so a row
write waits while the sequencer waits for samples. Each ring access to the
golden store and each corrected golden word in that time adds one cycle.

==================  ==========================================================
Filter              ``GO`` clears
==================  ==========================================================
Disabled            Within 32 ``clk`` cycles, with ``SCRUB_EN`` set or clear
Enabled             By the end of the second scrub window that starts after the
                    write, which is within 2 sequencer frames and 16 cycles
                    (272 cycles at the full rate)
==================  ==========================================================

A core reset clears ``GO`` and drops a row write that has not yet been issued
to the bank. With the filter enabled and ``SCRUB_EN`` clear, releases 1.0 to
1.3 served no row write after the first, and they never served a write that
set ``GO`` again at the edge at which it would clear (Kendal-PFB integration
notes, section 10).

7 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
asserts asynchronously and is released through a two-stage synchronizer, so a
reset ends at the second rising edge of its clock after its pin rises. Input
in those two cycles is dropped as in reset. Each reset must be held low for at
least 4 ``ring_clk`` cycles (200 ns). The two resets may be asserted in any
order and may overlap.

While the core is in reset, samples are dropped, ``fft_valid`` and every alarm
are low, and register requests complete with status 1. The lane map returns
to four lanes, every register returns to its reset value, and the coefficient
banks and golden store keep their contents. The golden store is never written
by a reset. A core reset starts no SRAM access, so each lane's delay lines
also keep the sample words that they hold, and a read after the reset
returns the word of the last write to that address until the sequencer
writes it again. An idle scrub pass writes each bank row to all lanes at once, so
in the RTL and at the gate level without delays a core reset that cuts the
pass leaves a row written in every lane or in none. In silicon the reset
reaches the four lanes at different times, and a reset that falls within
about a nanosecond of the row's write edge can leave it written in some
lanes only. The next pass rewrites it before ``STATUS.SCRUB_DONE`` is set.

While the ring is in reset, ``ring_out_valid`` is low and ring input is
dropped. ``clk`` must run at its rate throughout a ring reset, as
``ring_clk`` must throughout a core reset. ``ring_clk`` may stop while no
register access is in progress and the core is out of reset. The core domain
takes the ring reset through a synchronizer on ``clk``, which clears the
register write that the core is committing, and it needs 8 ``clk`` edges
within the reset.
The 200 ns minimum gives 23 at 115 MHz and 26 at 130 MHz. A register access that is in progress when the ring reset asserts
is either done once or not at all, and its response is not sent. A register
access that is in progress when the core reset asserts completes with status
1 and is not done, unless the core had already done it, in which case it
completes with status 0.

The first request or sample in the first cycle after a reset ends is taken
normally. A core reset leaves ``CTRL.ENABLE`` low, so samples stay dropped
until software sets it.

The ring controller sees the core reset through its own synchronizer on
``ring_clk``. A register request whose last byte is sampled before ``rst_n``
rises completes with status 1 and is not done. A request whose last byte is
sampled at the first ``ring_clk`` edge after ``rst_n`` rises, or later, is
taken normally, from the second edge on if the synchronizer resolves late.

8 Concurrent requests
=====================

The table below gives the outcome wherever two requests can meet on one
register, memory or port.

============================================  ====================================================
Case                                          Outcome
============================================  ====================================================
Ring and scrubber on the golden store         The ring access goes first and the scrubber waits a
                                              cycle. A word written during a scrub pass reaches
                                              the banks in that pass or the next (order free).
Scrub write and a pipe's bank read            Cannot meet. Bank writes use only the cycles that
                                              the schedule leaves free.
Alarm event and CLEAR_ALARMS in one cycle     The alarm stays set.
Vote and LANE_FORCE or RESTORE in one frame   Each changes the lane map at the next frame
                                              boundary, the first start of slot time 0 after it,
                                              or within 2 cycles before the first enable after a
                                              core reset. A vote wins over RESTORE for the same
                                              lane. A forced lane also leaves a frozen map, which
                                              then unfreezes.
Second lane failed or forced                  The alarm is raised, but the map keeps the first
                                              lane out and three lanes in. Where no lane stays
                                              out, the lowest-numbered failed or forced lane
                                              leaves.
Reorder buffer full                           The whole frame is dropped and counted.
Sample in two consecutive cycles              The second sample is dropped, STATUS.OVERRUN is set.
Register access while the core is in reset    Completes with status 1, nothing is done.
ROW_CTRL write with GO as a row write ends    GO stays set, and the write is served as a new row
                                              write (section 6.3).
Ring request while a response is sent         The arriving bytes are dropped.
============================================  ====================================================

