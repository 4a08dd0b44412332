Wave Packer Design Review
=========================

The design was worked through case by case against its targets before the
RTL was written, and the synthesis and placement runs found R12 and R13 in the
built design. E1 is the review of the change made for release 1.1, and SP1
to SP10 that of the spare cells of release 1.2, whose plan was read against
the checks that release 1.1 passes and against the time that a clean build
takes. M1 to M4 are the review of release 1.3's metal-only change, read
against the register file's reset and status copy, the spare ties and
release 1.2's checks. C1 is a fault of the crossing handshakes at a core
reset, mended in release 1.4. Every fault found is listed below with a case
that shows it, and the design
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
       ``ahb_hreadyout`` is 1 from the second ``ahb_clk`` edge after
       ``ahb_rst_n`` falls, while the master drives IDLE.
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
       response. After its reset the core requests a resend, and
       ``idx_ready`` stays low until the core has captured it. During the
       reset the acknowledge follows the request without a capture, and a
       request still up when the reset ends is not captured (C1).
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
   * - SP1
     - A spare scan flop on no chain and no clock fails the floorplan check
       (scan flops on no chain) and the scan shift check, whose bench
       requires no flop off the chains and none off the clocks.
     - serious
     - Both checks leave out the flops named as spares, report their number,
       and fail if a spare is on a clock net or a chain.
     - ``make checks-1.2`` (commit 819cfba), and ``make checks`` from release
       1.4 on: the floorplan and scan shift checks on the spare stage's final
       database, and ``make spare-checks-bad``, in which both fail
       on a copy with a spare flop stitched into chain 3 and on one with a
       spare's CLK on a clock leaf.
   * - SP2
     - The flow's timing ECO swaps and resizes existing cells. That breaks
       the ``netlist`` keep of sign-off's frozen table, the cells-added goal
       and the rule that no existing cell changes. Hold at FF has 6.0 ps to
       spare, and a threshold swap cannot mend hold.
     - serious
     - The spare stage runs no timing ECO on existing cells. A miss is
       answered by moving spares or tie wires near the failing path.
     - Sign-off's slack at SS, TT and FF in both modes, with ``frozen``
       passing: run r14 met both (hold at FF +5.0 ps) with ``frozen``
       passing, on a build that failed routing; run r16's clean checkout
       met both (hold at FF +6.1 ps) with ``frozen`` passing and SIGNOFF
       PASS.
   * - SP3
     - The detailed router also moves neighbouring nets and clock trunks, so
       the nets rerouted cannot be bounded, and a moved trunk is not counted
       by the ``clock_tree`` keep, while ``core_clk`` skew is 52.9 ps against
       55 ps.
     - serious
     - The tie nets are routed in a session of their own in which every
       other net is held as special wiring, and their wires are spliced
       into the database and compared with the routed ones. A later
       metal-only change routes the same way.
     - The ``nets_rerouted`` goal of release 1.2's sign-off, and the clock
       tree plan check at SS and FF: both passed in runs r14 and r16. The
       held wiring did not stand for the router's rules, and the spliced
       wires broke spacing to existing wires (runs r14 and r15), which SP10
       answers; sign-off's routing, DRC and LVS checks passed in run r16.
   * - SP4
     - Release 1.0's build alone took 3 h 14 min to its views and 4 h 43 min
       with sign-off (run r09). The release 1.1 ECO, the spare stage and a
       sign-off run in series exceed five hours.
     - serious
     - ``make signoff`` builds only what release 1.2's sign-off needs, and
       aims at six hours. Each release's build time is recorded.
     - The clean-checkout ``make signoff`` of the release commit, with its
       stage times in its run record: run r14's clone built all three
       releases in 1 h 41 min and its sign-off and checks by 2 h 3 min;
       run r16's clone of commit b501430 built them in 3 h 48 min and
       ended its sign-off and checks at 4 h 31 min, sharing the machine
       with another build for its first three hours.
   * - SP5
     - Two sign-off runs with ``--record`` that end close together each
       rewrite runs/signoff.csv, so one release's rows can be lost and its
       next release run fails the record check.
     - serious
     - ``make signoff-releases`` runs the three releases' sign-off runs one
       after another.
     - runs/signoff.csv holds every release's rows after that target. Run
       r17: after each of its three runs with ``--record``, the file held
       every release's rows, byte-identical to the committed file. The
       target runs at commit 819cfba. From release 1.4 on, ``make signoff``
       starts one run.
   * - SP6
     - The spare mix must serve a later change with the cells that the
       netlist uses and repair may use. A mix of NAND2 and inverters alone
       turns a two-level change into a chain of gates, and a flop cannot be
       built from spares without a flop.
     - minor
     - Each group holds two inverters, a buffer, NAND2, NOR2, AOI21, OAI21,
       AOI22, OAI22, XOR2, XNOR2, the chains' scan flop, and a tie-high and
       a tie-low cell, chosen by the netlist's own use (the Wave Packer
       Design Specification, section Spare cells).
     - ``make spares``: every group complete, count by cell type.
   * - SP7
     - A spare input tied straight to a rail, or through a tie cell of
       another group, leaves a gate input on a supply or a long tie net
       across the die.
     - minor
     - Every spare input is held low by one of its own group's two tie
       cells, each serving half the group.
     - ``make spares``: every spare input on a tie net of its own group,
       every output open; sign-off's electrical checks.
   * - SP8
     - A spare flop on a clock leaf loads the tree and moves its skew, and
       one on a chain changes the chain lengths and the test program.
     - minor
     - Spare flops keep CLK, D, SI and SE tied and are on no tree and no
       chain. A later change connects CLK to a leaf within reach and places
       the flop in a chain, as the specification says.
     - The floorplan and scan shift checks (SP1), with chain lengths of
       release 1.1, and sign-off's ``clock_tree`` keep.
   * - SP9
     - With groups on a square grid of 15 um, a cell at a corner of a grid
       square lies 15 um from four groups, and any group that sits off its
       point leaves it out of reach.
     - minor
     - The groups sit on every other point of a 12.5 um grid, which gives a
       Manhattan reach of 12.5 um and leaves 2.5 um for groups off their
       points.
     - ``make spares`` on the final database, and ``make spares-bad``, which
       fails on a copy with a quarter of the core's groups taken out.
   * - SP10
     - The routing session of the tie nets holds every other net as special
       wiring, and the router keeps neither corner spacing nor every
       line-end rule to it: it reported 0 violations where the whole
       database has corner spacing and line-end faults at the tie wires.
       The scan flop's own M2 shapes short against M2 wires above its
       site.
     - serious
     - The scan flop goes only on sites with no M2 of another net over its
       inner tracks. The routing session adds the held shapes near the tie
       nets' route guides again as obstructions, to which the router keeps
       corner spacing. Each round splices the tie wires and runs the
       router's checker over each group's window; a marker at a spare that
       the checker reports again in a 2 um box around it fails the round,
       and its box is kept clear of spares and tie wires in the next.
     - ``spare/check_ties.tcl`` in the spare stage, and ``make
       spare-ties-bad``. Run r15: no short after the bar, 63 spacing
       markers at tie wires in round 1 and 14 in round 3. Run r16: 16
       markers in round 1, all on the checker's tile edges and not found
       again, none in round 2 of the working build; sign-off's routing,
       DRC and LVS checks passed on that build and on the clean checkout
       of commit b501430, whose round 1 passed.
   * - M1
     - Each spare input sits on a tie net through a wire of its own. Taking
       it off changes that tie net too, so a mapping whose table names 15
       nets reroutes 17, and a goal for rerouted nets fixed at the table's
       count fails.
     - serious
     - The change plan lists each tie net that loses a pin, and the goal
       counts them: 8 nets that gain a pin, 7 new nets and the two tie nets
       of group spare_g74, 17 in all, fixed in release 1.3's configuration
       before the routing run.
     - Sign-off's ``frozen`` figure ``nets_rerouted`` against that goal of
       at most 17 (run r18).
   * - M2
     - A core reset alone during a running memory test leaves the AHB copy
       of the test state unrefreshed for a few AHB cycles, so a STATUS read
       in the first cycle after it gives MEMORY_TEST_BUSY 1, as BIST_STATUS
       gives RUNNING 1. A bench that expects 0 after each reset fails on a
       correct design.
     - serious
     - After an AHB reset, alone or with the core, the first read gives 0;
       after a core reset alone it equals BIST_STATUS beside it, and 0 once
       the copy has refreshed, as the Wave Packer Interface says.
     - Release 1.3's bench, runs ``reset_core`` and ``reset_ahb``: a core
       reset alone, an AHB reset alone and both together in the middle of
       a test, with a STATUS read in the first AHB cycle after each release.
       Shown failing on release 1.1's sources (``make bench-1.3-bad``,
       commit 819cfba).
   * - M3
     - STATUS and BIST_STATUS are two transfers at least two AHB cycles
       apart, and the status copy is refreshed about every 6 to 8 AHB
       cycles. When it is refreshed between them, a bench that requires
       both to agree fails at random, more often in gate simulation from
       random start states.
     - medium
     - Each STATUS read is compared with the BIST_STATUS reads just before
       and just after it, and passes when it equals either.
     - Release 1.3's bench on the RTL (``make function-1.3``, CI up to
       commit 819cfba, and ``make function`` since) and on the netlists in
       sign-off's gate simulation (run r18).
   * - M4
     - Release 1.2's spread check fails as soon as one spare input leaves
       its tie net, and its failing input (a quarter of the groups taken
       out) no longer fails once cells beyond reach are only listed.
       Running it among release 1.3's checks fails them.
     - medium
     - Release 1.2's spread check stays as it is for release 1.2. Release
       1.3 has its own, which counts only the spares still free, lists the
       logic cells left without a complete group within 15 um, and fails
       on a spare outside the plan that is off its tie net or drives a net,
       on a planned spare still tied, and on a moved spare.
     - ``make spares-1.3`` and its failing input ``make spares-1.3-bad``
       (one more spare taken off its tie net) in ``make checks-1.3``
       (run r18, commit 819cfba); ``make spares`` stays in release 1.2's
       checks and in ``make checks``.
   * - C1
     - A core reset cleared the CONTROL acknowledge. A START written
       during a core reset then ran a whole test after the release, a
       CONTROL value written before a short core reset was used by the first
       waves after it, and the core's capture could land on the AHB side's
       reload of the held copy.
     - serious
     - The CONTROL acknowledge follows the synchronized request during a
       core reset too, without a capture, and the core ignores a request that
       is still up when its reset ends. A request raised before or during the
       reset then completes without a capture, each request is acknowledged
       once, and the AHB side reloads the held copy only after the core has
       seen the request fall. After the release the AHB side resends the
       value that CONTROL then holds. It drops a pending START while the synchronized
       resend request is high and until CONTROL_APPLIED reads 1 after it,
       and the core starts no test on its first capture after a reset. The
       snapshot and status acknowledges are kept through a core reset until
       their requests fall, and the core takes no snapshot and no status
       copy while its reset is asserted.
     - ``+test=reset_core``, and ``make handshake-sweep``, which sweeps the
       handshakes across core periods of 1.111 to 3.33 ns, phases and core
       resets in simulation. The same sweep finds that an AHB reset alone at
       a core period of 3.33 ns can still let the core capture a cut request
       while the copy is reloaded (``make handshake-sweep-slow-ahb-reset``,
       a listed miss, not repaired).
