Wave Packer Integration Guide
=============================

``wave_packer`` is delivered as one flat hard block on ASAP7, 121.12 x 157.46 um,
with its signal pins on M4 and M5 at three edges of the outline and its supply
taken from six package bumps on M9. It runs on two asynchronous clocks, the core
at 900 MHz and the AHB-Lite control port at 400 MHz, and it contains twelve
``fakeregfile_32x46`` memories with their own test. What the block does at its
ports and registers is defined in the Wave Packer Interface. This guide tells you
what you need to place, connect, time and test the block in your chip.

Each figure names the run that made it. Release 1.4 is a new layout, run
r19, and its sign-off figures are in the README and in the record of run
r19; figures that name run r09 are release 1.0's and show the size of each
quantity only. They change with every run of the flow, and you should take
them from the views of the run that you integrate.

Hand-off views
--------------

Every view is made from the block's final database, the spare stage's
build/spare/flow/final/wave_packer.odb, by ``make handoff`` and lands in
build/handoff/. Like every target of the flow, ``make handoff`` first runs the
flow stages again if a source is newer than the database. To make the views
from the database as it stands, you mark the database and the GDS as old:

.. code-block:: sh

   make handoff -o build/spare/flow/final/wave_packer.odb -o build/spare/flow/final/wave_packer.gds

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``wave_packer.gds``
     - Layout stream of the final database. The memories have no layout of
       their own and stay empty cells, which you must fill with the
       memory's layout.
   * - ``wave_packer.lef``
     - Abstract: the size, every signal pin on its layer and edge as placed,
       the VDD and VSS pins on the M9 bump pads (one port for each bump), and
       obstructions over the whole outline on M1 to M9. You can route
       nothing through the block.
   * - ``wave_packer_MODE_CORNER.lib``
     - Timing models for the ``func`` and ``shift`` modes at the SS, TT and
       FF corners (``slow``, ``typical``, ``fast``), six files. They include
       the clock tree's insertion delay and leave out the port drivers.
       Each model is written in a session that loads its own corner alone,
       because with several corners loaded the fast model would take the
       slow corner's clock-to-output delays and hide hold misses at the top
       (``vtx_valid`` in ``func``: 600.9, 433.0 and 338.4 ps at SS, TT and
       FF in release 1.2's models, run r17).
   * - ``wave_packer.v``
     - Netlist with the scan chains stitched, without tap, fill and decap
       cells.
   * - ``wave_packer.spef``
     - Parasitics of the netlist, from the extraction that sign-off uses
       (ASAP7 has one set of rules, so the one file serves every corner).
   * - ``wave_packer_func.sdc``, ``wave_packer_shift.sdc``
     - Constraints of each mode, which stand alone. Every clock,
       uncertainty, derate, port budget, driver, load and exception is
       written out with its number, and no file is sourced.
   * - ``wave_packer_pins.csv``
     - Every signal pin with its direction, edge, layer and centre.
   * - ``wave_packer_bumps.csv``
     - Every bump with its net and centre, its M9 pad pieces, and each V8
       array under the pad with its feed point, cuts and M8 strap.
   * - ``ir/``
     - The static IR drop estimate at the peak workload: the report
       ``wave_packer_ir.rpt``, the power report, the voltage at every supply
       pin of each rail and the drop map ``ir_map.png``.

``make handoff`` needs OpenROAD, ``$FLOW_HOME`` with its ASAP7 platform,
Verilator, KLayout and Python 3. The timing models and constraints are written
one mode and corner in each session, from the SPEF written first. For the IR
estimate the bench is built on the hand-off netlist, which takes about four
minutes, and runs the workload once, and the intermediate files stay in
build/handoff_work/.

``make handoff-load`` loads the views once into the tools that consume them:

* OpenROAD reads the kit's technology and cell LEF, the memory's LEF and
  ``wave_packer.lef``, reads each of the six timing models, and reads and links
  ``wave_packer.v`` on the kit's cells. The ports of the abstract, of each
  timing model and of the netlist are compared by name.
* OpenSTA reads the netlist on the cells at SS, its SPEF and each mode's
  constraints in turn, and reports the worst setup and hold path once.

In run r09 all of these loaded. The ports agree in all eight views, the SPEF
annotates every driver except those of the 23 AHB inputs that the block does not
read and one tie cell without a load, and the constraints read without a warning.
OpenSTA then gives +9.5 ps of setup slack and +19.5 ps of hold slack at SS in the
functional mode, the figures of sign-off. The GDS was not loaded into a layout
tool, the SPEF was not read by another timer, the abstract was not used by a
router at a higher level, and no tool of another vendor was tried.

Clocks
------

Each clock comes from its own input pin on the north edge, and you drive each from
its own source. The two clocks need no phase relation, because every path
between them goes through a synchronizer or a handshake. Keep the ``core_clk``
period below about 1.6 ns whenever you can reset the AHB side alone, because
an AHB reset cuts a CONTROL request short and the resend after it allows the
core only that long to take the cut request (Wave Packer Design
Specification, Clocking). The block has no
clock output and no generated clock. Each clock has one tree inside the block,
and the timing models include its insertion delay, so you balance your clock to
the pin and not to the registers.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 23 23

   * - Clock
     - Functional mode
     - Shift mode
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - 292.3 / 168.8
     - 45.6 / 43.8
   * - ``ahb_clk``
     - 400 MHz (2.5 ns)
     - 100 MHz (10 ns)
     - 190.0 / 107.7
     - 15.2 / 13.7

Insertion is the mean clock arrival at the registers, and skew is their spread,
measured by ``make clock-tree`` on the final database of run r19 with extracted
parasitics. The constraints apply 33 ps of setup and 8 ps of hold uncertainty to
both clocks, and 5% derates on cells and nets (10% on the memories, whose model is
typical only).

Resets
------

``core_rst_n`` resets the core domain and ``ahb_rst_n`` the AHB domain. Both are
active low, asserted asynchronously and released through a two-flop synchronizer
in their own domain. The internal reset ends at the second clock edge after the pin
rises, or at the third if the pin rises within the recovery time of the first. You
can release either pin at any time, without reference to its clock. The
constraints bound each reset pin by one period of its own clock.

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low, ``idx_ready``, ``vtx_valid`` and ``tri_valid`` are 0,
and they fall at once when the pin falls, so no transfer completes at that edge.
The index queue, the pipeline, the waves in flight, both output channels, the
event counters and the memory test are cleared. The AHB registers keep their
values, and AHB transfers are performed normally throughout.

The beats and waves in flight are lost. You must therefore reset the index source
and both consumers together with the core: the source starts again at the first
index of a draw, and each consumer discards a partly received wave.

After the release the core asks the AHB side to send CONTROL again, which needs no
software action. The core first runs the value that CONTROL holds when the AHB side
resends it, so the last value that you write before or during the reset is the one
that the first waves use. ``idx_ready`` stays 0 until the core has captured it, and
the first index beat is taken only after ``idx_ready`` has risen. An index beat
offered in the first cycle after the release is not taken. A START written during
the reset or before CONTROL_APPLIED reads 1 after it is aborted. CONTROL_APPLIED
can still read 1 from before the reset for up to 1 ``core_clk`` plus 3 ``ahb_clk``
cycles after ``core_rst_n`` falls, also after a short reset has ended. Before you
start a memory test after a core reset, wait until CONTROL_APPLIED reads 1 in a
read that ends at least that long after the pin fell.

AHB reset alone
~~~~~~~~~~~~~~~

While ``ahb_rst_n`` is low you must drive ``ahb_htrans`` to IDLE, and
``ahb_hreadyout`` is 1 from the second ``ahb_clk`` edge after the pin falls. The
registers return to their reset values, the counter registers read 0 until the
next snapshot, and the AHB side sends CONTROL again, so the core uses the reset
limits (VLIMIT 64, TLIMIT 64, ENABLE 1) from its next wave start. Traffic on the
index port and both output channels continues, and a memory test that has started
runs to its end.

A transfer whose address phase is taken while the internal reset is still asserted,
for example in the first cycle after ``ahb_rst_n`` rises, gets wait states until
the reset ends, at most two, and is then performed normally. A write to CONTROL
takes its own wait state after these.

The address phase flops have no reset and load only while ``ahb_hready`` is 1. In a
four-state simulation, drive ``ahb_hready`` to 1 for at least one ``ahb_clk`` edge
while ``ahb_rst_n`` is low. With ``ahb_hready`` taken from ``ahb_hreadyout``, as on
a bus with this slave alone, ``ahb_hreadyout`` and ``ahb_hresp`` otherwise stay
unknown, although the hardware leaves any start state within two ``ahb_clk``
cycles.

Both resets together
~~~~~~~~~~~~~~~~~~~~

At power-up you assert both pins together, and the rules of both cases apply.
``idx_ready`` rises only after both pins have been released and the core has
captured CONTROL from the AHB side. Before you send the first draw, wait for
``idx_ready``, or read STATUS until CONTROL_APPLIED is 1. The first AHB transfer
follows the rule of the AHB reset.

Ports
-----

Each port budget is the external delay that your side takes from the cycle, as
input delay on inputs and output delay on outputs. It counts from the mean clock
arrival at the block's registers, which the constraints express with
``-reference_pin`` on the register nearest that mean. The same budget applies in
both directions of an interface.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Interface
     - Clock
     - Period (ps)
     - External delay (ps)
     - Left inside (ps)
   * - Index port (``idx_*``)
     - ``core_clk``
     - 1,111
     - 440
     - 638
   * - Vertex and triangle channels (``vtx_*``, ``tri_*``)
     - ``core_clk``
     - 1,111
     - 560
     - 518
   * - AHB-Lite (``ahb_h*``)
     - ``ahb_clk``
     - 2,500
     - 1,100
     - 1,367
   * - Scan chains 0 to 6 (``scan_in``, ``scan_out``)
     - ``core_clk``
     - 10,000 in shift
     - 40% of the period
     - 20% of the period
   * - Scan chain 7
     - ``ahb_clk``
     - 10,000 in shift
     - 40% of the period
     - 20% of the period

The block was closed with every input driven by a ``BUFx2_ASAP7_75t_R`` and every
output loaded with 5 fF, which stands for your input and about 20 um of wire. The
constraints carry these drivers and loads, and the timing models leave the drivers
out so that your own are used. Every output comes straight from a flop, and the
ready inputs only enable registers. A write to CONTROL takes one wait state, so
every AHB output also depends on flops only. ``scan_en`` and ``test_mode`` must be
held at 0 in functional use.

Pin positions
-------------

Signal pins are on M4 on the west and east edges and on M5 on the north edge.
No pin is on the south edge. Positions are in um from the block's south-west
corner, along the edge: y on the west and east edges, x on the north edge.
The table below was generated by ``scripts/handoff_lef.tcl`` from the final
database of run r09, and ``make handoff`` writes it again as
build/handoff/wave_packer_pins.rst. It gives the first and last pin of each port,
and the pins of some ports interleave with those of others. Every pin's centre is
in wave_packer_pins.csv.

.. list-table:: Pin positions (run r09)
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
   * - ``idx_data``
     - input
     - 256
     - west
     - M4
     - 60.492
     - 85.644
   * - ``idx_count``
     - input
     - 4
     - west
     - M4
     - 79.308
     - 79.596
   * - ``idx_last``
     - input
     - 1
     - west
     - M4
     - 85.356
     - 85.356
   * - ``idx_ready``
     - output
     - 1
     - west
     - M4
     - 85.452
     - 85.452
   * - ``idx_valid``
     - input
     - 1
     - west
     - M4
     - 85.548
     - 85.548
   * - ``ahb_clk``
     - input
     - 1
     - north
     - M5
     - 55.5
     - 55.5
   * - ``ahb_haddr``
     - input
     - 12
     - north
     - M5
     - 55.596
     - 120.3
   * - ``scan_out``
     - output
     - 8
     - north
     - M5
     - 55.692
     - 61.836
   * - ``ahb_hwdata``
     - input
     - 32
     - north
     - M5
     - 55.788
     - 119.724
   * - ``ahb_hrdata``
     - output
     - 32
     - north
     - M5
     - 55.884
     - 62.604
   * - ``ahb_hready``
     - input
     - 1
     - north
     - M5
     - 56.364
     - 56.364
   * - ``core_rst_n``
     - input
     - 1
     - north
     - M5
     - 57.324
     - 57.324
   * - ``ahb_hreadyout``
     - output
     - 1
     - north
     - M5
     - 57.516
     - 57.516
   * - ``test_mode``
     - input
     - 1
     - north
     - M5
     - 58.764
     - 58.764
   * - ``ahb_hwrite``
     - input
     - 1
     - north
     - M5
     - 59.052
     - 59.052
   * - ``ahb_htrans``
     - input
     - 2
     - north
     - M5
     - 59.436
     - 119.82
   * - ``ahb_hresp``
     - output
     - 1
     - north
     - M5
     - 59.532
     - 59.532
   * - ``ahb_rst_n``
     - input
     - 1
     - north
     - M5
     - 59.916
     - 59.916
   * - ``ahb_hsel``
     - input
     - 1
     - north
     - M5
     - 60.972
     - 60.972
   * - ``scan_en``
     - input
     - 1
     - north
     - M5
     - 61.164
     - 61.164
   * - ``core_clk``
     - input
     - 1
     - north
     - M5
     - 100.62
     - 100.62
   * - ``scan_in``
     - input
     - 8
     - north
     - M5
     - 117.42
     - 118.092
   * - ``ahb_hsize``
     - input
     - 3
     - north
     - M5
     - 119.916
     - 120.108
   * - ``tri_data``
     - output
     - 184
     - east
     - M4
     - 60.78
     - 78.636
   * - ``tri_valid``
     - output
     - 1
     - east
     - M4
     - 60.876
     - 60.876
   * - ``tri_ready``
     - input
     - 1
     - east
     - M4
     - 60.972
     - 60.972
   * - ``tri_last``
     - output
     - 1
     - east
     - M4
     - 61.068
     - 61.068
   * - ``vtx_data``
     - output
     - 256
     - east
     - M4
     - 78.732
     - 108.012
   * - ``vtx_tri_count``
     - output
     - 7
     - east
     - M4
     - 98.22
     - 107.724
   * - ``vtx_ready``
     - input
     - 1
     - east
     - M4
     - 98.508
     - 98.508
   * - ``vtx_first_tri``
     - output
     - 32
     - east
     - M4
     - 98.604
     - 107.628
   * - ``vtx_vert_count``
     - output
     - 7
     - east
     - M4
     - 99.276
     - 105.9
   * - ``vtx_valid``
     - output
     - 1
     - east
     - M4
     - 100.716
     - 100.716
   * - ``vtx_draw_end``
     - output
     - 1
     - east
     - M4
     - 104.748
     - 104.748
   * - ``vtx_last``
     - output
     - 1
     - east
     - M4
     - 105.612
     - 105.612

Supply and bumps
----------------

The block has one supply, VDD at 0.7 V (TT), with VSS as its ground. It is timed
at 0.63 V (SS) and 0.77 V (FF). The supply comes from six bumps on a 50 um grid
whose first bump stands 25 um in from the block's south-west corner. The pad of a
bump is the six M9 pieces, 1.46 x 16 um each, under the bump, and these pieces
are the block's VDD or VSS pin. No other supply connection exists. How the grid
carries the current from the pads to the cell rails is described in the Bump Map.

.. list-table:: Bumps (run r09)
   :header-rows: 1

   * - Bump
     - Net
     - Centre (um)
     - Pad (um)
     - V8 arrays
   * - B_0_0
     - VDD
     - 25, 25
     - 18.02, 17.00 to 31.98, 33.00
     - 24
   * - B_0_1
     - VSS
     - 75, 25
     - 68.02, 17.00 to 81.98, 33.00
     - 18
   * - B_1_0
     - VSS
     - 25, 75
     - 18.02, 67.00 to 31.98, 83.00
     - 24
   * - B_1_1
     - VDD
     - 75, 75
     - 68.02, 67.00 to 81.98, 83.00
     - 18
   * - B_2_0
     - VDD
     - 25, 125
     - 18.02, 117.00 to 31.98, 133.00
     - 24
   * - B_2_1
     - VSS
     - 75, 125
     - 68.02, 117.00 to 81.98, 133.00
     - 18

At the peak workload the block draws 43.16 mW at TT (``make handoff``, run
r19), of which the twelve memories take 15.95 mW. The peak workload is the
all-unique random-index stream at full rate with both outputs always ready,
which is the bench's ``+test=workload`` run, simulated on the hand-off netlist
over its 2,683 ns throughput window. This is about 62 mA on each rail.
Sign-off's own power run on the same database counts 42.06 mW, of which
16.15 mW is in the twelve memories: the specified 14.4 mW, their model's
leakage and the switching on the nets that they drive.

Fed only at the bump pads, the worst static drop at this power in run r19 is
13.14 mV (1.88%) on VDD, at memory ``u_index_bank_1`` at the north end of the
east column, and 9.95 mV (1.42%) on VSS, at a filler cell on the east edge.
The worst standard cells see 12.71 mV and 9.95 mV. The specification allows 3% per
rail at 1.25 times the peak power, which is 2.4% at this power. The power and the
drop are estimates (see `Estimates`_). The report, the power report, the voltage at
every supply pin and the drop map are in build/handoff/ir/.

Scan and test
-------------

Every flop is a scan flop, except the two flops of each reset synchronizer, and
the scan flops are stitched into eight chains by location after placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops (run r19)
     - Ports
   * - 0 to 6
     - ``core_clk``
     - 769 or 770 each, 5,389 in all
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 7
     - ``ahb_clk``
     - 405
     - ``scan_in[7]`` to ``scan_out[7]``

To shift, you set ``test_mode`` and ``scan_en`` to 1 and run both clocks at 10 ns
(100 MHz). The chains shift on the rising edge, and ``make scan-shift`` shifts a
pattern through all eight on the final netlist. ``test_mode`` bypasses both reset
synchronizers, so the resets come straight from their pins, and blocks every
memory write, so that shift and capture never disturb the memories. Every clock
gate takes ``scan_en`` on its test enable, so gated flops shift too. The shift
constraints hold ``test_mode`` and ``scan_en`` at 1, so capture cycles are timed
only by the functional mode.

Each scan flop has only an inverted output, and its QN drives the SI of the next
flop, so the data is inverted at every flop. A chain of odd length (chains 2, 4
and 6 in run r09) therefore shifts out the inverse of what was shifted in. You
find the order of the flops in each chain by following the netlist from
``scan_in[k]`` to ``scan_out[k]``.

The memories are not on the chains. You test them with the memory test below.

Running the memory test
-----------------------

The memory test runs March C- on all twelve memories at once, with a solid and a
checkerboard background, and is started and read over AHB:

#. Write 1 to BIST_CONTROL.START (address 0x00C).
#. Read BIST_STATUS (0x010). WAITING (bit 0) reads 1 until the test starts and
   RUNNING (bit 1) while it runs.
#. Wait until DONE (bit 2) reads 1. PASS (bit 3) is then 1 if no memory failed,
   and FAIL (bits 27:16) marks each memory that failed: bits 16 to 23 for index
   banks 0 to 7 and bits 24 to 27 for map banks 0 to 3.

The test starts only when no draw is open, the pipeline is empty, no wave is
waiting or draining and both output channels are idle. An open draw is accepted to
its ``idx_last`` beat, and the waves already taken are sent first, so your
consumers must keep taking beats. ``idx_ready`` is 0 from then until the test
ends. In the bench's ``+test=bist`` run of the r09 sign-off, RUNNING read 1 for
about 390 core cycles. Input resumes afterwards if ENABLE is 1. A new START clears
DONE, PASS and FAIL. A core reset aborts a waiting or running test, and
BIST_STATUS then reads 0.

Spare cells
-----------

The block carries spare cells, so that a change after tape-out can be made in the
metal layers alone. They are 77 groups of 14 cells spread over the core, as the
Wave Packer Design Specification, section Spare cells, describes: two inverters, a
buffer, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, the chains' scan
flop, and a tie-high and a tie-low cell. Every logic cell has a complete group
within 15 um. Each spare is named ``spare_gNN_KIND_K`` and has ``dont_touch`` set,
its inputs are held low by one of the group's two tie cells (``spare_gNN_tie_K``,
on the nets ``spare_gNN_tie_net_K``) and its output is open. No spare is in use.
``make handoff`` adds the spare cell table ``wave_packer_spares.csv`` to the views,
with every spare and tie cell, its cell, group, kind, place and orientation,
generated from the final database by ``scripts/handoff_spares.tcl``.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change after tape-out keeps the base layers and changes only metal and
vias. In ASAP7's stack the base is everything up to the cells' own
contacts: well, fin, gate and gate cut, active, the N and P selects, the
threshold layers, the local interconnects LIG and LISD, and V0. The cells'
own M1, which holds their pins and rails, stays as drawn, because every cell
stays where it is. The change itself is made on V1 and above, within the
signal layers M2 to M7. Each new connection to a cell pin lands a V1 via on
that pin, and the via's lower enclosure is a new shape on M1, outside the
cell's own drawing: a change with spares therefore always adds routing
shapes on M1, one at each pin that it connects (release 1.3, run r18).

The scripts of release 1.3's change in ``eco/release_1_3`` carry out each step,
and the steps below include what that change found. To use spares you:

#. Derive the change from the netlist: find the nets that already carry
   what the new logic needs, write the smallest set of spare gates that makes
   it, and check the mapping against the new function exhaustively over the
   nets that it reads. Where a port is driven through a buffer that the flow
   inserted, put the change ahead of the buffer, so that the port's drive
   stays.
#. Pick the spares of the nearest complete group from the spare cell table.
   Every net that gains a pin is rerouted whole, its old loads included,
   among held wires, so prefer input nets with few loads and no crowded
   pins: release 1.3's first mapping read a net whose load
   ``eco_100398/B2`` the router could not reach cleanly among the held
   wires, and left 16 markers there (run r18). Another mapping on nets with
   room routed clean.
#. Write the change as a table of pins, and count the nets that it
   reroutes: every net that gains or loses a pin, every new net, and every
   tie net that loses a spare input, since its wire to that pin goes. Fix
   that count as the ``nets_rerouted`` goal before routing.
#. Take each input of a spare that you use off its tie net and connect it,
   and connect its output. The spares and tie nets have ``dont_touch`` set,
   and OpenROAD refuses to connect or disconnect their pins: clear the flag
   for the edit and set it again, as ``eco/release_1_3/rewire.tcl`` does.
   Leave the tie cells in place for the spares that you do not use.
#. For a spare flop, connect CLK to a leaf net of the clock tree within
   reach and check that leaf's slew and skew, and put the flop on a chain
   of its clock between two neighbours, or leave SE and SI tied and state
   its test coverage. Regenerate the test program if a chain changes.
#. Route only the nets that you changed, in a session in which every other
   net is held as special wiring, and splice their wires into the database,
   as ``eco/release_1_3/route.tcl`` and ``eco/release_1_3/splice.tcl`` do.
   The detailed router otherwise also moves neighbouring nets and clock
   trunks, and the change is no longer metal-only. The router keeps plain
   spacing to special wiring but not corner spacing, so after global
   routing add the held shapes near the changed nets' route guides again as
   obstructions of their layers, within 0.6 um of each guide (run r16).
   Then run the router's checker on the spliced database around the change,
   as ``eco/release_1_3/check.tcl`` does, and check each marker again in a
   2 um box around it: the checker works in tiles of 3.99 um and reports
   false markers along their edges (run r16). Run no timing repair,
   resizing, buffering or placement: if timing misses, choose nearer spares
   or another mapping and route again.
#. Sign off the change with a configuration of its own whose ``[frozen]``
   table has ``keep = ["base_layers", "placement", "ports", "pins",
   "pin_order", "outline", "clock_tree"]`` against the final database that
   you change, and goals of no cell added, removed, moved or resized. With
   ``base_layers`` kept, sign-off's ``frozen`` check fails on any change to
   the base layers against that database, and its pass is what proves the
   change metal-only. Its ``layers`` can hold the supply layers M8 and M9
   with their vias V7 and V8, which no signal change touches.
   M1 cannot be kept: every new connection to a cell pin lands a V1 via,
   whose lower enclosure is a routing shape on M1, and sign-off counts it as
   an M1 change (16 changes in release 1.3, one a net, run r18). Keep M1 out
   of ``layers``, or expect it to fail, and show instead that every M1
   change lies at a pin of a changed net, as ``scripts/m1_change_check.py``
   does with the DEFs before and after the change and its plan.

Estimates
---------

These figures rest on models rather than on the built block:

* The power and the IR drop count each memory at the specification's 1.2 mW, plus
  its model's leakage of 0.129 mW and the switching of the nets that it drives,
  on an abstract model without internal power tables.
* The memories are timed from a typical-only Liberty model (218 ps from clock to
  read data) with a 10% derate at every corner.
* The memories have no layout, so the GDS, DRC and LVS cover them only as empty
  cells.
* The timing models are abstractions of the block's netlist written by
  OpenROAD, and were compared with the flat netlist only by the port names.

Open items
----------

* Release 1.4 gave SIGNOFF PASS in run r19. Its setup at SS meets by 2.4 ps,
  which leaves little margin if you rebuild the block with changes.
* An AHB reset alone is safe for the CONTROL handshake only while the
  ``core_clk`` period is below about 1.6 ns (see `Clocks`_). This stands in
  the pending list as a listed miss of the project's handshake sweep.
* The placed design holds 56,773 logic cells against the 48,000 of the first
  estimate (run r19). The Wave Packer Design Specification, section Sizing,
  gives the measured figure by unit for release 1.0's RTL.
