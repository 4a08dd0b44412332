Run r07: strapped top grid, clock leaves and the ECO without rerouting
======================================================================

Run r07 took the frozen RTL from the floorplan to GDS with four changes made
against the misses of run r06, and ``make signoff`` then judged its final
database. Synthesis was not run again. Its inputs were unchanged apart from a
constraints branch that only the hand-off views read, so r06's netlist was
kept. Every stage used 4 threads, and detailed routing 12.

Changes
-------

Power grid (commit 5dc9cbf). r06 dropped 3.98% on VDD. The map of its drop
rose evenly from each bump column to the east edge, so the cause was the grid
as a whole rather than one spot. M8 had one 1.6 um strap of each net every
8 um, M7 one 0.544 um strap every 10.8 um, and M9 only the pads. M8 is now
packed to 5.28 um pitch, and M9 carries 1.46 um straps at 2.5 um pitch. Under
each bump, the six M9 straps are cut out for 16 um and given the bump's net,
so that the pad breaks no width rule (r06's solid pads broke M9.W.5). Extra M5
straps cross the memory columns, whose M4 rails draw their current through
single V4 cuts. A trial on r06's routed database, with OpenROAD's
``analyze_power_grid``, the instance powers of r06's sign-off run and the
kit's sheet resistances, read the drop before and after:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - r06
     - 3.46%
     - 2.76%
   * - new M8 and M9
     - 2.17%
     - 1.57%
   * - new M8 and M9, M5 over the memories
     - 1.68%
     - 1.25%

That trial read r06's grid 0.5 points under sign-off, so it was taken as a
ratio only. A ``signoff run --only drc`` on a GDS streamed from the new
floorplan (42 of 208 windows drawn) found no rule error beyond the stock
classes. Its comparison of cells between GDS and database failed, as it must
on a floorplan whose cells are not yet placed.
The trial script was not kept in the repository.

Clock leaves (commit 4de985a). Ten clock pins of r06 saw 64.8 ps of slew at
TT, in the leaf clusters of the tall drain strip and at three memory clock
pins. Smaller sink clusters for the whole tree (20 sinks within 35 um) were
tried first and spread the register arrivals at SS to 77.9 ps on placement
estimates, so that run was stopped at the clock tree stage. The tree builder
now keeps its own clusters, and a leaf buffer whose sinks see more than 72 ps
at SS is upsized. Eleven leaves were upsized, ten to BUFx16f and one through
BUFx16f to BUFx24.

Setup margin. r06 lost 8 ps of setup from global routing to the extracted
routes, so setup is now repaired to 10 ps at global routing.

ECO (commit 39cc319). The ECO swaps the slowest logic cell of each failing
path to its SLVT twin with ``swapMaster``, in a session that has no global
route, and takes back a swap that breaks hold. LVT, RVT and SLVT cells differ
only in their threshold implant layers, so every wire stands. On r06's
routed database it took setup from -8.3 to +2.3 ps with three swaps.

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
     - -1.8
     - -3.5
     - +17.2
     - 57,877
   * - clock tree, estimates
     - +0.9
     - 0
     - +8.9
     - 59,484
   * - global routing, estimates
     - +9.9
     - 0
     - +7.4
     - 59,710
   * - detailed routing, extracted
     - -8.6
     - -11.2
     - +4.9
     - 59,710 and fill
   * - ECO threshold swaps, extracted
     - +0.7
     - 0
     - +4.9
     - 59,710 and fill

Global routing had no overflow (M3 the busiest at 50.7%, M5 at 30.8% with the
extra straps). Its repair took setup from -50.4 ps to +9.9 ps on global-route
estimates, but the extracted routes still read -8.6 ps, the same loss as in
r06, so the margin bought nothing there. Detailed routing took 79 minutes on
12 threads, with 23,519, 5,424, 4,579, 160, 8 and 0 violations after its
passes, and left 452,343 um of wire and 710,684 vias. The ECO swapped two
cells to SLVT and wrote the routed database with its wires unchanged. The
worst path after it runs from ``u_ingress.r1_index`` to the tag room flags of
stage L, as in r06.

Sign-off
--------

``make -j 8 signoff SIGNOFF_ARGS="-j 10 --record"`` ran in one piece on this
build: the six Liberty views and the other hand-off views, the whole
``signoff run`` in both modes at SS, TT and FF on the final database, which
wrote ``runs/signoff.csv``, and the project's own checks. The pending list was
written before the run from a first attempt that was stopped (see below), so
the verdict counts it.

It ended::

    SIGNOFF FAIL wave_packer (not signed off): 26 passed; failed: clocks; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r06 (routed database)
     - r07 (final database)
   * - setup, func at SS
     - -8.3 ps
     - +0.7 ps
   * - hold, FF and SS
     - +5.9 and +12.6 ps
     - +4.9 and +19.3 ps
   * - clock pin slew at TT
     - 64.8 ps on 10 pins
     - 80.4 ps on 3 pins
   * - IR drop, VDD and VSS
     - 3.98% and 3.17%
     - 1.93% and 1.42%
   * - DRC
     - 3 errors (M9.W.5)
     - none judged
   * - electrical slew
     - pass
     - 2.26 ns on 6 pins
   * - power at TT
     - 41.5 mW
     - 41.6 mW

The IR drop now passes with a third of the limit to spare on VSS. Its worst
point is still a memory of the east column (u_index_bank_1, 13.5 mV), and it
rests on the specification's 1.2 mW a memory, so it is an estimate. DRC found
no error beyond the stock classes in the 42 windows that it drew.

Two misses are new. The three clock pins over the slew limit all hang on
``clknet_leaf_278_core_clk_regs``, a leaf of eleven registers in the drain
strip that the clock tree stage upsized to BUFx16f at 76 ps on placement
estimates. The routed slew of that leaf and of the branch above it has not
been examined. The electrical slew items fail on six pins of one tie-high
net of 375 pins, driven by one TIEHIx1 cell: the SETN pins of both reset
synchronizers and the D pins of their first stages. r06 had the same net and
passed that check, and the difference has not been found. A tie fanout repair
in the flow is the likely fix.

Two mutants survived (29 of 30 and 19 of 20 caught): the known status copy
survivor, and ``u_reuse_lookup.pair_valid`` stuck at 1 in the enable of the
tag group clock gates, which only opens the gates more often. The worst setup
and hold path of each mode and corner is in ``r07_paths.txt``
(``make paths RUN=r07``). The project's checks on the final database all passed, and each caught its
bad input: clock tree targets (core_clk 288.4 ps of insertion and 48.9 ps of
skew at SS, memory clock pins 4.4 to 34.8 ps from the mean), scan shift
through all eight chains, SLVT at 0.69%, the floorplan, close latency,
four-state and bump map checks. ``make signoff`` therefore ended with an
error only because the sign-off run failed.

A first attempt at the same target was started by mistake through
``make -n``, which runs any recipe that calls ``$(MAKE)``, and was stopped
after 30 minutes. Its electrical and slack results were read, and the pending
list was written from them before the run above.
