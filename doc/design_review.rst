Wave Packer Design Review
=========================

The design was worked through case by case against its targets before the
RTL was written, and the synthesis and placement runs found R12 and R13 in the
built design. E1 is the review of the change made for release 1.1. Every
fault found is listed below with a case that shows it, and the design
described in the Wave Packer Design Specification and the Wave Packer
Interface already contains each fix. A serious fault breaks the
function or a target, and a minor one costs margin. A later change to the
architecture gets the same review.

Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``idx_ready`` from a flop and a 16-entry queue that takes a beat
       only when eight entries are free, the occupancy cycles through 4, 12,
       6, 8 and 10. Four pairs leave in five cycles, which is 1.6 triangles a
       cycle on the all-unique stream.
     - serious
     - The queue has 18 entries, and ``idx_ready`` is set when the queue will
       hold at most 10 at the start of the next cycle. The occupancy then runs
       6, 8, 10, 12, three beats are taken in four cycles, and a stall fills
       the queue to 18 at most.
     - ``+test=workload``, with ``FIGURE triangles_per_cycle`` at least 2.0,
       and ``+test=reuse``, with the same figure at least 2.0 for the unique,
       pool, strip, fan, degenerate and mixed index patterns.
   * - R2
     - The first triangle that does not fit ends inside a beat and its
       partner needs the next beat, which the source delays. Or the last beat
       of a draw completes no triangle. A queue that waits for six lanes never
       closes the wave, and the close latency grows with the gap, 29 cycles in
       the worked case.
     - serious
     - The queue passes a triangle on alone when its partner is incomplete,
       and passes a draw-end mark on alone when no whole triangle is left.
     - ``+test=latency``, with gaps after the closing beat and a draw whose
       last beat holds only dropped indices.
   * - R3
     - The last pair of a draw arrives while two closed waves wait under
       back-pressure. Its first triangle does not fit, and the end of the draw
       closes the new wave too. Four closed waves and the next draw's wave
       then overfill the rings, and the oldest undrained wave is overwritten.
       Limits below 6 vertices or 2 triangles allow two fit closes in one
       pair.
     - serious
     - The limits are at least 6 vertices and 2 triangles. A close counts in
       the cycle in which it is decided. Stage A stalls at three waiting waves
       when the pair may close, and at two when it may close twice. The
       descriptor queue takes two pushes a cycle.
     - ``+test=backpressure`` with draws that end on a full wave while three
       waves wait, and ``+test=small_limits`` at 6 vertices and 2 triangles.
   * - R4
     - ``core_rst_n`` falls between edges while ``idx_valid`` and
       ``idx_ready`` are high. With synchronously reset port flops, the
       source retires a beat at the next edge that the clearing queue drops,
       and the vertex channel hands out a beat of a wave being cleared.
     - serious
     - ``idx_ready``, ``vtx_valid`` and ``tri_valid`` are gated by the
       synchronized core reset, which asserts asynchronously.
       ``ahb_hreadyout`` is 1 while ``ahb_rst_n`` is low and the master
       drives IDLE.
     - ``+test=reset_core`` and ``+test=reset_ahb``, each reset asserted
       between edges in mid-traffic.
   * - R5
     - The stock macro Liberty gives 1.345 pJ a clock edge on each clock pin,
       about 5 mW a macro at 900 MHz. Adding the specified 1.2 mW gives
       74 mW for twelve macros instead of 14.4 mW, and the IR drop is judged
       on the wrong power.
     - serious
     - Power and IR runs read a copy of the macro Liberty without its
       internal power tables, so that the clock pins add nothing to the
       specified 1.2 mW, marked as an estimate. The copy keeps the model's
       leakage of 0.129 mW a macro, and the nets that the macros drive
       switch as any others, so each macro counts a little more than 1.2 mW.
     - The sign-off power run of run r10, with 16.15 mW for the twelve
       macros: 14.4 mW specified, 1.55 mW of leakage and 0.21 mW of
       switching.
   * - R6
     - A wave of 21 triangles leaves the second half of its last map word
       unwritten, and its last triangle beat also spans words of the next
       wave. That beat carries stale records with the valid flag set (or
       unknown values after reset), and the consumer takes 24 triangles.
     - serious
     - The drain zeroes every record at or beyond the wave's triangle count.
     - ``+test=workload`` and ``+test=reuse``, which check every record of
       every beat, invalid ones included, on RTL and netlist.
   * - R7
     - An AHB reset lands while the core captures a new vertex limit, and the
       captured bits mix into 0 to 2 or 65 to 67, so the allocator hangs or
       overruns the rings. After a core reset alone nothing resends CONTROL,
       and the core runs on stale or reset values.
     - serious
     - The held CONTROL copy has no reset and is reloaded only while the
       request and the synchronized acknowledge are both low. The core clamps
       the limits. A write out of range keeps the old value and gets an ERROR
       response. After its reset the core requests a resend and holds
       ``idx_ready`` low until the capture.
     - ``+test=reset_ahb`` during a CONTROL update, ``+test=reset_core`` with
       programmed limits, and ``+test=registers`` with limits out of range.
   * - R8
     - A memory test starts while closed waves wait under back-pressure, or
       while a beat is still entering the pipeline. The March overwrites the
       waves, which then leave as test patterns, or pipeline writes corrupt
       the March and set false fail bits.
     - serious
     - A start is a request. The test starts only when the queue, the
       pipeline, the descriptors and both output buffers are empty. Status
       shows waiting, running, done, pass and a fail bit for each macro. A
       core reset aborts it. S1 completes this fix.
     - ``+test=bist`` with waves waiting under back-pressure, on RTL and on
       the final netlist.
   * - R9
     - A two-entry output buffer with reads issued from registered occupancy
       reads two beats every three cycles. An all-unique wave then drains in
       12 cycles but fills in 10.5, three waves pile up, and the throughput
       falls to 1.75 triangles a cycle.
     - serious
     - Each channel has a three-entry output buffer, still read from
       registered occupancy.
     - ``+test=workload``, with ``FIGURE triangles_per_cycle`` at least 2.0,
       and ``+test=reuse``, with the same figure for each index pattern.
   * - R10
     - Sizing the core on the synthesized area, before the scan swap (5,619
       flops at 0.073 um2 each) and before the taps, gives about 52%
       utilization at placement instead of 48%.
     - minor
     - Utilization is counted on the scan-inserted cell area plus the macros.
     - The floorplan check at placement.
   * - R11
     - Rotators placed in the pin channels are pushed next to the allocator.
       The rotated 256-bit and 184-bit buses and the read and write buses of
       both columns then cross the macro columns on M6, about 560 of roughly
       1,050 tracks before straps.
     - minor
     - The rotators and output buffers sit in the east strip, and the
       channels hold only pin access and hold buffers.
     - The global-route congestion map of the first placement run.
   * - R12
     - In placement at ``TAG_DEPTH`` 32 (run r03), the window check compared
       each tag hit's slot with the vertex count plus triangle 0's new count,
       less the depth. That put an add on the count register in front of
       every lane's new flag, the slots, the ring positions and the tag
       writes, with a slack of -326 ps against the -55 ps allowed at placement.
     - serious
     - Stage L passes each hit's distance to the overwrite point, and stage A
       compares it with the previous pair's new count, plus triangle 0's for
       triangle 1.
     - Run r04, placement after the fix, and ``+test=reuse``, with
       window-edge cases and the same stream replayed with input gaps and
       back-pressure.
   * - R13
     - In placement at ``TAG_DEPTH`` 64 (run r02), the CONTROL range check
       ran from ``ahb_hwdata`` to ``ahb_hreadyout``, which the two 1,100 ps
       port budgets leave 267 ps for, and missed it by 40 ps.
     - minor
     - A write to CONTROL takes one wait state, in which the check ends on a
       flop.
     - ``+test=registers`` and ``+test=small_limits``.
   * - S1
     - A memory test is requested in mid-draw. If input stops at once, the
       queue holds part of a triangle that no beat can complete, and the
       packer hangs. If the test starts at once, it overwrites the open wave,
       which has vertices in the macros but no descriptor yet.
     - serious
     - Beats are accepted until ``idx_last`` before ``idx_ready`` falls. The
       start condition also requires that no draw and no wave is open.
     - ``+test=bist``.
   * - S2
     - An AHB write in the first cycle after ``ahb_rst_n`` rises gets OKAY
       and is lost, because the internal reset is still asserted.
     - serious
     - The address phase is recorded in flops without reset. A transfer
       taken during the internal reset gets wait states until the reset ends,
       at most two, and is then performed.
     - ``+test=reset_ahb``, which allows one or two reset wait states before
       the checking wait state of a CONTROL write.
   * - S3
     - After a core reset in mid-draw the source resumes in mid-draw, so the
       rest of the draw forms wrong triangles, and the consumers see a cut
       wave.
     - serious
     - No change to the block, because the beats in flight are lost in any
       case. The specification requires the index source and both consumers
       to be reset with the core. The source restarts at the first index of a
       draw, and each consumer discards a partial wave.
     - ``+test=reset_core``, which follows that rule.
   * - S4
     - A draw without a whole triangle has no defined output and no draw end,
       so a consumer waiting for the end of the draw waits forever.
     - serious
     - Such a draw sends one vertex beat with zero counts, ``vtx_last`` and
       ``vtx_draw_end``, and no triangle beat.
     - ``+test=short_draws``.
   * - S5
     - With ``TAG_DEPTH`` below 64 the previous pair can overwrite a tag
       entry in the cycle in which the next pair's lookup still finds the old
       vertex there. Whether a corner reuses that vertex then depends on gaps
       in the input.
     - serious
     - A vertex in slot s is reusable only if s >= V - ``TAG_DEPTH``, and the
       rule applies equally to tag, previous-pair and same-pair hits.
     - The reference model's tests at depths below 64, and ``+test=reuse``,
       which runs the RTL at ``TAG_DEPTH`` 32 and checks the window.
   * - E1
     - Release 1.1 adds TRIANGLE_STALL_CYCLES, and the change was worked
       through the snapshot handshake and the read path. The new 32 bits of
       the held copy load on the same enable behind the same snapshot clock
       gate, so all ten counters are copied at one core edge. The acknowledge
       rises a core cycle after that edge, and the AHB copy loads the new bits
       behind the register bank gate on the synchronized acknowledge, as it
       does the other nine. The AHB reset clears them with the rest. The read
       decode now ends at word 0x011, whose select, 0x011 - 0x008 = 9 in four
       bits, picks bits 319:288, and no other address changes. One case
       remains. OUTPUT_STALL_CYCLES passes through one flop more than
       TRIANGLE_STALL_CYCLES, so a snapshot taken while ``tri_ready`` is low
       can hold a stall cycle in the new counter that the older one counts
       only in the next snapshot.
     - minor
     - No change. The interface already asks for the snapshot to be taken
       with both output channels idle when the stall counters are compared
       exactly.
     - The release 1.1 bench: ``+test=backpressure`` with each channel's
       stall alone, both and neither, ``+test=registers`` with reads while
       BUSY, ``+test=reset_ahb`` and ``+test=reset_core`` with an access in
       the first cycle after each reset.
