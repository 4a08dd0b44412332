Run r11: the release 1.1 ECO on release 1.0's final database
============================================================

Release 1.1 adds TRIANGLE_STALL_CYCLES at 0x044 and reads 0x02 in ID.VERSION.
The change was made as an ECO on the final database of run r10, which rebuilt
release 1.0 from its sources with the same figures as r09. The patched copy of
the sources (``make eco-sources``) was synthesized with the flow's own settings
(``make eco-synth``, 55,611 instances against release 1.0's 55,019), and
``eco/functional_eco.tcl`` then ran on r10's final database, followed by the
flow's own extraction, timing ECO, fill and stream stages with
``FLOW_DIR=build/eco/flow``. The ECO took 37 minutes to the routed database,
26 of them in detailed routing at 12 threads, and 10 more to the GDS.

What the ECO did
----------------

The tool's own lines, in order:

::

  cut-cones: 5796 registers, 97 not in the database
  cut-cones: 975 cells in the cones of 97 new registers and 32 ports
  cut-cones: cut at 4 port nets, 443 register nets
  functional eco: 75468 fill and decap cells taken out
  functional eco: 97 new registers added as scan flops
  functional eco: 975 cone cells copied from the patched netlist
  functional eco: 32 ports moved to their new cones
  functional eco: 552 cells of the old read path swept
  functional eco: 1072 new cells placed
  functional eco: 97 new flops stitched at 8 chain links, core chains limited to 770 flops
  functional eco: 97 clock pins on 39 leaf nets, at most 3 new sinks on one
  functional eco: all 97 new flops timed at D, worst setup slack 15.7 ps, worst hold slack 19.5 ps
  functional eco: cells added 1101, removed 552, resized 0, moved 0
  functional eco: 1542 nets to route, 441 of them unrouted and 1101 new or without wires
  functional eco: 74469 fill and decap cells, 73552 of the start's 75468 as they were
  functional eco: 0 router violations
  eco: setup -66.2 ps, hold 6.7 ps, repairing
  eco: setup 6.1 ps and hold 6.7 ps met by 6 threshold swaps, wires unchanged

The cones of the new registers and of the 32 ``ahb_hrdata`` ports were taken
from the patched netlist and joined to release 1.0's registers of the same
names. The old read path, 552 cells that nothing read any more, was swept. The
new flops are scan flops. The 32 AHB copy bits went into the AHB chain
(chain 7), and the 65 core flops were spread over chains 0 to 6, each inserted
ahead of an existing flop close to it. Their clock pins hang on leaves of the
existing trees, at most three new sinks to a leaf: the new held copy on 32
leaves below ``u_ahb_regs.snapshot_clk``, the new AHB copy below
``u_ahb_regs.bank_clk``, and the counter on ``core_clk`` leaves near it. The
new cells were placed with every old cell held, and only the touched nets
were routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1 (r11)
   * - setup, SS, flow's extraction
     - +9.5 ps
     - -66.2 ps routed, +6.1 ps after 6 threshold swaps
   * - hold, flow's extraction
     - +7.8 ps
     - +6.7 ps
   * - SLVT share
     - 0.67%
     - 0.69% (389 of 56,402 cells)
   * - design area
     - 8,943 um2
     - 9,015 um2
   * - instances with taps and fill
     - 135,267
     - 134,817

The setup figures are the flow's own, from ``flow/eco.tcl`` on one extraction
read at both corners. The routed miss of 66.2 ps was on the carry chain of the
new ``triangle_stalls`` counter, whose placement estimate had read +15.7 ps,
and the six swaps are all on new cells. ``make eco-report`` then timed both
databases one corner a session with ``flow/report.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1 (r11)
   * - setup at SS
     - +9.5 ps
     - +6.1 ps
   * - hold at SS
     - +19.5 ps
     - +17.3 ps
   * - setup at FF
     - +228.6 ps
     - +228.5 ps
   * - hold at FF
     - +7.8 ps
     - +6.6 ps
   * - ``ahb_clk`` insertion and skew at SS
     - 194.1 ps, 10.5 ps
     - 200.2 ps, 9.6 ps (406 registers)
   * - ``core_clk`` insertion and skew at SS
     - 293.1 ps, 53.0 ps
     - 293.1 ps, 52.9 ps (5,390 registers)

The new flops hang on 39 leaves: 33 counter flops on 12 ``core_clk`` leaves,
32 held copy flops on 13 leaves below the snapshot gate and 32 AHB copy flops on
14 leaves below the register bank gate, on average 3.9 to 5.5 um from the
nearest old sink of the leaf. The AHB tree's insertion rose by 6 ps with its 32
new sinks. Of the 1,101 added cells, 97 are the flops, 975 the copied cones and
29 hold buffers, which keep the repair's own names. Chains 0 to 5 now hold 770
flops, chain 6 768 and chain 7 404.

Frozen figures
--------------

``signoff run signoff/wave_packer_1_1.toml --only frozen`` compared the final
database with r10's. Ports, pins, pin order and outline are unchanged. The
placement lost exactly the 552 swept cells, and the clock trees gained exactly
the 97 new flops, which signoff/wave_packer_1_1.frozen.toml lists under
``except`` (``make eco-frozen`` writes it from the two databases). Fill and
decap cells are not counted.

::

  cells_added 1101, cells_removed 552, cells_resized 0, cells_moved 0, nets_rerouted 2290

The goals bound the change by the patched netlist's cones (975 cells and 97
flops): at most 1,340 cells added and 3,216 nets rerouted.

Picture
-------

.. image:: ../doc/images/eco_area_r11.png

The changed area, x 30 to 90 um and y 70 to 157 um, after the ECO. Every new
cell lies in it. The same area of r10 is in doc/images/eco_area_r10.png.

Sign-off
--------

``signoff run signoff/wave_packer_1_1.toml -j 12`` judged the final database of
r11 in both modes at SS, TT and FF, in 19 minutes, and ended::

    SIGNOFF FAIL wave_packer_1_1 (not signed off): 27 passed; failed: electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

Equivalence of the final netlist with the resynthesized patched RTL passed, and
so did the frozen check, setup and hold in both modes at every corner, clocks,
placement, routing, the grid, IR drop, DRC, LVS, crossings, the bench and gate
simulation of the patched bench, coverage and mutants. Its figures beside
release 1.0's (r09 and r10):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst of both modes and three corners
     - +9.5 ps
     - +6.1 ps
   * - hold slack
     - +7.8 ps
     - +6.6 ps
   * - timed endpoints
     - 25,632
     - 26,022
   * - synthesized cells
     - 55,007
     - 55,599
   * - cell area
     - 7,602.1 um2
     - 7,674.8 um2
   * - wire length
     - 452,382 um
     - 461,280 um
   * - power at the workload
     - 41.63 mW
     - 41.66 mW

Three items failed:

::

  FAIL  electrical   11 of 13 items passed, 350 s
          fail slew/func/SS: 72 pins over; worst u_ahb_regs.counter_copy[292]$_SDFFE_PN0P_/SE 0.4667 ns (at most 0.32)
          fail slew/shift/SS: 72 pins over; worst u_ahb_regs.counter_copy[292]$_SDFFE_PN0P_/SE 0.4667 ns (at most 0.32)
  ERROR goals        6 of 7 items passed, 0 s
          error bench_triangle_stall_phases: this run measured no figure bench_triangle_stall_phases
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for wave_packer_1_1: run once with --record, and commit it

The scan enable net of ``counter_copy[251]`` in chain 7 now drives the 32 new
AHB copy flops as well, because the ECO joined each new flop's scan enable to
the net of the flop that it was inserted ahead of, and it held every old net as
it was. The new flops need a scan enable buffer of their own, and the ECO
stage will add one. The goal's figure was missing because the patched copy of
the sources in the build folder predated the bench's FIGURE line, which the
run's bench therefore did not print. A second run, ``--only frozen,bench,goals`` on the copy made again, measured
``bench_triangle_stall_phases`` = 4, and the three goals of the change passed
there: 1,101 cells added of at most 1,340, 2,290 nets rerouted of at most 3,216,
and all four stall cases checked. Its only errors were the die and macro area
goals, whose figures come from checks that the run left out. The record check needs a
first whole run of release 1.1 with ``--record``.

The project's own checks on release 1.1 (``make checks-1.1``): the clock tree
plan at SS and FF, the scan shift through all eight chains (5,792 flops), the
SLVT share (0.69%), four-state, close latency (8 cycles), the tag group clock
gates and the bump map (the same feed points and page as release 1.0's) passed.
The floorplan and scan check failed one item::

  FAIL scan chains: core chains differ by 2 flops

Chain 6 took 7 of the 65 new core flops and the others 9 or 10, so it holds 768
against 770. The ECO must spread them as 10, 10, 9, 10, 9, 9 and 8. The three
misses stand in signoff/pending.

``make handoff-1.1`` wrote release 1.1's views. The LEF abstract and the pin
table are identical to release 1.0's. Its IR report at the peak workload gives
42.73 mW at TT (release 1.0, r10: 42.65 mW) and a worst static drop of 13.14 mV
(1.88%) on VDD at ``u_index_bank_1`` and 9.79 mV (1.40%) on VSS, against 2.4%
at this power (an estimate, on the abstract memory model). The views were not
loaded by ``make handoff-load``.

Not checked
-----------

* ``make signoff`` from a clean checkout has not built both releases, and the
  release run of release 1.1 has not run.
* The ECO stage has run once, on r10's database. The netlist edit, placement,
  scan and clock steps had run before on the clock tree and global route
  databases of r10, but not the detailed routing.
* The 29 hold buffers keep the repair's own names rather than the ECO's prefix.
* The failing inputs of the project's checks were run on release 1.0 only.
