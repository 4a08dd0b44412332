Run r09: make signoff from a clean checkout
===========================================

Run r09 is the run that signs the design off. Commit 68e0f0e was cloned into an
empty folder, and ``make -j 8 signoff SIGNOFF_ARGS="-j 10 --record"`` built
everything from the committed files: synthesis, every flow stage to GDS, the
hand-off views with the IR report, the whole ``signoff run`` in both modes at SS,
TT and FF, which wrote ``runs/signoff.csv``, and the project's own checks with
their failing inputs. Nothing was changed against run r08, whose synthesis had
been kept from r06, so this run also shows that the signed-off layout follows
from the sources alone. Every stage used 4 threads, and detailed routing and the
ECO 12.

Reproduction
------------

The synthesized netlist is the one of r06 to r08 apart from the source paths in
its attributes (the clone lies in another folder), and the cell count is the
same, 55,007. Every later stage gave the same figures as r08, and the final DEF
is identical to r08's apart from its header. The routed picture and the
congestion map made from this build (doc/images, r09) match r08's byte for byte.
Every hand-off view (LEF, netlist, the six Liberty models, both SDC files, the
pin and bump tables and the IR report) is identical to r08's, and so is the
SPEF apart from its date line.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - finished at
   * - synthesis (55,007 cells)
     -
     -
     - 7 min
   * - detailed placement
     - -3.6
     - +16.8
     - 33 min
   * - clock tree, estimates
     - +0.1
     - +8.5
     - 53 min
   * - global routing, estimates (0 overflow)
     - +10.4
     - +10.0
     - 1 h 35 min
   * - detailed routing (0 violations), extracted
     - -9.2
     - +7.8
     - 3 h 0 min
   * - ECO, one threshold swap, extracted
     - +9.5
     - +7.8
     - 3 h 2 min
   * - GDS and hand-off views
     -
     -
     - 3 h 14 min

The clock tree and global routing took about twice as long as in r08, because a
second sign-off run shared the machine at that time.

Sign-off
--------

The ``signoff run`` of ``make signoff`` took 78 minutes and ended::

    SIGNOFF PASS wave_packer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv with ``--record``, and the file came out identical to
the one that r08 wrote. Its figures against r08's:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup slack, worst of both modes and three corners
     - +9.5 ps (func, SS)
     - +9.5 ps (func, SS)
   * - hold slack
     - +7.8 ps (FF)
     - +7.8 ps (FF)
   * - timed endpoints
     - 25,632
     - 25,632
   * - synthesized cells
     - 55,007
     - 55,007
   * - cell area
     - 7,602.1 um2
     - 7,602.1 um2
   * - wire length
     - 452,380 um
     - 452,380 um
   * - power at the workload
     - 41.63 mW
     - 41.63 mW
   * - triangles per cycle, workload run
     - 2.001
     - 2.001
   * - triangles per cycle, each pattern of ``+test=reuse``
     - 2.003
     - 2.003
   * - close latency
     - 8 cycles
     - 8 cycles
   * - static IR drop, VDD and VSS (estimate)
     - 1.93% and 1.45%
     - 1.93% and 1.45%
   * - clock pin slew at TT
     - 19.2 ps
     - 19.2 ps
   * - mutants caught, all and control
     - 30 of 30 and 19 of 20
     - 30 of 30 and 19 of 20
   * - coverage, lines and branches
     - 100% and 99.1%
     - 100% and 99.1%

The project's checks then ran on the same build, and each passed and caught its
bad input:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input caught
   * - floorplan and scan targets
     - PASS, 48.0% utilization, 12 macros R0 in two columns
     - mirrored memory
   * - clock tree plan, SS and FF
     - PASS, core_clk 293.1 ps and 53.0 ps skew at SS, memory pins 4.7 to 42.3 ps
       from the mean
     - early memory clock
   * - scan shift
     - PASS, 5,695 scan flops through 8 chains
     - cut chain
   * - SLVT share
     - PASS, 0.67%
     - 33.33% SLVT
   * - close latency
     - PASS, 8 cycles
     - late first vertex beat
   * - four-state
     - PASS, no control output unknown in 200 cycles after reset
     - missing core reset
   * - tag group clock gates
     - PASS, no gate enabled in 498 cycles without a valid pair
     - gate enabled without a valid pair
   * - bump map
     - PASS, 6 bumps and 126 feed points (``make bumps``, run on this build after
       ``make signoff``, whose loop runs only the bad input)
     - pad moved to VSS

``make signoff`` exited with 0 after 4 hours 43 minutes: 3 hours 14 minutes to
the GDS and the hand-off views, 78 minutes of ``signoff run`` and 10 minutes of
the project's checks. ``make handoff-load`` then read every hand-off view of
this build in OpenROAD and OpenSTA (setup +9.5 ps and hold +19.5 ps at SS in
``func``, as sign-off). The worst path of each mode and corner is in
``r09_paths.txt``, identical to r08's apart from the run's name.

Not checked in this run
-----------------------

The clean folder had no copy of the locked limits beside it, so the sign-off
run's lock check was not applicable there and compared nothing. The limits file
of this commit passed the lock check in r08 and in the release run on this
build. Only the threshold-swap ECO stands between the routed database and setup
at SS, as in r08.
