Run r08: tie cells, memory clock buffers and estimate correlation
=================================================================

Run r08 took the frozen RTL from the floorplan to GDS with three changes made
against the misses of run r07, each at the cause found in r07's reports and
databases. Synthesis was not run again, since its inputs were unchanged. Every
stage used 4 threads, and detailed routing and the ECO 12.

Changes
-------

Tie cells (commit faa2c31). Sign-off's electrical check failed on six pins of
one net at every corner::

    u_core_reset_sync.stage1/SETN  slew 2.26 ns  limit 0.32 ns

The net is the output of the netlist's only ``TIEHIx1``. It has 374 loads, all
of them constants of the function: the 46 write mask pins of each of the eight
index banks (368, the index banks always write a whole word) and, in the two
reset synchronizers, the SETN pins of both flops and the D pins of the first
stage (6). A TIEHIx1 cannot drive that net, and its far pins see the slow
edge. In r06 global placement had put the tie cell at (63.5, 148.0) um, within
4 um of the synchronizers near the north edge, so they sat at the near end of
the net and passed. In r07 it landed at (59.6, 135.0) um, 12 to 16 um south of
them, and they became far pins. No constant was left in the RTL without a
function, so the RTL is unchanged. ``repair_tie_fanout`` now runs before
global placement with a separation of 0, which gives each of the 374 pins a tie
cell of its own that global placement puts beside its load. On r08's detailed
placement the ties sit 4.9 um from their loads on average and 20.2 um at most.

Memory clock buffers (commit c6b45d4). Three clock pins saw 80.4 ps of slew at
TT against 60 ps, all on ``clknet_leaf_278_core_clk_regs``. Read on r07's
final database with its extracted parasitics at TT:

.. list-table::
   :header-rows: 1

   * - pin
     - slew (ps)
   * - ``clkbuf_leaf_278_core_clk_regs/Y`` (BUFx16f, at 109.7, 46.3 um)
     - 36.1
   * - ``u_map_bank_3.u_macro/wclk`` and ``rclk`` (25 fF each, at 100.7, 45.7 um)
     - 80.4 and 80.2
   * - ``u_drain.tri_entry2[5]/CLK`` (at 104.2, 49.8 um, on the way to the memory)
     - 80.4
   * - the eight other flops of the leaf, east of its buffer
     - 36 to 71
   * - the buffer's input, on branch ``clknet_5_10_0_core_clk_regs``
     - 28.2

The branch and the buffer were sound. The leaf's load was 57 fF, of which the
two memory clock pins, hung on that leaf after the tree was built, were 50 fF
at the end of 9 um of wire. The same leaf had been upsized on placement
estimates for the same reason. Each memory now gets a BUFx12 of its own, 3 um
west of its clock pins, driven from the branch above the nearest register
leaf, so that the memory pins stay as many buffers from the root as the
registers. On r08's placement no leaf needed upsizing.

Estimate correlation (commit c5cb5e0). r06 and r07 both lost about 18 ps of
setup between global routing and the extracted routes. The worst 20 setup
paths of r07's routed database at SS were timed through the same pins on the
global routing database with its estimates:

.. list-table::
   :header-rows: 1

   * - part of the path
     - mean change from estimate to extraction (ps)
   * - slack
     - -20.7
   * - clock arrivals, launch and capture
     - +5.8
   * - cell delay of the data path
     - -17.3
   * - wire delay of the data path
     - -9.4

The loss sits on the reuse lookup's long lane nets (``u_ingress.r1_index``
and its buffer trees, 80 to 170 um with 12 to 14 loads each). Their routed
lengths are 0.85 to 0.91 of the global routes, their resistance 0.93 of the
estimate, and the via resistance fitted on them matches the platform's 17 ohm,
but their extracted capacitance is 1.14 to 1.33 of the estimate, and the extra
load shows mostly as cell delay. Fitted against routed length on these nets
and on a sample of 4,000 nets, the extraction gives per micron:

.. list-table::
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - extracted C (fF/um)
   * - M3
     - 0.154
     - 0.166 to 0.176
   * - M4
     - 0.189
     - 0.209 to 0.214
   * - M5
     - 0.172
     - 0.190 to 0.201
   * - M7
     - 0.147
     - 0.182 to 0.209

The flow now sets these layers to 0.166, 0.209, 0.190 and 0.182 fF/um for its
estimates. Applied to r07's global routes alone, they moved the estimate's
error on those 20 endpoints from 18.6 ps optimistic on average to 0.9 ps (from
10.1 ps pessimistic to 15.4 ps optimistic), so the 10 ps setup margin of
global routing now falls on the paths that fail after extraction. The clock
nets are over-estimated at global routing (9,465 um of route against 6,593 um
after detailed routing), and the correction makes that worse, so port paths
timed against the mean clock arrival look about 20 ps worse there than they
are.

The place stage now ends after global placement and the scan chains, and port
buffering and the design repair moved to detailed placement (commit faa2c31),
so that CI stops after global placement.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - instances
   * - detailed placement
     - -3.6
     - -9.2
     - +16.8
     - 58,018
   * - clock tree, estimates
     - +0.1
     - 0
     - +8.5
     - 59,730
   * - global routing, estimates
     - +10.4
     - 0
     - +10.0
     - 59,799
   * - detailed routing, extracted
     - -9.2
     - -9.2
     - +7.8
     - 59,799 and fill
   * - ECO threshold swaps, extracted
     - +9.5
     - 0
     - +7.8
     - 59,799 and fill

The clock tree stage placed the twelve memory buffers and upsized no leaf.
Its memory clock pins arrived 10.5 to 49.0 ps from the register mean at SS on
placement estimates. Global routing started at -49.1 ps (TNS -30.2 ns, against
-8.7 ns in r07 with the old capacitance), ended with no overflow (M3 the
busiest at 51.4%), and its repair reached +10.4 ps of setup and +10.0 ps of
hold. Detailed routing took 81 minutes on 12 threads, with 23,851, 5,443,
4,592, 195, 17 and 0 violations after its passes, and left 452,381 um of wire
and 710,287 vias. One endpoint failed on the extracted routes, and the ECO
swapped one cell to SLVT with the wires unchanged.

Correlation after the change, on the worst 20 extracted setup endpoints at SS,
each extracted path timed through the same pins on the global routing
database (the same method as above):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - r07
     - r08
   * - global routing estimate, WNS
     - +9.9
     - +10.4
   * - extracted routes, WNS before the ECO
     - -8.6 (2 endpoints)
     - -9.2 (1 endpoint)
   * - mean change from estimate to extraction
     - -20.7
     - -5.7
   * - worst change
     - -65.7
     - -30.7
   * - mean change of clock / data cell / data wire
     - +5.8 / -17.3 / -9.4
     - +6.9 / -6.4 / -6.0

The estimate now follows the extraction to within a few picoseconds on most
paths, but the routed database still missed by 9.2 ps on one path, from
``u_allocate.vert_count[3]`` to ``u_reuse_lookup.window.room[20]``. It was at
+21.5 ps on the estimate, outside the reach of the 10 ps margin, and lost
30.7 ps, of which 28.8 ps is cell delay spread over the first seven stages of
the fanout tree of ``vert_count[3]`` (``place9194`` to ``place9196``, BUFx2 to
BUFx5 driving 15 to 24 loads each over 53 to 70 um, mostly on M2 and M3).
Their extracted capacitance is 0.18 to 0.22 fF/um against 0.15 to 0.17 on the
estimate, and the small drivers, at 140 to 170 ps of slew, turn that load into
delay. M2 kept the platform's capacitance. The aim that the routed database
meet setup before the ECO was therefore missed by one path, which the ECO
closed with one threshold swap.

The floorplan and scan databases of the build folder were written again at
02:05 and 03:53 by a stray ``make`` invocation whose synthesis step copied an
unchanged netlist (identical to r07's by ``cmp``), and the later databases were
then touched back into order. Placement onwards is r08's own run, and every
input of the floorplan and scan stages was the same as at the start of the run.

Sign-off
--------

``make -j 8 signoff SIGNOFF_ARGS="-j 10 --record"`` ran in one piece on this
build, with signoff/pending empty: the hand-off views (including the IR report
at the workload's activity), the whole ``signoff run`` in both modes at SS, TT
and FF on the final database, which wrote ``runs/signoff.csv``, and the
project's own checks. The target took 100 minutes, of which the ``signoff run``
took 76. It ended::

    SIGNOFF PASS wave_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r07
     - r08
   * - setup, func at SS
     - +0.7 ps
     - +9.5 ps
   * - hold, FF and SS
     - +4.9 and +19.3 ps
     - +7.8 and +19.5 ps
   * - clock pin slew at TT
     - 80.4 ps on 3 pins
     - 19.2 ps, none over 60
   * - electrical slew
     - 2.26 ns on 6 pins
     - pass at every corner
   * - core_clk skew and insertion at SS
     - 48.9 and 288.4 ps
     - 53.0 and 293.1 ps
   * - memory clock pins from the mean at SS
     - 4.4 to 34.8 ps
     - 4.7 to 42.3 ps
   * - IR drop, VDD and VSS
     - 1.93% and 1.42%
     - 1.93% and 1.45%
   * - power at TT
     - 41.6 mW
     - 41.6 mW
   * - mutants caught, all and control
     - 29 of 30 and 19 of 20
     - 30 of 30 and 19 of 20
   * - SLVT share
     - 0.69%
     - 0.67%

Both pending items of r07 are closed at their causes, and no new item failed.
Skew at SS grew by 4.1 ps and is 2 ps inside the plan's 55 ps; the memory pins
now arrive through their own buffers and spread wider around the mean, still
within 55 ps. The bench's throughput for each index pattern was 2.003 in every
pattern. The project's checks all passed and each caught its bad input: the
clock tree targets at SS and FF, the scan shift through all eight chains, SLVT
at 0.67%, the floorplan, close latency (8 cycles), four-state, tag group clock
gate and bump map checks. The survivor among the control mutants is the tag group gate enable,
which the sign-off bench may not observe; ``make clock-gates`` catches it. The
worst setup and hold path of each mode and corner is in ``r08_paths.txt``
(``make paths RUN=r08``).

Not done in this run: synthesis was kept from r06, so the pass is not yet the
one from a clean checkout, synthesis included, that signs the design off, and
the release run was not made.
