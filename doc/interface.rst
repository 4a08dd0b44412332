Wave Packer Interface
=====================

The wave packer (module ``wave_packer``) turns an indexed triangle-list stream
into waves for the shader launch. A wave holds a limited number of unique
vertices and triangles, and no triangle is ever split between two waves. You
send indices on the index port, eight 32-bit indices a beat. The packer returns
every wave twice: its unique indices in slot order on the vertex channel, and
one record for each triangle on the triangle channel. An AHB-Lite slave sets
the limits, starts a memory test and reads the event counters.

This document describes everything that can be seen at the ports and
registers, so that you can write a testbench from it alone. The internal
structure is described in the Wave Packer Design Specification.

Parameter
---------

.. list-table::
   :header-rows: 1
   :widths: 15 10 20 55

   * - Name
     - Default
     - Legal values
     - Meaning
   * - ``TAG_DEPTH``
     - 32
     - 32 to 64 in steps of 8
     - Number of the most recent vertices of a wave that a triangle can reuse
       (see `Reuse window`_). This build uses 32, and the ID register reports
       it.

Ports
-----

Every port is active high unless its name ends in ``_n``. The budget is the
external delay that the neighbouring block takes from the cycle, as input
delay (in) or output delay (out) relative to the port's clock. The module
header lists the ports in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 900 MHz (period 1.111 ns).
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core domain reset.
   * - ``ahb_clk``
     - in
     - 1
     -
     -
     - AHB clock, 400 MHz (period 2.5 ns), asynchronous to ``core_clk``.
   * - ``ahb_rst_n``
     - in
     - 1
     - async
     -
     - AHB domain reset.
   * - ``idx_valid``
     - in
     - 1
     - core
     - in 440 ps
     - Index beat valid.
   * - ``idx_ready``
     - out
     - 1
     - core
     - out 440 ps
     - The packer takes the beat. Driven from a flop.
   * - ``idx_data``
     - in
     - 256
     - core
     - in 440 ps
     - Eight indices, lane n in bits 32n+31:32n.
   * - ``idx_count``
     - in
     - 4
     - core
     - in 440 ps
     - Number of valid lanes, 1 to 8, counted from lane 0.
   * - ``idx_last``
     - in
     - 1
     - core
     - in 440 ps
     - Last beat of a draw.
   * - ``vtx_valid``
     - out
     - 1
     - core
     - out 560 ps
     - Vertex beat valid.
   * - ``vtx_ready``
     - in
     - 1
     - core
     - in 560 ps
     - The consumer takes the vertex beat.
   * - ``vtx_data``
     - out
     - 256
     - core
     - out 560 ps
     - Eight indices of the wave's vertex list, lane n in bits 32n+31:32n.
   * - ``vtx_last``
     - out
     - 1
     - core
     - out 560 ps
     - Last vertex beat of the wave.
   * - ``vtx_vert_count``
     - out
     - 7
     - core
     - out 560 ps
     - Number of vertices in the wave (0 to 64).
   * - ``vtx_tri_count``
     - out
     - 7
     - core
     - out 560 ps
     - Number of triangles in the wave (0 to 64).
   * - ``vtx_first_tri``
     - out
     - 32
     - core
     - out 560 ps
     - Number, within its draw, of the wave's first triangle.
   * - ``vtx_draw_end``
     - out
     - 1
     - core
     - out 560 ps
     - The wave is the last of its draw.
   * - ``tri_valid``
     - out
     - 1
     - core
     - out 560 ps
     - Triangle beat valid.
   * - ``tri_ready``
     - in
     - 1
     - core
     - in 560 ps
     - The consumer takes the triangle beat.
   * - ``tri_data``
     - out
     - 184
     - core
     - out 560 ps
     - Eight 23-bit triangle records, record r in bits 23r+22:23r.
   * - ``tri_last``
     - out
     - 1
     - core
     - out 560 ps
     - Last triangle beat of the wave.
   * - ``ahb_hsel``
     - in
     - 1
     - ahb
     - in 1,100 ps
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ahb
     - in 1,100 ps
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - ahb
     - in 1,100 ps
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - 1
     - ahb
     - in 1,100 ps
     - Write transfer.
   * - ``ahb_hsize``
     - in
     - 3
     - ahb
     - in 1,100 ps
     - Transfer size (not checked).
   * - ``ahb_hwdata``
     - in
     - 32
     - ahb
     - in 1,100 ps
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - ahb
     - in 1,100 ps
     - Bus HREADY.
   * - ``ahb_hrdata``
     - out
     - 32
     - ahb
     - out 1,100 ps
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ahb
     - out 1,100 ps
     - The slave's HREADY.
   * - ``ahb_hresp``
     - out
     - 1
     - ahb
     - out 1,100 ps
     - Response, 0 for OKAY and 1 for ERROR.
   * - ``scan_en``
     - in
     - 1
     -
     - shift mode
     - Scan shift enable. Held at 0 in functional use.
   * - ``test_mode``
     - in
     - 1
     -
     - shift mode
     - Test mode. Held at 0 in functional use.
   * - ``scan_in``
     - in
     - 8
     -
     - shift mode
     - Scan chain inputs. Unused in functional use.
   * - ``scan_out``
     - out
     - 8
     -
     - shift mode
     - Scan chain outputs. Tied to 0 in the RTL, connected when the chains are
       stitched after placement.

Channel protocol
----------------

The index port and both output channels follow one rule. A beat is transferred
at a rising ``core_clk`` edge at which valid and ready are both 1. Once the
sender sets valid to 1, it holds valid and the data until the transfer. The
packer's ``idx_ready`` does not wait for ``idx_valid`` and can rise and fall in
any cycle. The only exception to the holding rule is a core reset, which drops
``vtx_valid`` and ``tri_valid`` at once (see `Core reset`_).

The data, header and last fields of an output channel are defined only while
its valid is 1, and they can be unknown after reset. The handshake outputs
(``idx_ready``, ``vtx_valid``, ``tri_valid``, ``ahb_hreadyout`` and
``ahb_hresp``) are never unknown after reset. In a four-state simulation, drive
``ahb_hready`` to 1 for at least one ``ahb_clk`` edge while ``ahb_rst_n`` is
low. The address phase flops and the wait counter have no reset and load only
while ``ahb_hready`` is 1, so with ``ahb_hready`` taken from ``ahb_hreadyout``
alone, ``ahb_hreadyout`` and ``ahb_hresp`` stay unknown. The hardware leaves
any start state within two ``ahb_clk`` cycles.

On the index port only the lanes below ``idx_count`` carry indices, and the
other lanes are ignored. You must keep ``idx_count`` between 1 and 8.

Draws, triangles and waves
--------------------------

A draw is the run of indices up to and including the beat with
``idx_last`` = 1. Every three consecutive indices of a draw form a triangle,
with corners 0, 1 and 2 in stream order, and a triangle can span two beats.
The triangles of a draw are numbered from 0. One or two indices left over at
the end of a draw are dropped and counted.

A wave holds at most VLIMIT unique vertices and at most TLIMIT triangles, both
set in the CONTROL register. The packer fills waves triangle by triangle in
stream order:

#. The triangle's new vertices are its corner indices that are not yet
   vertices of the current wave (see `Reuse window`_ for ``TAG_DEPTH`` below
   64). Two equal corners of one triangle need one vertex.
#. If the wave's vertex count plus the new vertices exceeds VLIMIT, or its
   triangle count plus one exceeds TLIMIT, the current wave is closed and the
   triangle starts a new wave.
#. The triangle is added. Each new vertex takes the next free slot (0, 1,
   2 and so on, in order of first use, corner 0 before corner 1 before
   corner 2), and the triangle's record holds the slot of each corner.

The end of a draw closes the current wave, so a wave never holds triangles of
two draws. Every wave uses the limits that the core has captured when the
wave's first triangle is packed.

For example, with the reset limits the draw 10, 11, 12, 12, 11, 13, 13 makes
triangle 0 (10, 11, 12) and triangle 1 (12, 11, 13), and the last index is
dropped. The wave's vertex list is 10, 11, 12, 13 in slots 0 to 3. Record 0
holds slots 0, 1 and 2 with three first-use flags (0x5C2040). Record 1 holds
slots 2, 1 and 3 with first use on corner 2 only (0x503042). The end of the
draw closed the wave, so ``vtx_draw_end`` is 1.

Reuse window
------------

A corner can reuse a vertex of the current wave only if that vertex's slot s
satisfies s >= V - ``TAG_DEPTH``, where V is the wave's vertex count before
the triangle is packed. All three corners of a triangle therefore see the same
window. A corner whose index lies outside the window counts as new and takes a
new slot, so the same index then appears twice in the wave's vertex list. When
two vertices of the wave carry the same index, the one with the higher slot is
reused.

With ``TAG_DEPTH`` = 64 every vertex of a wave can be reused, because VLIMIT
is at most 64. This build has ``TAG_DEPTH`` = 32, so the window limits reuse
in every wave that grows beyond 32 vertices. With 40 vertices in the wave, for
example, a vertex in slot 8 can be reused and one in slot 7 cannot. You can
read the depth from the ID register.

The output depends only on the index stream, the limits and ``TAG_DEPTH``. It
never depends on gaps in ``idx_valid`` or on back-pressure.

Output channels
---------------

Every closed wave is sent on both channels. Each channel sends waves in the
order in which they were closed, and the two channels run independently of
each other.

Vertex channel
~~~~~~~~~~~~~~

A wave of V vertices (V >= 1) takes ceil(V/8) beats. Beat b carries slots 8b
to 8b+7 in lanes 0 to 7, and lanes at or beyond V are zero. ``vtx_last`` is 1
on the last beat. The header fields are equal on every beat of a wave:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ``vtx_vert_count``
     - V, the number of vertices.
   * - ``vtx_tri_count``
     - T, the number of triangles.
   * - ``vtx_first_tri``
     - Number of the wave's first triangle within its draw.
   * - ``vtx_draw_end``
     - 1 if the wave was closed by the end of its draw, 0 if it was closed
       because a triangle did not fit.

Triangle channel
~~~~~~~~~~~~~~~~

A wave of T triangles (T >= 1) takes ceil(T/8) beats. Beat b carries the
records of the wave's triangles 8b to 8b+7, and every record at or beyond T is
zero. ``tri_last`` is 1 on the last beat.

.. list-table:: Triangle record (23 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5:0
     - Slot of corner 0.
   * - 11:6
     - Slot of corner 1.
   * - 17:12
     - Slot of corner 2.
   * - 18
     - First use, corner 0.
   * - 19
     - First use, corner 1.
   * - 20
     - First use, corner 2.
   * - 21
     - Degenerate. Two or more corners have equal indices.
   * - 22
     - Valid. Set in every record below T.

The first-use flag of a corner is 1 when that corner took a new slot, that is
when the vertex entered the wave at this corner. For each vertex at most one
corner in the wave carries the flag. In the degenerate triangle (a, a, b) with
a and b both new, corners 0 and 2 carry it.

Draw with no whole triangle
---------------------------

A draw of fewer than three indices produces exactly one vertex beat and no
triangle beat. The beat has ``vtx_data`` all zero, ``vtx_vert_count`` = 0,
``vtx_tri_count`` = 0, ``vtx_first_tri`` = 0, ``vtx_draw_end`` = 1 and
``vtx_last`` = 1. Its indices are counted as dropped. Every draw therefore
ends with exactly one vertex beat that has ``vtx_draw_end`` = 1.

Throughput and close latency
----------------------------

With both outputs always ready, all-unique indices and one long draw at the
reset limits, the packer accepts three beats in every four cycles, which is two
triangles a cycle. The testbench reports this as ``FIGURE
triangles_per_cycle``, the triangles of the draw divided by the core cycles
from its first accepted beat to its last, both counted, and the figure must be
at least 2.0. The same stream keeps 2.0 triangles a cycle whenever a wave holds
five triangles or more, and gives 1.73 at VLIMIT 12 and TLIMIT 4, 1.36 at 9 and
3, and 1.22 at VLIMIT 6 or TLIMIT 2. A stream of draws of two triangles, one
beat each, gives 0.83 at the reset limits. These figures come from draws of 400
triangles and from 100 such short draws, counted in the same way, in the bench
runs ``test=small_limits`` and ``test=short_draws`` of run r19.

Close latency runs from the edge at which the packer takes the beat that
closes a wave to the edge at which that wave's first vertex beat is
transferred. The closing beat is the beat that completes the first triangle
that does not fit, or the beat with ``idx_last``. The latency is at most 10
core cycles when the outputs are ready and no earlier wave is still draining.
Gaps in ``idx_valid`` after the closing beat do not stretch it. The testbench
reports the worst wave of its latency run as ``FIGURE close_latency_cycles``.

Back-pressure on either output channel eventually drops ``idx_ready``.
Nothing is lost or reordered.

Registers
---------

The registers are 32 bits wide at word addresses. ``ahb_haddr[11:2]`` is
decoded and ``ahb_haddr[1:0]`` is ignored. ``ahb_hsize`` is not checked, so
every access is a word access. Every transfer completes with zero wait states
and OKAY, except a write to CONTROL (see `CONTROL and ENABLE`_) and the cases
of `AHB reset`_. Addresses not in the map read 0 and ignore writes. Writes to
the read-only registers are ignored.

.. list-table:: Address map
   :header-rows: 1
   :widths: 10 26 14 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5750_2004
     - Identification and tag depth.
   * - 0x004
     - CONTROL
     - RW
     - 0x0040_4001
     - Enable and wave limits.
   * - 0x008
     - STATUS
     - RO
     - core state
     - Core state, at most 9 ``ahb_clk`` plus 7 ``core_clk`` cycles old.
   * - 0x00C
     - BIST_CONTROL
     - WO
     - reads 0
     - Memory test request.
   * - 0x010
     - BIST_STATUS
     - RO
     - 0
     - Memory test state and result, as old as STATUS.
   * - 0x014
     - SNAPSHOT
     - RW
     - 0
     - Counter snapshot request and busy flag.
   * - 0x020
     - TRIANGLES_IN
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x024
     - WAVES_OUT
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x028
     - VERTICES_OUT
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x02C
     - REUSE_HITS
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x030
     - DRAWS
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x034
     - DROPPED_INDICES
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x038
     - INPUT_STALL_CYCLES
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x03C
     - OUTPUT_STALL_CYCLES
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x040
     - BUFFER_WAIT_CYCLES
     - RO
     - 0
     - Snapshot of a counter.
   * - 0x044
     - TRIANGLE_STALL_CYCLES
     - RO
     - 0
     - Snapshot of a counter.

Bits not listed in the field tables read 0 and ignore writes.

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Value
     - Meaning
   * - 31:16
     - CODE
     - 0x5750
     - Block code.
   * - 15:8
     - TAG_DEPTH
     - 0x20
     - ``TAG_DEPTH`` of the build, 0x20 to 0x40. Software and the
       testbench take the reuse window from this field.
   * - 7:0
     - VERSION
     - 0x04
     - Version of the block, as listed below.

.. list-table:: VERSION values
   :header-rows: 1
   :widths: 30 20

   * - Release
     - VERSION
   * - 1.0
     - 0x01
   * - 1.1 and 1.2
     - 0x02
   * - 1.3
     - 0x03
   * - 1.4
     - 0x04

.. list-table:: CONTROL (0x004)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ENABLE
     - 1
     - 1 lets the packer start new draws. 0 stops input at the next draw
       boundary.
   * - 14:8
     - VLIMIT
     - 64
     - Most vertices in a wave, 6 to 64.
   * - 22:16
     - TLIMIT
     - 64
     - Most triangles in a wave, 2 to 64.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - IDLE
     - No draw is open at the input, the index queue and the pipeline are
       empty, and no wave is waiting or draining.
   * - 1
     - CONTROL_APPLIED
     - The core has captured the latest CONTROL value. It also reads 0 for a
       few AHB cycles after a START, which crosses to the core with CONTROL.
   * - 2
     - DRAW_OPEN
     - A beat without ``idx_last`` has been taken and its draw has not ended.
   * - 3
     - MEMORY_TEST_BUSY
     - 1 exactly when BIST_STATUS.WAITING or BIST_STATUS.RUNNING would read
       1 in a read of BIST_STATUS at the same point.

Software can poll STATUS alone to learn whether a memory test is still
pending or running. MEMORY_TEST_BUSY is derived from the same status copy as
BIST_STATUS, so it follows BIST_STATUS through either reset alone. After an
AHB reset it reads 0 until BIST_STATUS shows a test again. The copy is not
refreshed during a core reset (see `Core reset`_), so the first reads after a
core reset alone can still give 1, as BIST_STATUS.RUNNING does. STATUS and
BIST_STATUS are two transfers, and the copy can be refreshed between them, so
a STATUS read agrees with a BIST_STATUS read just before it or just after it.

.. list-table:: BIST_CONTROL (0x00C)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - START
     - Write 1 to request a memory test. Writing 0 has no effect. Reads 0.

.. list-table:: BIST_STATUS (0x010)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - WAITING
     - A test has been requested and has not started.
   * - 1
     - RUNNING
     - The test is running.
   * - 2
     - DONE
     - The test has finished.
   * - 3
     - PASS
     - The finished test found no fault.
   * - 27:16
     - FAIL
     - Bit 16+k is 1 if memory k failed. Memories 0 to 7 are the index
       banks 0 to 7 and memories 8 to 11 the map banks 0 to 3, numbered as in
       the Wave Packer Design Specification, section Memories.

.. list-table:: SNAPSHOT (0x014)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - (write)
     - A write of any value requests a counter snapshot.
   * - 0
     - BUSY (read)
     - 1 from the request until the newest requested snapshot can be read.

Each counter register has a single field in bits 31:0, which holds the value of
its counter at the last completed snapshot.

.. list-table:: Counter registers
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Counts
   * - TRIANGLES_IN
     - Triangles packed.
   * - WAVES_OUT
     - Waves sent. A wave counts when its last vertex beat is transferred and
       its vertex count is at least 1.
   * - VERTICES_OUT
     - Sum of the vertex counts of the waves sent.
   * - REUSE_HITS
     - Corners that reused a vertex, which is 3 x triangles packed minus new
       vertices.
   * - DRAWS
     - Draws ended.
   * - DROPPED_INDICES
     - Indices dropped at the ends of draws.
   * - INPUT_STALL_CYCLES
     - Core cycles with ``idx_valid`` = 1 and ``idx_ready`` = 0.
   * - OUTPUT_STALL_CYCLES
     - Core cycles with ``vtx_valid`` = 1 and ``vtx_ready`` = 0, or with
       ``tri_valid`` = 1 and ``tri_ready`` = 0.
   * - BUFFER_WAIT_CYCLES
     - Core cycles in which packing waits for a free wave buffer.
   * - TRIANGLE_STALL_CYCLES
     - Core cycles with ``tri_valid`` = 1 and ``tri_ready`` = 0.
       OUTPUT_STALL_CYCLES counts these cycles too.

CONTROL and ENABLE
------------------

A write to CONTROL always takes exactly one wait state, with
``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 0, in which the limits are checked.
A write with VLIMIT outside 6 to 64 or TLIMIT outside 2 to 64 is then
discarded as a whole, the register keeps its value, and the transfer gets the
two-cycle ERROR response after the wait state. The response drives
``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1 in its first cycle, and
``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 1 in its second.

Any other CONTROL write completes with OKAY after its wait state. It takes
effect in the register at once, and reads return the new value. The core
applies it later. ENABLE takes effect within 1 ``ahb_clk`` plus 5 ``core_clk``
cycles after the write completes, so after ENABLE = 0 no draw starts later
than that, and after ENABLE = 1 ``idx_ready`` can rise by then. The limits take
effect at the next wave start after the capture, never inside a wave. A write
made while an earlier CONTROL request is still up, from a CONTROL write or a
START, waits for that whole handshake, and the bound then counts from its end.
Every wave uses the limits of one CONTROL value, and a wave never uses an
older value than the wave before it. CONTROL_APPLIED reads 1 when the core has
captured the latest value and no START is crossing with it. To know exactly
which wave first uses new limits, write CONTROL while STATUS.IDLE is 1 and no
beat is offered, and wait for CONTROL_APPLIED before you send the next draw.

ENABLE = 0 stops input at the next draw boundary. An open draw is accepted up
to and including its ``idx_last`` beat, and then ``idx_ready`` stays 0 until
ENABLE is 1 again. Nothing already taken is lost.

Counters and snapshot
---------------------

The ten counters are 32 bits wide, wrap around and count in the core domain.
Only a core reset clears them. A SNAPSHOT write copies all of them at one core
edge, and the counter registers change only when the copy becomes readable,
when BUSY falls. A read while BUSY is 1 therefore returns the previous
snapshot. The one exception is a SNAPSHOT written while BUSY is 1, which
queues a second snapshot. The counter registers then take the first copy when
it completes, while BUSY stays 1 until the second can be read. After an AHB
reset the counter registers read 0 until the next snapshot.

The copy edge is not visible at the ports. To compare the stall counters
exactly, take the snapshot while no beat is offered, with both output channels
idle and STATUS.IDLE = 1. BUFFER_WAIT_CYCLES depends on internal timing and
can only be checked for plausibility.

Memory test
-----------

A write of 1 to BIST_CONTROL.START requests a memory test, and WAITING reads 1
from the request until the test starts. While the request waits, input
continues until the open draw, if any, ends with its ``idx_last`` beat. Then
``idx_ready`` stays 0. The test starts only when no draw is open, the queue
and pipeline are empty, no wave is open, waiting or draining, and both output
channels are idle.

The test runs March C- on all twelve memories at once, with a solid and a
checkerboard background, and RUNNING reads 1 meanwhile. At the end DONE reads
1, PASS reads 1 if no memory failed, and each FAIL bit marks a memory that
failed. Input then resumes if ENABLE is 1. A new START clears DONE, PASS and
FAIL.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. The internal reset ends at the second clock
edge after the pin rises, or at the third if the pin rises within the recovery
time of the first. When both are asserted together, as at power-up, the rules
of both sections below apply.

Core reset
~~~~~~~~~~

When ``core_rst_n`` falls while ``ahb_rst_n`` stays high:

* ``idx_ready``, ``vtx_valid`` and ``tri_valid`` fall at once, so no transfer
  completes at the edge where the reset begins.
* The index queue, the pipeline, the open wave, the waiting waves, both output
  channels, the counters and the memory test are cleared. Triangle numbering
  restarts at 0.
* After release ``idx_ready`` stays 0 until the core has captured CONTROL
  again. The AHB side resends it without any software action. The core first
  runs the value that CONTROL holds when the AHB side resends it, and no value
  sent before or during the reset is used after it.
* A read of CONTROL_APPLIED that ends less than 1 ``core_clk`` plus
  3 ``ahb_clk`` cycles after the pin falls can still return the 1 from before
  the reset, also when a short reset has already ended. Later reads return 0
  until the core has captured the resend.
* The status copy behind IDLE, DRAW_OPEN, MEMORY_TEST_BUSY and BIST_STATUS is
  not refreshed while the internal reset is asserted, so these fields can
  show the state from before the reset until at most 9 ``ahb_clk`` plus
  7 ``core_clk`` cycles after it ends.
* The AHB registers keep their values.

The beats and waves in flight are lost. You must therefore reset the index
source and both consumers together with the core. The source restarts at the
first index of a draw, and each consumer discards a partly received wave. The
testbench does the same.

AHB reset
~~~~~~~~~

When ``ahb_rst_n`` falls while ``core_rst_n`` stays high:

* The registers return to their reset values, and the AHB side resends CONTROL
  to the core, so the core runs with the reset values from its next wave start.
* The counter registers read 0.
* STATUS and BIST_STATUS show the core state again once the status copy has
  been refreshed, so a test that has started reads as running.
* While the pin is low, you must drive ``ahb_htrans`` to IDLE, as the
  AHB-Lite reset rule requires, and ``ahb_hreadyout`` is 1 from the second
  ``ahb_clk`` edge after the pin falls. A transfer issued anyway gets at most
  two wait states and is ignored.
* A transfer whose address phase is taken while the internal reset is still
  asserted, for example in the first cycle after ``ahb_rst_n`` rises, gets
  wait states (``ahb_hreadyout`` = 0) until the internal reset ends, at most
  two. It is then performed normally, so a write takes effect and a read
  returns the register. A write to CONTROL then takes its own wait state as
  well.
* Traffic on the index port and the output channels continues undisturbed.

Requests that meet
------------------

The packer handles up to two triangles of one draw in a cycle, called a pair.
Its results are nevertheless defined triangle by triangle by the rules above.
The table gives the outcome, or the freedom of order, wherever two requests
meet on one vertex, register or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two equal corners in one triangle.
     - One vertex. The first of the equal corners carries the first-use flag
       if the vertex is new, and the degenerate flag is set.
   * - A corner of the second triangle of a pair equals a corner of the first.
     - The corner reuses the vertex that the first triangle used or created,
       if its slot lies in the window counted with V after the first triangle.
       Otherwise it takes a new slot. With ``TAG_DEPTH`` below 64, the first
       triangle's new vertices can push an old vertex out of the window
       between the two triangles.
   * - An index found among the vertices packed in the previous cycle and
       among older vertices of the wave.
     - The corner reuses the vertex with the highest slot that carries the
       index, if that slot lies in the window. When the earlier vertex
       arrived makes no difference.
   * - A wave closed between the two triangles of a pair.
     - The first wave ends with the first triangle and has
       ``vtx_draw_end`` = 0. The second triangle starts the new wave, so all
       its distinct corners are new there and ``vtx_first_tri`` is its number.
       If it is also the last triangle of the draw, the new wave closes at
       once with ``vtx_draw_end`` = 1.
   * - The first triangle of a pair does not fit.
     - The wave closes before it, and the second triangle joins the new wave,
       where it always fits because the limits are at least 6 and 2.
   * - CONTROL written while a wave is being filled.
     - The wave keeps its limits. Which later wave first uses the new value
       depends on timing.
   * - ENABLE = 0 written while no draw is open.
     - A draw whose first beat is taken before the core applies ENABLE is
       accepted to its end. No draw starts after that.
   * - CONTROL written close to a core reset.
     - The first waves after the release use the value that CONTROL holds
       when the AHB side resends it.
   * - CONTROL written close to an AHB reset.
     - The write may be lost. CONTROL ends at its reset value, and the core
       runs the reset values from its next wave start after the resend.
   * - A snapshot in progress during a core reset.
     - The snapshot completes, but the core takes no snapshot while its reset
       is asserted, so BUSY can stay 1 until a few cycles after the core reset
       ends. The counter registers then hold the counts either from before the
       reset or from after it, never a mixture.
   * - A snapshot in progress during an AHB reset.
     - The snapshot is abandoned. BUSY and the counter registers read 0.
   * - BIST start while closed waves wait under back-pressure.
     - Every wave taken before the request is sent intact first. The test
       starts when both channels are idle.
   * - BIST start while a draw is open.
     - Beats are accepted up to and including ``idx_last``. The test starts
       after the last wave of that draw has been sent.
   * - BIST start, or a running test, during a core reset.
     - A waiting or running test is aborted. A START whose write completes
       after ``core_rst_n`` falls is aborted too, if it completes less than
       1 ``core_clk`` plus 3 ``ahb_clk`` cycles after the fall or before
       CONTROL_APPLIED then reads 1. Its write completes with OKAY and no test
       runs. A START written after a read of CONTROL_APPLIED = 1 that ended
       at least that long after the fall runs normally. BIST_STATUS can show
       the request or the aborted test until at most 16 ``ahb_clk`` plus
       16 ``core_clk`` cycles after the write or the end of the internal
       reset, whichever is later, and then reads 0.
   * - BIST start during an AHB reset.
     - A request that has not yet crossed to the core is lost. A test that
       has started runs to its end.
   * - AHB transfer issued while ``ahb_rst_n`` is low.
     - Not allowed by the AHB-Lite reset rule. At most two wait states, then
       ignored.
   * - AHB transfer in the first cycle after ``ahb_rst_n`` rises.
     - Wait states until the internal reset ends (at most two), then
       performed.
   * - AHB transfer while ``core_rst_n`` is low or in the first cycle after
       it rises.
     - Performed normally by the AHB registers. A CONTROL write reaches the
       core after the release, and a START is aborted.
   * - Index beat offered in the first cycle after ``core_rst_n`` rises.
     - Not taken. ``idx_ready`` rises only after the CONTROL capture.
   * - SNAPSHOT written while BUSY is 1.
     - A second snapshot follows. The counter registers take the first copy
       when it completes, and BUSY stays 1 until the second can be read. A
       further write before the second is sent joins it.
   * - START while a memory test is waiting or running.
     - No second test starts. BIST_STATUS reads WAITING (0x1) for at most
       16 ``ahb_clk`` plus 16 ``core_clk`` cycles after the write, and then
       shows the first test again.
   * - Counter register read while BUSY is 1.
     - Returns the last completed snapshot.
   * - Beats of one wave on the two output channels.
     - The order between the channels is free, and either channel can run
       ahead of the other. Either channel can send at least two whole waves
       while the other is stalled, so a consumer must not hold one channel
       until the other has sent more than that.
