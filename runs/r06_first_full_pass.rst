Run r06: first full pass to GDS and sign-off
============================================

The whole flow ran from an empty build folder on the frozen RTL (commit
869ef4f, the tag group clock gates enabled from registers) with the flow of
commit 5962399 and the extraction and ECO changes of commit 5f488c2: synthesis,
floorplan, scan, placement, clock tree, global routing, fill and detailed
routing. The timing ECO that follows did not finish (see below), so sign-off
judged the routed database. Every stage used 4 threads, and the two routing
stages 8.

Clock tree
----------

The tag-array clock gates were the worst paths of run r05, because the tree
starts each gate early by the delay of its own branch. With their enables now
taken from registers, setup after the tree was repaired from -51.0 ps (1,556
endpoints) to +1.8 ps by 89 threshold swaps and 3 buffers, and hold to +0.9
ps by 1,033 buffers, on placement estimates. ::

    clock core_clk at slow: 5325 registers, insertion 334.4 ps (316.9 to 373.8), skew 56.9 ps
    memory clock pins of core_clk at slow: 24, 17.1 to 45.5 ps from the register mean
    clock ahb_clk at slow: 374 registers, insertion 201.0 ps (194.6 to 207.2), skew 12.5 ps

Routing
-------

Global routing had no overflow on any layer (M3 the busiest at 50.7%, M6 and
M7 under 7%), and repair there left setup at -0.01 ps and hold at +10.0 ps on
global-route estimates. Detailed routing took 102 minutes on 8 threads: 23,401
violations after the first pass, 5,283 and 4,514 after the next two, then
134, 3 and 0. It left 451,252 um of wire and 709,131 vias. The first
extraction session of the ECO stage stopped on missing Liberty units, and
``flow/extract.tcl`` now reads the libraries before the wire settings.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - instances
   * - detailed placement
     - -2.1
     - -5.6
     - +17.6
     - 57,852
   * - clock tree, estimates
     - +1.8
     - 0
     - +0.9
     - 59,533
   * - global routing, estimates
     - -0.01
     - -0.01
     - +10.0
     - 59,582
   * - detailed routing, extracted
     - -8.3
     - -11.8
     - +5.9
     - 59,582 and fill
   * - ECO threshold swaps, extracted
     - +2.3
     - 0
     - +5.9
     - 59,582 and fill

ECO
---

The flow's own extraction of the routed database agreed with sign-off's to
the picosecond: -8.3 ps on 3 endpoints of stage L's tag room flags. The first
ECO stage removed the fill, repaired setup (three threshold swaps), unrouted
the 12 nets of the swapped cells, filled again and ran the detailed router.
The router went back over the whole block and still had 123 violations after
45 minutes, and the run was stopped. The stage was changed to try threshold
swaps first, which keep the footprint and the fill. A swap outside an
incremental global route crashed in the router's callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

Inside one, three swaps gave +2.3 ps, but the incremental global route left
the swapped cells' 12 nets open (sign-off's LVS found them). With those nets
unrouted and the detailed router run again, its first pass ended with 176
violations, and that run was stopped too, to leave the machine to the
sign-off run. The final database of r06 is therefore not routed cleanly, and
sign-off judged the routed database before the ECO (``-D stage=route``, with
its GDS streamed by ``scripts/stream_gds.py``). The next ECO should change the
flavour of the three cells without touching the router's state, so that the
wires stand.

Sign-off
--------

One whole ``signoff run`` (every group, modes ``func`` and ``shift`` at SS,
TT and FF, ``-j 10``, 57 minutes) judged the routed database with
``-D stage=route`` and wrote ``runs/signoff.csv``. It ended::

    SIGNOFF FAIL wave_packer (not signed off): 24 passed; failed: ir, drc, slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list was written while the run went on, so the verdict is FAIL
rather than OPEN. The failed items are:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - slack setup/func/SS
     - -8.3 ps, 3 endpoints, 11.8 ps in all
     - the tag room flags of stage L, repaired by the ECO's swaps but not yet
       judged
   * - clocks slew/func/TT and slew/shift/TT
     - 64.8 ps against 60 on 10 clock pins
     - leaf clusters not limited by slew
   * - ir drop/VDD, drop/VSS
     - 3.98% and 3.17% against 2.4%
     - the east macro column lies 29 um east of the last bump column
   * - drc rule/M9.W.5
     - 3 errors
     - the 16 um M9 bump pads at x = 75 um exceed the 2 um maximum width

Hold passed everywhere (+5.9 ps at FF, +12.6 ps at SS), as did bench (2.001
triangles a cycle, close latency 8), coverage, mutants, gate simulation of
both netlists, equivalence, the RTL check, structure, crossings, LVS,
routing, placement, grid, power (41.5 mW at TT), SDC, constraints and
exceptions. The worst setup and hold path of each mode and corner is in
``r06_paths.txt`` (``make paths RUN=r06``). The project's checks passed on
the routed database: clock tree targets (core_clk 291.0 ps and 54.6 ps of skew
at SS), scan shift through all eight chains, and SLVT at 0.33%.

Not run on this database: the hand-off views (``make handoff``), and the
whole ``make signoff`` in one piece. ``flow/views.tcl`` ran once, for the
``func`` mode at TT, on the final database of the stopped ECO (the one with 12
open nets), to try the script: it wrote the LEF (121.12 x 157.46 um), the
netlist without fill, the SPEF, the SDC and the Liberty view in 3 minutes.
The other five Liberty views were not written. The threshold-swap branch of the ECO
stage, with its reroute of the swapped cells' nets, has not yet completed.
