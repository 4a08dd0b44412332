Wave Packer Design Specification
================================

The wave packer sits in the geometry front end of each shader engine. It
takes an indexed triangle-list stream and packs it into waves of at most 64
unique vertices and 64 triangles, never splitting a triangle between two
waves. Each engine's rasterizers accept 1.8 billion triangles per second. At
two triangles per clock this sets the core clock to 900 MHz (1.111 ns). Two
triangles are six indices a cycle, and a beat carries eight, so the packer
must accept three beats in every four cycles.

``wave_packer`` is one flat block on ASAP7 with about 55,800 logic cells at a
tag depth of 32 (see `Sizing`_) and twelve ``fakeregfile_32x46`` two-port
macros. The AHB-Lite control port runs on a 400 MHz clock that is
asynchronous to the core. What you see at the ports and registers is defined
in the Wave Packer Interface. This document describes how the block meets it.

Pipeline
--------

The core is a five-stage pipeline. Stages I, L and A move one pair of
triangles a cycle and stall together. Stages W and D never stall from them.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Unit
     - Work in one ``core_clk`` cycle
   * - I
     - ``wpk_ingress``
     - Pushes a whole beat into an 18-entry index queue and pops up to two
       triangles of one draw (six lanes) into register R1.
   * - L
     - ``wpk_reuse_lookup``
     - Compares the six lanes of R1 with the tag array, with each other
       (15 compares) and with the six lanes of the pair in R2 (36 forward
       compares). Hit flags, hit slots and match masks go to R2.
   * - A
     - ``wpk_allocate``
     - Resolves every lane to a hit or a new slot, applies the reuse window,
       runs the fit test at both triangle boundaries, closes waves, writes the
       tags and fills R3 with the memory writes and the descriptors of closed
       waves.
   * - W
     - ``wpk_wave_buffer``
     - Writes up to six index words and two records into the macros and
       pushes up to two descriptors into a four-entry descriptor queue.
   * - D
     - ``wpk_drain``
     - Two independent readers, one per output channel, each read one beat a
       cycle, rotate it into lane order and load a three-entry output buffer
       that drives the ports from flops.

Ingress
~~~~~~~

``idx_ready`` comes from a flop. It is set for the next cycle when the queue
will hold at most 10 entries at that cycle's start and the input is not
blocked. On a long draw the occupancy then runs 6, 8, 10, 12, and the queue
takes three beats in four cycles. When the pipeline stalls, the queue holds at
most 10 + 8 = 18 entries, so it never overflows.

The pop logic looks at the first eight entries and their end-of-draw flags. It
sends both triangles when six entries of one draw are present, a single
triangle when only three are, and a lone draw-end mark when only one or two
indices of an ending draw are left. A pair never spans two draws. Because a
lone triangle or mark leaves without waiting for more beats, a gap in the
input never delays a wave close. ENABLE = 0, a waiting memory test or a
missing CONTROL capture block the input only at a draw boundary.

Lookup
~~~~~~

The tag array holds ``TAG_DEPTH`` entries of 32 bits, 32 in this build. Slot
s of the open wave is kept in entry s mod ``TAG_DEPTH``. The entries in use
follow from the wave's vertex count, so the array is never cleared. Each group
of eight entries has its own clock gate. A group's clock runs in every cycle
in which stage A holds a valid triangle and one of the six entries from the
vertex count on falls in the group, and group 0 also runs for every valid
triangle, because a close writes entries 0 to 5. Each entry then loads only on
its own write enable. The gate enable comes from registers alone, because a
clock gate is clocked ahead of its registers by the insertion delay of its
own branch, and the late write enables of stage A missed that earlier edge by
about 150 ps.

Stage A writes the tags of its new vertices at the same edge at which it loads
R3. The vertices of a wave that a close starts in the same cycle are written
through a port of their own into entries 0 to 5, which takes priority there.
The tag compare therefore sees every vertex written before the pair now in
stage A. The forward compares find the vertices of that pair, and the
same-pair compares find a repeat within the pair in R1. Every 32-bit compare
is done in stage L, so stage A only works on one-bit match flags and 6-bit
slots.

With each tag hit in entry e, stage L also passes the distance
d = (e - C) mod ``TAG_DEPTH``, where C is stage A's vertex count register in
that cycle. The distance is the number of allocations left before the entry
is overwritten, counted from C.

Fit loop
~~~~~~~~

Stage A resolves each lane with this priority: an earlier lane of the same
pair in the same wave, a forward hit on a lane of the previous pair that went
into the open wave, and a tag hit. Tag hits are void when the previous pair
closed the wave. Lanes that find nothing take new slots. Stage A forms the
new-vertex count of triangle 0, the count of triangle 1 if triangle 0 fits,
and the count of triangle 1 if triangle 0 closes the wave, all in parallel.
The fit test is vertex count + new <= VLIMIT and triangle count + 1 <=
TLIMIT.

The reuse window is checked on the distances. Let n be the number of new
vertices that the previous pair added to the open wave, and n0 the new count
of triangle 0. Stage A accepts a tag hit for triangle 0 when d >= n, and for
triangle 1 when d >= n + n0. Both compares work on small counts and never on
the vertex count, so the window adds nothing to the loop through the count
register. Forward and same-pair hits are held to the same rule.

The loop from the vertex count back to itself closes in one cycle, because
its only serial work is the merge of the forward hits with the previous pair's
registered outcome, two 7-bit additions against the limits and the select of
the next count. These steps are small enough for the 12 to 16 gate levels that
a 1.111 ns cycle allows at the slow corner.

A pair closes at most two waves. Because the limits are at least 6 vertices
and 2 triangles, the second triangle of a pair always fits into a wave that
the first one has just opened, so only one close can come from the fit test.
The other comes from the end of a draw.

Stall rule and wave count
~~~~~~~~~~~~~~~~~~~~~~~~~

Stage A counts closed waves that the drain has not yet freed, from 0 to 3,
and adds a close in the cycle in which it decides it. It stalls stages I, L
and A when three waves wait and R2 holds a triangle or a draw end, or when two
wait and R2 holds a draw end together with a triangle. Both tests use
registers only, so the stall never waits for the late fit decision. The count
of waiting waves therefore never exceeds three, and at most four waves live
in the memories: three closed and one being filled.

A wave is freed only when both readers have read it. A stalled channel
therefore keeps its wave in the count, and the other channel can still send
that wave and the one closed after it. A third closes only at a triangle that
does not fit, because a draw end with a triangle stalls stage A while two
waves wait. This is the depth of two whole waves by which the Wave Packer
Interface lets one channel run ahead of the other.

Drain
~~~~~

The vertex reader reads one beat of eight positions from all eight index
banks in a cycle, and the triangle reader reads four consecutive map words.
Each reader issues a read when its held entries plus the read in flight are
below three. The occupancy is registered, so the ready inputs only enable
registers. With two entries a reader would manage only two beats in three
cycles. With three it sustains one beat a cycle, so an all-unique wave of 63
vertices drains in 8 cycles while the next one fills in 10.5.

Memories
--------

Every macro is a ``fakeregfile_32x46`` of 6.08 x 16.8 um with its pins on the
west edge in M4, wrapped in ``wpk_sram_32x46``. Both clock pins take
``core_clk``. A read issued at one edge is consumed at the next. The Liberty
model is typical only and gives 218 ps from clock to read data, so this figure
is an estimate.

Index ring
~~~~~~~~~~

The eight index banks form a ring of 256 positions. Position p is in index
bank p mod 8 at address floor(p/8). A wave that starts at position p keeps slot s
at position (p + s) mod 256, and the next wave starts at p + V. Each word
holds the index in bits 31:0, with bits 45:32 written as zero.

The new vertices of one cycle occupy consecutive positions, even when a wave
closes between the two triangles, because the new wave starts right after the
closed one. At most six consecutive positions always fall into six different
banks, so every write of a cycle has a bank of its own. The drain reads eight
consecutive positions, one from each bank.

Map ring
~~~~~~~~

The four map banks form a ring of 128 words. Word q is in map bank q mod 4 at
address floor(q/4) and holds two records, half 0 in bits 22:0 and half 1 in bits
45:23, with a write mask for each half. Record t of a wave that starts at word
w is in word (w + floor(t/2)) mod 128, half t mod 2, and the next wave starts at
w + ceil(T/2). Because every wave starts on a word boundary, the two records
of one cycle land either in the two halves of one word or in two consecutive
words, which are in different banks. The drain reads four consecutive words,
one from each bank, and zeroes the records at or beyond the wave's triangle
count, so a stale half word never reaches the channel.

Depth
~~~~~

A wave needs at most 64 positions and 32 words. The rings hold 256 positions
and 128 words, which is exactly four waves, and the stall rule keeps at most
four waves alive. A wave therefore never overwrites one that is still
draining.

Reuse window
------------

With ``TAG_DEPTH`` below 64 the tag array is a ring over the most recent
slots, and an entry is overwritten ``TAG_DEPTH`` allocations after it was
written. The window rule of the Wave Packer Interface (slot s is reusable only
if s >= V - ``TAG_DEPTH``) is exactly the condition that the entry still holds
the vertex. A hit in entry e at count C holds slot s = C - ``TAG_DEPTH`` + d,
and V = C + n for triangle 0 and C + n + n0 for triangle 1, so the rule
becomes the distance check of `Fit loop`_. Without the check, a vertex of the
previous pair could be reused after its entry was overwritten, and the output
would depend on gaps in the input.

This build has ``TAG_DEPTH`` = 32, so the window check is always built and
limits reuse in every wave of more than 32 vertices.

Sizing
------

``TAG_DEPTH`` sets the size more than anything else. At 64 the lookup holds
2,048 tag flops and makes 6 x 64 x 32 = 12,288 bit compares a cycle, and at
32 it has half of each. Throughput is the same at every legal depth, and only
the reuse changes. This build uses 32, the smallest legal depth, chosen by
trial synthesis (run r01) and placement (runs r02 and r03).

The block was planned at about 48,000 standard cells. Every figure in this
section is of release 1.0's RTL, which has nine counters. Run r07 holds 55,764
logic cells in its final database, 16% over the estimate, and run r09, the
release build, holds 55,853. Taps, fill and the memories are not counted, and
neither are the spare cells and their tie cells (see `Spare cells`_).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - Run r07, release 1.0
   * - Standard cells after synthesis
     -
     - 55,007
   * - Logic cells after placement, clock tree and repair
     - about 48,000
     - 55,764

The placed count is the synthesized count with its buffers reworked.
Placement removes 7,187 of the synthesized buffers and inserts 5,267 of its
own, and the flow adds 835 port buffers, 640 clock tree buffers, 1,184 hold
buffers and 18 other repair cells, so 47,820 synthesized cells remain
beside 7,944 added ones. Scan insertion swaps 5,695 flops for scan flops in
place and adds no cell.

The breakdown by unit comes from ``scripts/unit_sizes.tcl`` on the same RTL
as run r07. It maps every module on its own with the libraries and synthesis
settings of the flow. Inside the reuse lookup and the allocator each cell is
charged to the registers that it feeds. A cell that feeds more than one part
goes to the window when only window registers feed it, and otherwise to the
compares or the allocator.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Unit
     - RTL
     - Cells
   * - Tag array
     - ``wpk_reuse_lookup``: the 1,024 tag flops (``group[g].entry[e].value``),
       write decode, bank steering and restart select
     - 6,263
   * - Compares
     - ``wpk_reuse_lookup``: the 6 x 32 tag compares, in-use mask, slot
       encode, forward and same-pair compares, and the R2 register
     - 13,603
   * - Reuse window
     - ``wpk_reuse_lookup``: room flags (``window.room``), 2,737.
       ``wpk_allocate``: window check (``window.prev_new``,
       ``window.prev_reach``), 1,179
     - 3,916
   * - Queue
     - ``wpk_ingress``
     - 7,514
   * - Allocator
     - ``wpk_allocate`` without its window check
     - 6,112
   * - Wave buffers
     - ``wpk_wave_buffer``, of which 656 buffers drive the constant write masks
     - 4,321
   * - Drain buffers
     - ``wpk_drain``
     - 9,826
   * - AHB and counters
     - ``wpk_ahb_regs`` with its seven ``wpk_sync``, ``wpk_event_counters``,
       both ``wpk_reset_sync`` and 18 cells of the top level
     - 5,148
   * - BIST
     - ``wpk_mbist`` (775) and the test port select of the twelve
       ``wpk_sram_32x46`` wrappers (2,172)
     - 2,947
   * - Clock gates
     - 11 ``ICGx1`` cells and 30 cells that only form their enables
     - 41
   * - Total
     -
     - 59,691

The total is 4,684 cells (8.5%) above the flat synthesis, because a kept
module cannot use the constants and shared terms of its neighbours. Much of
it sits in the memory wrappers, which cannot see that the index write masks
are constant, and in the 656 buffers that carry those constants out of the
wave buffer. The flat figure is therefore the one to compare with the
estimate.

The estimate is exceeded even at the smallest depth because the reuse lookup
alone takes about 22,600 cells, 6,144 bit compares and their reduction trees
a cycle beside 1,024 tag flops. Run r01 synthesized 49,942 cells at the same
depth. The RTL changes since then, almost all to the window check in the
reuse lookup and the allocator, add 5,077.

Clocking
--------

The block has two asynchronous clock domains, ``core_clk`` at 900 MHz and
``ahb_clk`` at 400 MHz. The AHB registers, the register side of every crossing
and the AHB reset synchronizer run on ``ahb_clk``. Everything else runs on
``core_clk``. Every one-bit crossing goes through a ``wpk_sync`` of two flops
(``stage1``, ``stage2``) without reset. Data words never pass through a
synchronizer. They are held stable while a handshake crosses and are sampled
only after the synchronized request or acknowledge arrives.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Crossing
     - Direction
     - Scheme
   * - CONTROL value and BIST start
     - AHB to core
     - Four-phase request and acknowledge. The value is held in a copy
       without reset that is reloaded only while the request and the
       synchronized acknowledge are both low. The core captures it on the
       synchronized request and clamps the limits into their ranges. The
       BIST start travels with it as an event. The core's acknowledge follows
       the synchronized request during a core reset too, without a capture,
       and a request still up when the reset ends is acknowledged without a
       capture. A request raised before or during the reset is therefore
       never captured after it, and each request is acknowledged once.
   * - Resend request
     - core to AHB
     - A level, set by a core reset until the next capture, through a
       two-flop synchronizer. While it is high, and until CONTROL_APPLIED
       reads 1 after it, the AHB side drops any pending BIST start. The core
       starts no test on its first capture after a reset.
   * - STATUS and BIST_STATUS
     - core to AHB
     - A free-running four-phase loop that copies the status bits into the
       AHB domain. During a core reset the core takes no copy and lowers its
       acknowledge only once the request has fallen, so the loop waits with
       the request high and resumes after the release.
   * - Counter snapshot
     - AHB to core and back
     - Four-phase. The core copies all ten counters at one edge into held
       registers and acknowledges. The AHB side copies them on the
       synchronized acknowledge and clears BUSY. During a core reset the core
       takes no snapshot and keeps its acknowledge until the request has
       fallen, so a request that it has taken is never taken again, and one
       that waits is taken after the release.
   * - ``core_rst_n``, ``ahb_rst_n``
     - pin to domain
     - ``wpk_reset_sync``, two flops with asynchronous assertion and
       synchronous release, bypassed when ``test_mode`` is 1.

No held copy changes while the other side can sample it. The AHB side
reloads the CONTROL copy only after the core has dropped the acknowledge of
the previous request, and it loads a held snapshot or status word only while
the acknowledge is high, when the core no longer writes it. An AHB
reset clears the AHB half of each handshake, and the core half returns to idle
once it sees the request low. The CONTROL copy is not reloaded before the
synchronized AHB reset ends, at least two AHB cycles later, and the core
captures a request cut short by that reset within three core cycles. The two
AHB cycles cover those three only while the ``core_clk`` period is below
about 1.6 ns. With a slower core clock an AHB reset alone, a few ns after a
CONTROL request, can let the core capture the cut request while the copy is
reloaded. This is a known limit of the block, which runs ``core_clk`` at
1.111 ns. During a core reset the CONTROL acknowledge follows the request
without a capture, the core ignores a request that is still up when the reset
ends, and the snapshot and status acknowledges fall only once their requests
have fallen. Each handshake therefore completes once from the AHB side and no
request is taken twice. A core reset can never give the core a mixture of an
old and a new CONTROL value, nor give the AHB side a word that the core is
still writing, and neither can an AHB reset while the ``core_clk`` period is
below about 1.6 ns. After a core reset
the CONTROL handshake runs once more as the resend, with the value that the
register holds when it is sent.

Crossing delays
~~~~~~~~~~~~~~~

A level that passes a ``wpk_sync`` is at its output from the second edge of
the receiving clock after it changes, or from the third if it changes within
the setup time of the first, and the flop that acts on it loads at the next
edge. One crossing therefore takes at most three cycles of the receiving
clock and a setup time. The bounds of the Wave Packer Interface add up these
crossings, with the setup times rounded up into one more cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Bound
     - Steps
     - Total
   * - ENABLE after a CONTROL write
     - 1 AHB cycle to raise the request, 3 core cycles to pass the
       synchronizer and load ``control_enable``, and 1 core cycle in which
       ``idx_ready``, which comes from a flop, can still accept the first
       beat of a draw
     - 1 ``ahb_clk`` + 5 ``core_clk``
   * - Age of the status copy
     - A copy is replaced by the next one after five crossings: the
       acknowledge of its own capture (3 AHB cycles to the load), the
       request falling (3 core), the acknowledge falling and the request
       rising again (3 AHB), the next capture (3 core) and its acknowledge
       (3 AHB)
     - 9 ``ahb_clk`` + 7 ``core_clk``
   * - WAITING after a START
     - The CONTROL handshake that carries the START (1 AHB cycle, 3 core, and
       3 AHB back), then two status copies of at most 6 AHB and 6 core
       cycles each, because BIST_STATUS shows WAITING until the second copy
       after the handshake
     - 16 ``ahb_clk`` + 16 ``core_clk``
   * - Stale CONTROL_APPLIED after ``core_rst_n`` falls
     - 1 core cycle until the core sets the resend request
       (``need_control``) at its first edge in reset, then 2 AHB cycles and a
       setup time through the synchronizer to CONTROL_APPLIED, rounded up to
       3 AHB cycles. A START that completes within this time is dropped, or
       travels with the first request that the core captures after the reset,
       on which the core starts no test
     - 1 ``core_clk`` + 3 ``ahb_clk``

At 900 and 400 MHz these are 8.1, 30.3, 57.8 and 8.6 ns. A request that finds the
crossing busy waits for the earlier handshake to end first. For a START close to
a core reset the WAITING bound counts from the end of the internal reset if that
is later, because the status copies resume only then.

Clock tree
~~~~~~~~~~

Each clock has one tree, built from its port with ``BUFx12_ASAP7_75t_L``
buffers and clustered sinks, on M4 to M7. The tree builder would put the
memories on a separate macro tree clocked well ahead of the registers, which
costs hold buffers at every memory input. The 24 memory clock pins are
therefore taken off the clock net before the tree is built. Afterwards each
memory gets a ``BUFx12_ASAP7_75t_L`` of its own, placed 3 um west of its clock
pins and driven from the branch net above the nearest register leaf, so that
the memory pins sit as many buffers from the root as the registers. The two
clock pins of a memory load 50 fF, and on a shared register leaf they pushed
the far pins of that leaf to 80 ps of slew at TT (run r07) against the 60 ps
limit. A leaf buffer whose sinks still see more than 72 ps of slew at SS on
placement estimates is upsized. Each clock gate
is a sink of the tree and drives a branch of its own, which the tree builder
starts early by that branch's delay.

The targets below hold on the final database with extracted parasitics.
Insertion is the mean clock arrival at the registers, and skew is the spread of
the arrivals. The skew target is 5% of the core period, the window within
which the port registers must lie around the mean. Every memory clock pin must
arrive within the same 55 ps of the register mean, so that the memories take
no separate hold margin. Insertion is limited so that the 5% derate on the
unshared branches stays below about 15 ps a path.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 350 at most
     - 55 at most
   * - ``core_clk``
     - FF
     - 230 at most
     - 55 at most
   * - ``ahb_clk``
     - SS
     - 250 at most
     - 55 at most
   * - ``ahb_clk``
     - FF
     - 160 at most
     - 55 at most

``make clock-tree`` measures these at both corners and fails on any miss.

Resets
------

Every flop has a synchronous reset from its domain's synchronized reset, or
none, except the flops of the two reset synchronizers, because no ASAP7 scan flop
has an asynchronous reset. Datapath flops (indices, tags and pipeline data) have
no reset, because the valid bits and counts say what they hold.

A core reset alone clears the queue, the pipeline, the descriptor queue, both
output buffers, the counters and the memory test. The synchronized core reset
asserts asynchronously and gates ``idx_ready``, ``vtx_valid`` and
``tri_valid`` directly, so no transfer completes at the edge where the reset
begins. The core then raises the resend request, and ``idx_ready`` stays low
until the first CONTROL capture. The AHB registers are untouched.

An AHB reset alone returns the registers to their reset values and starts a
resend of CONTROL. The core keeps running with its captured values until the
resend arrives, and a running memory test continues. While ``ahb_rst_n`` is
low the master drives IDLE. The address phase of a transfer is recorded in
flops without reset, so a transfer taken while the internal reset is still
asserted after the pin rises is held with wait states and performed once the
reset ends. A two-bit counter ends the wait after two cycles, which is the
longest the synchronizer takes to release, so a transfer issued while the pin
is low is dropped after two wait states. The same counter lets
``ahb_hreadyout`` rise by the second edge after the pin falls, whatever state
these flops power up in.

Because the datapath flops have no reset, the data fields of both output
channels can be unknown until their first beat. The four-state reset
simulation checks that no handshake output is unknown after reset, with
``ahb_hready`` held at 1. The address phase flops and the counter load only
while ``ahb_hready`` is 1, so a four-state simulation in which ``ahb_hready``
comes from ``ahb_hreadyout`` alone keeps them unknown.

The index source and both consumers must be reset together with the core,
because the beats and waves in flight are lost (see the Wave Packer Interface,
section Core reset).

Test
----

Scan is inserted after the floorplan by the project's own script, which swaps
every flop for an ``SDFHx*`` cell (whose only output is QN). The chains are
stitched by location after global placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Content
   * - 0 to 6
     - ``core_clk``
     - Core flops, 769 or 770 a chain (run r19).
   * - 7
     - ``ahb_clk``
     - AHB domain flops, 405 (run r19).

No chain ends on the first stage of a synchronizer. Shift runs at 100 MHz in
the shift mode, with both clocks at 10 ns, ``scan_en`` = 1 and
``test_mode`` = 1. Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind
``wpk_clock_gate`` with its SE pin on ``scan_en``, so gated flops shift. There
are gates for each group of eight tag entries, the descriptors, the snapshot
registers, the AHB registers and the memory test. ``test_mode`` bypasses both
reset synchronizers, so the resets are controlled from the pins, and blocks
every macro write, so that shift and capture never disturb the macros.

``wpk_mbist`` runs in the core domain. It drives the BIST ports of all twelve
wrappers at once, runs March C- with a solid and a checkerboard background,
and compares the read data of each macro. It starts only under the conditions
given in the Wave Packer Interface, section Memory test, so it never
overwrites a wave and pipeline writes never disturb it. The test must pass in
simulation on the RTL and on the final netlist (``+test=bist``).

Floorplan
---------

The outline is a rectangle 1.3 times as tall as wide, sized for 48% starting
utilization. Utilization counts the cell area of the scan-inserted netlist
(flops swapped to ``SDFHx*``, before taps, repair and the clock tree) plus the
macros. The swap adds 0.073 um2 a flop, about 410 um2 for the 5,619 flops.
Sized on the synthesized area, before the swap and the taps, the core would
reach about 52% at placement. The outline was frozen with the RTL at
121.12 x 157.46 um, where the core starts at 48.0% (runs r06 and r07), and the
floorplan script keeps it when the netlist moves a little.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 121.12 x 157.46 um, 19,072 um2
   * - Core
     - 116.80 x 153.14 um inside a 2.16 um margin, 17,887 um2
   * - Macros
     - 12 x 6.08 x 16.8 = 1,225.7 um2
   * - Cells at 48.0%
     - 0.48 x 17,887 - 1,226 = 7,360 um2
   * - Macro column
     - six macros, each centred in a sixth of the core height (25.5 um)
   * - Columns
     - 9.90 um apart
   * - Pin channel
     - 10 um west of each column
   * - East strip
     - 12.17 um
   * - Logic west of the macros
     - about 116.8 - 12.2 - 2 x 6.08 - 9.9 - 10 = 72.5 um wide

The data flows from west to east. The index pins and the ingress queue lie
along the middle of the west edge. The reuse lookup, the densest and most
active logic, forms a block in the centre-west with R1 at its centre, and the
allocator lies east of it beside R3. The AHB registers, counters and memory
test sit in a band along the north edge under their pins, west of the macros.

The twelve macros stand in two columns of six along the east side, all in R0
so that their pins face the allocator. The index banks take the north two
thirds and the map banks the south third. A column of six is 100.8 um tall,
and the core height of 148.8 um leaves 48.0 um. Each macro is centred in a
sixth of the core height and snapped to the 2.16 um grid of rows and M4
tracks. The gaps between the macros are 6.96 and 9.12 um and give horizontal
M2 and M4 tracks through the column.

A macro has 152 signal pins on its west edge. A 10 um channel west of each
column, held by soft blockages, offers about 200 vertical M5 tracks and 270
M3 tracks, enough to fan out one macro's pins and to hold the hold buffers of
the write paths. Nothing else is placed there. The channel of the east column
fills the 9.90 um between the columns.

The drain's rotators and output buffers fill the strip along the east edge.
The output buffers hold 3 x 304 + 3 x 185 = 1,467 flops (about 540 um2), and
the rotators and lane zeroing add about 700 um2. The 12.39 um strip offers
12.39 x 148.8 = 1,840 um2, so these 1,230 um2 fill it to about 67%. Only the
raw read data of the macros crosses the columns, on M5 to M7.

Pins sit on M4 on the west and east edges and on M5 on the north edge. Each
port group is held to its region of the edge, and ``place_pins`` packs the
pins of a group inside it on adjacent tracks, near the logic that they feed.
The spans below are as placed in run r07 (``wave_packer_pins.csv`` of the
hand-off views).

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 30 10 22 26

   * - Edge
     - Ports
     - Pins
     - Region (um)
     - As placed (um)
   * - West
     - index port
     - 263
     - y 39.4 to 118.1
     - y 60.5 to 85.6, M4
   * - East
     - vertex channel
     - 306
     - y 78.7 to 157.5
     - y 78.7 to 108.0, M4
   * - East
     - triangle channel
     - 187
     - y 0 to 78.7
     - y 60.8 to 78.6, M4
   * - North
     - AHB-Lite, clocks, resets, test
     - 108
     - whole edge
     - x 55.5 to 120.3, M5

Constant inputs get a ``TIEHIx1_ASAP7_75t_L`` each, inserted with a separation
of 0 before global placement, which then places each beside its load. They
are the 368 write mask pins of the eight index banks, which always write a
whole word, the set pins of the four reset synchronizer flops and the data
pins of their first stages. One shared tie cell drove all 374 pins in run
r07, and its far pins saw 2.26 ns of slew against the 0.32 ns limit.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails along the rows, vertical straps on M5 and M7 and horizontal
straps on M6, denser over the lookup. M5 is also denser over the memory
columns, whose M4 rails connect to the M5 straps above them. M8 carries
horizontal straps 1.6 um wide, and M9 vertical straps 1.46 um wide, each
alternating VDD and VSS and packed at the 1 um spacing of wide metal. M9 may
be no wider than 2 um, so a bump's pad is built from the six M9 straps under
it, cut out for 16 um and given the bump's net. The bump map page gives the
pads and their vias.

The bumps stand on a 50 um grid whose first bump is 25 um in from the
south-west corner. A bump is VDD where its row and column numbers (from 0 at
the south-west) add up to an even number and VSS elsewhere. The 121.12 x
157.46 um outline of runs r06 and r07 holds two columns and three rows, six
bumps with three of each net.

.. list-table:: Bumps
   :header-rows: 1
   :widths: 20 20 30 30

   * - Column
     - Row
     - Centre (um)
     - Net
   * - 0
     - 0
     - 25, 25
     - VDD
   * - 1
     - 0
     - 75, 25
     - VSS
   * - 0
     - 1
     - 25, 75
     - VSS
   * - 1
     - 1
     - 75, 75
     - VDD
   * - 0
     - 2
     - 25, 125
     - VDD
   * - 1
     - 2
     - 75, 125
     - VSS

Static IR drop may reach 3% per rail at 1.25 times the peak power. Static drop
is linear in current, so the limit at peak power is 3% / 1.25 = 2.4%. The peak
workload is the all-unique random-index stream at full rate with the outputs
always ready, and its activity comes from the testbench's workload run. The
analysis runs at the TT corner and feeds each rail only at its bumps, at
points on the M9 pad pieces under each one.

Each macro counts 1.2 mW, 14.4 mW for all twelve. The power run reads a
copy of the macro Liberty without its internal power tables, because the
stock tables alone would add about 5 mW a macro at 900 MHz. The copy keeps the
model's leakage of 0.129 mW a macro, and the switching of the nets that the
macros drive is counted as for any other cell, 0.006 to 0.033 mW a macro. In
the sign-off power run of run r10 (release 1.0's database) the twelve macros
count 16.15 mW: the specified 14.4 mW, 1.55 mW of leakage and 0.21 mW of
switching. The power run is kept so, and the leakage is not taken out of the
copy, because the extra 1.75 mW only adds current. The IR drop is then judged
on more power than the specification asks for, and release 1.0's signed-off
figures stand. All of these figures rest on an abstract model, so the IR
result is an estimate.

Spare cells
-----------

The block carries spare cells, so that a later change can be made in the
metal layers alone. They are added by a stage of their own on the flow's final
database (``spare/spare_cells.tcl``), and no cell of that database is moved,
resized or removed. Every spare is named ``spare_gNN_KIND_K`` after its group
and kind, and has ``dont_touch`` set.

Each group holds one full set of the mix below, 14 spares. The mix follows
the netlist's own use of cell functions, among the cells that repair may use
(no ``x1p``, ``xp`` or other barred cell). Inverters, NAND2 and the AND/OR-
INVERT cells mend most logic changes, and the netlist's XOR and XNOR cells
are the x2 drives. The scan flop is the kind that the chains use, although
synthesis bars every SDF cell, because scan insertion swaps each flop for
this cell.

.. list-table::
   :header-rows: 1
   :widths: 16 36 10 38

   * - Kind
     - Cell
     - Count
     - Use in release 1.1's netlist
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 3,446 INVx1
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 5,377 BUFx2
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 1
     - 3,202 NAND2x1
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 1,052 NOR2x1
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - 1,937 and 522
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - 83 and 1,930
   * - ``xor2``, ``xnor2``
     - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1 each
     - 2,301 and 5,864
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 5,764 scan flops of the chains
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 374 TIEHIx1 and 1 TIELOx1

The groups sit on every other point of a square grid of 12.5 um that starts
6.25 um in from the core's south-west corner, so that each point serves a
diamond of Manhattan radius 12.5 um. Points up to half a pitch outside the
core are pulled 2 um inside it, and a point on a memory moves to 1.5 um beside
it. This gives 77 groups, 1,078 spares, about 1.9% of release 1.1's 56,417
logic cells. Each logic cell then has a complete group within 15 um, cell
centre to group centre (the mean of the group's spare centres), with the
margin left for groups that sit off their point.

Spares take the place of fill and decap only. Each goes to the free site that
is cheapest by its Manhattan distance to the group's point plus the M2 and M3
wires of other nets above it, because the spare's pins are reached from M2
and its tie wires run on M2 and M3. A pin under several M2 wires adds the
square of that use, since such a pin may have no access point left. The scan
flop draws pins and obstructions of its own on M2, across the inner tracks
of its row, so it goes only where no M2 wire or via of another net meets
those tracks within two M2 pitches of the cell; the other spares and the tie
cells draw nothing above M1. The fill and decap that a spare covers are taken
out, and the gaps beside it are filled again.

A group whose centre lands more than 2.5 um from its point is placed again,
each spare aimed so that the mean of the spares placed so far stays on the
point (at most 4 um off it in x and in y), and the closer of the two
placements stands. A centre within 2.5 um of its point keeps every cell of
its diamond within the 15 um reach.

Every spare input is held low by a ``TIELOx1_ASAP7_75t_L`` of its own group,
never by a rail. The group is split at the median x of its spares into two
halves of seven, and each half has its own tie cell at its middle, on a net
``spare_gNN_tie_net_K``. A group has 29 spare inputs, so the 77 groups tie
2,233 inputs on 154 nets, about 15 on each, with the tie cell's output as the
only driver. The spare outputs are open.

The tie nets are routed in a session of their own in which every other net
is held as special wiring, so that no existing wire moves, and their wires
are spliced into the database. Since the router keeps corner spacing to
obstructions but not to special wiring, the held shapes within 0.6 um of
the tie nets' route guides are added again as obstructions after global
routing. The router's checker then runs on the spliced database, over each
group's window, and each marker at a spare or tie net is checked again in a
2 um box around it, which lies inside one of the checker's tiles: markers
on tile edges that the second look does not find are reported and left
out. A round whose routing or check leaves a marker at a spare or tie net
adds the marker's box, widened by 0.5 um, to the places that no spare
takes and no tie wire crosses, and the stage starts again from the flow's
final database, for at most three rounds. A later change that uses a spare
takes its input pins off the tie net and leaves the tie in place for the
other spares.

The spare flop has CLK, D, SI and SE tied low and is on no clock tree and no
scan chain. A flop on a clock leaf would load the tree and shift its skew, and
one on a chain would change the chain lengths and the test program, for a
flop that holds nothing. The floorplan check and the scan shift check leave
the spare flops out, report their number, and fail if one is on a clock net
or a chain. A later change that uses a spare flop must connect its CLK to a
leaf of the clock tree within reach (a leaf net of ``core_clk`` or
``ahb_clk`` whose flops lie near the group), check that leaf's slew and
skew, and either stitch the flop into a chain of its clock between two
neighbours, regenerating the test program, or tie SE low and leave SI tied
and state the flop's test coverage.

No spare is in use.

Timing
------

Timing closes at the SS corner (0.63 V, 100 C, maximum RC) for setup and
hold, and at the FF corner for hold. TT is used for power and IR drop. Every
corner applies 5% OCV, and the macros, whose Liberty is typical only, are
timed with a 10% derate. Setup uncertainty is 33 ps and hold uncertainty
8 ps. The functional mode times both clocks at their own period. The shift
mode times both at 10 ns. The two clocks are asynchronous, and every path
between them goes through one of the crossings in `Clocking`_.

Each port budget applies in both directions of its interface, because the
neighbour spends the same share of its cycle on the return signal. Every port
is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, which stands for
the neighbour's input and about 20 um of wire.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 14 14 18 30

   * - Interface
     - Clock
     - Period
     - External delay
     - Left inside, after uncertainty
   * - Index port
     - ``core_clk``
     - 1,111 ps
     - 440 ps
     - 638 ps
   * - Vertex and triangle channels
     - ``core_clk``
     - 1,111 ps
     - 560 ps
     - 518 ps
   * - AHB-Lite
     - ``ahb_clk``
     - 2,500 ps
     - 1,100 ps
     - 1,367 ps

The output channels leave only 518 ps, so every output and ready signal comes
straight from a flop, and the ready inputs only enable registers.

A path from an AHB input port to an AHB output port has only 2,500 - 2 x
1,100 - 33 = 267 ps. The CONTROL range check from ``ahb_hwdata`` to
``ahb_hreadyout`` and ``ahb_hresp`` missed this by 40 ps (run r02), so a
write to CONTROL takes one wait state, in which the check ends on a flop.
Every AHB output then depends on flops only.

Close latency
-------------

The close latency limit of the Wave Packer Interface is ten cycles. The
budget counts from the edge at which the closing beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Queue (the closing triangle lies in the first 18 entries)
     - 3 at most
   * - Stage L
     - 1
   * - Stage A, close and descriptor into R3
     - 1
   * - Stage W, macro writes and descriptor push
     - 1
   * - Macro read
     - 1
   * - Output register
     - 1
   * - Transfer
     - 1
   * - Total
     - 9

The read cannot share the write's edge, because a macro read returns the word
as it was before a write at the same edge.

RTL freeze
----------

The RTL is frozen at commit 869ef4f, where all bench runs together cover 100%
of its lines and 99.1% of its branches. Any later change to rtl/ must give, in
its commit message, the report, review case or failing test that calls for it.
