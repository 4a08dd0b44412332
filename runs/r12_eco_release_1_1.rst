Run r12: the release 1.1 ECO again, with scan enable buffers and balanced chains
================================================================================

Run r11 left two misses in release 1.1: 72 scan enable pins over the slew
limit, and core scan chains two flops apart. ``eco/functional_eco.tcl`` was
changed for both (commits e1baf3e and dfdde7c), and r12 ran the ECO again on
the same start as r11, the final database of run r10 (release 1.0 rebuilt from
its sources with r09's figures), with the same patched netlist (55,611
instances). ``make eco-gds`` took 48 minutes to the GDS, with the ECO's
detailed routing at 12 threads beside release 1.0's placement and global
routing of run r13 on the same machine.

What changed in the ECO stage
-----------------------------

* **Scan enable.** r11 joined each new flop's scan enable pin to the net of
  the chain flop that its piece goes in ahead of. The 32 new AHB copy flops
  then shared the net of ``u_ahb_regs.counter_copy[251]`` with 14 old pins.
  Now each piece's flops hang, at most 16 to a net, on a BUFx2 of their own
  (``eco_se_buffer_N``, the scan enable tree's own kind, whose old leaves carry
  at most 24 pins). The buffer is driven from the old net, so that net gains
  one pin for each group, and it is placed at the middle of its pins.
* **Chain lengths.** r11 filled every core chain up to one limit (the core
  flop count over seven, rounded up), and the last chain was left two short.
  Now each core chain gets a target: the count over seven, and one more on the
  longest chains for the remainder. The 65 new core flops went 10, 10, 9, 9, 9,
  9 and 9 to chains 0 to 6.

What the ECO did
----------------

The tool's own lines, in order (the chain insertions are shortened to one
line):

::

  functional eco: before, extracted (build/flow/route/wave_packer.spef), setup worst slack 9.5 ps (TNS 0.0 ps), hold worst slack 7.8 ps
  cut-cones: 5796 registers, 97 not in the database
  cut-cones: 975 cells in the cones of 97 new registers and 32 ports
  cut-cones: cut at 4 port nets, 443 register nets
  functional eco: 75468 fill and decap cells taken out
  functional eco: 97 new registers added as scan flops
  functional eco: 975 cone cells copied from the patched netlist
  functional eco: 32 ports moved to their new cones
  functional eco: 552 cells of the old read path swept
  functional eco: 20 new pins moved to a buffered copy of their net
  functional eco: 1072 new cells placed
  functional eco: 5695 flops on the eight scan chains
  functional eco: new core flops per chain 10 10 9 9 9 9 9
  functional eco: 97 new flops stitched at 8 chain links, core chains limited to 770 flops
  functional eco: 9 scan enable buffers for the new flops, at most 16 pins each
  functional eco: 97 clock pins on 39 leaf nets, at most 3 new sinks on one
  functional eco: 1043 nets open to repair
  functional eco: after the edit, placement estimate, setup worst slack -86.3 ps (TNS -260.7 ps), hold worst slack -48.3 ps
  functional eco: all 97 new flops timed at D, worst setup slack 15.4 ps, worst hold slack 22.4 ps
  functional eco: cells added 1116, removed 552, resized 0, moved 0
  functional eco: after repair, placement estimate, setup worst slack 10.8 ps (TNS 0.0 ps), hold worst slack -28.8 ps
  functional eco: 1557 nets to route, 441 of them unrouted and 1116 new or without wires
  functional eco: after global routing, global route estimate, setup worst slack -54.7 ps (TNS -151.2 ps), hold worst slack -20.1 ps
  functional eco: 74456 fill and decap cells, 73535 of the start's 75468 as they were
  functional eco: 0 router violations
  eco: setup -58.9 ps, hold 6.0 ps, repairing
  eco: setup 7.9 ps and hold 6.0 ps met by 6 threshold swaps, wires unchanged

Of the 1,116 added cells, 97 are the new scan flops, 975 the copied cones, 9
the scan enable buffers and 35 hold buffers, which keep the repair's own
names. As in r11, the hold figures of the placement and global route
estimates are of the whole design, whose old nets the ECO holds as they were;
the extracted figure after routing is the one that sign-off judges. The
routed miss of 58.9 ps was again on the carry chain of the new
``triangle_stalls`` counter, and the six threshold swaps are on new cells.

``make eco-report`` then timed the start and the ECO's final database one
corner a session with ``flow/report.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1 (r12)
   * - setup at SS
     - +9.5 ps
     - +7.9 ps
   * - hold at SS
     - +19.5 ps
     - +16.5 ps
   * - setup at FF
     - +228.6 ps
     - +228.5 ps
   * - hold at FF
     - +7.8 ps
     - +6.0 ps
   * - ``ahb_clk`` insertion and skew at SS
     - 194.1 ps, 10.5 ps (374 registers)
     - 200.2 ps, 9.3 ps (406 registers)
   * - ``core_clk`` insertion and skew at SS
     - 293.1 ps, 53.0 ps (5,325 registers)
     - 293.1 ps, 52.9 ps (5,390 registers)
   * - design area without fill and decap
     - 8,943 um2, 59,799 instances
     - 9,016 um2, 60,363 instances
   * - SLVT share
     - 0.67% (375 of 55,853)
     - 0.69% (390 of 56,417)

Frozen figures
--------------

The ``frozen`` check of the sign-off run below compared the final database
with r10's. Ports, pins, pin order, outline, placement and clock trees have 0
changes outside the listed exceptions: the 552 swept cells and the 97 added
flops (``make eco-frozen`` wrote the same signoff/wave_packer_1_1.frozen.toml
as in r11). Fill and decap cells are not counted.

::

  cells_added 1116, cells_removed 552, cells_resized 0, cells_moved 0, nets_rerouted 2300

Picture
-------

.. image:: ../doc/images/eco_area_r12.png

The changed area, x 30 to 90 um and y 70 to 157 um, after the ECO, drawn as
for r11 (doc/images/eco_area_r11.png; release 1.0's in
doc/images/eco_area_r10.png).

Sign-off
--------

``make signoff-1.1 SIGNOFF_ARGS="-j 8 --record"`` judged the final database of
r12 in both modes at SS, TT and FF, in 30 minutes beside r13's detailed
routing, and ended::

    SIGNOFF PASS wave_packer_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote
release 1.1's 23 figures to runs/signoff.csv for the first time. The lock
check compared the locked limits. Figures beside release 1.0's (runs/signoff.csv)
and r11's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - r11
     - r12
   * - setup slack, worst of both modes and three corners
     - +9.5 ps
     - +6.1 ps
     - +7.9 ps (SS, ``triangle_stalls[2]`` to ``triangle_stalls[31]``)
   * - hold slack
     - +7.8 ps
     - +6.6 ps
     - +6.0 ps (FF, ``scan_in[2]`` to ``output_stalls[26]`` SI)
   * - scan enable slew at SS
     - within 0.32 ns
     - 0.467 ns on 72 pins
     - worst pin of the design 0.285 ns, 0 over
   * - core_clk insertion and skew at SS
     - 293.1 ps, 53.0 ps
     - 293.1 ps, 52.9 ps
     - 293.1 ps, 52.9 ps
   * - timed endpoints
     - 25,632
     - 26,022
     - 26,022
   * - cell area
     - 7,602.1 um2
     - 7,674.8 um2
     - 7,675.9 um2
   * - wire length
     - 452,382 um
     - 461,280 um
     - 461,500 um
   * - power at the workload
     - 41.63 mW
     - 41.66 mW
     - 41.66 mW
   * - static IR drop (sign-off, an estimate), VDD and VSS
     - 1.93%, 1.45%
     - passed; its record gives no figure
     - 1.93%, 1.45%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.08%
     - 100%, 99.08%
     - 100%, 99.08%

Equivalence with the resynthesized patched netlist proved 526 outputs, 5,796
registers' next states, clocks and resets, and 1,272 macro inputs equal (with
``scan_en`` at 0). Gate simulation ran all twelve bench runs on the
synthesized and the final netlists, DRC ran 258 rules with 0 violations, and
LVS found 0 shorts and 0 of 57,301 nets open. The goals passed: 1,116 cells
added of at most 1,340, 2,300 nets rerouted of at most 3,216, and all four
stall cases of TRIANGLE_STALL_CYCLES checked, beside the locked goals.
The control mutant that survives is ``u_reuse_lookup.pair_valid`` stuck at 1,
as in release 1.0; ``make clock-gates`` catches it.

Project checks
--------------

``make checks-1.1`` on r12's final database passed every check:

* clock tree plan at SS and FF (``core_clk`` 293.1 ps insertion, 52.9 ps skew
  at SS; ``ahb_clk`` 200.2 ps, 9.3 ps; memory clock pins 4.6 to 42.0 ps from
  the mean);
* scan shift through all eight chains, 5,792 flops (5,388 on ``core_clk``, 404
  on ``ahb_clk``), with chain lengths 770, 770, 770, 769, 770, 769, 770 and
  404;
* the floorplan check, all items, with ``PASS scan chains: lengths 770 770 770
  769 770 769 770 404``;
* SLVT share 0.69%, four-state, close latency 8 cycles, the tag group clock
  gates, and the bump map, whose page and feed points equal the committed ones.

Release 1.0's bench on release 1.1
-----------------------------------

Release 1.0's bench was to pass unchanged on the patched RTL and on the ECO's
final netlist, and ID was to read VERSION 0x02. Both cannot hold, because each
of release 1.0's tests reads ID at start-up and expects VERSION 0x01. ``make bench-1.0-on-1.1`` ran release 1.0's
bench and model, unchanged, through sign-off's bench and gate simulation on
release 1.1's RTL, synthesized netlist and final netlist (r12)::

    SIGNOFF FAIL wave_packer_1_1_bench_1_0 (not signed off): 0 passed; failed: bench, gatesim

All 12 RTL runs and all 24 netlist runs stop at the same first check::

    BENCH FAIL ID at start-up reads 57502002, expected 5750 in bits 31:16 and 01 in bits 7:0

The run stands as a listed miss. Release 1.1's bench (eco/bench.patch) keeps
every test of release 1.0 and changes in them only what the amended interface
changes: the expected VERSION is 0x02, 0x044 leaves the list of unmapped
addresses, and the loops over the counter registers take in the tenth counter
at 0x044. That bench passed every run on the RTL and on both netlists in the
sign-off run above, the memory test included. Past the ID check, release 1.0's
unchanged bench was not run on release 1.1.

Hand-off
--------

``make handoff-1.1`` wrote release 1.1's views from r12's final database. The
LEF abstract, the pin table and the bump table are byte-identical to release
1.0's of run r10 (``cmp``), so the ECO changed nothing that the abstract shows.
``make handoff-load-1.1`` read every view once: the LEF and the six Liberty
views agree on 864 signal pins, the netlist links 56,429 instances, and
OpenSTA with the netlist, SPEF and constraints gives +7.9 ps of setup and
+16.5 ps of hold at SS in ``func``, as sign-off does.

The first IR report on r12's views stopped inside OpenSTA's ``read_vcd`` with
"stoll". Verilator had given one of the bench's real variables the code
``#M%`` in this netlist's dump, and the reader takes a code that stands apart
and starts with '#' for a time step. Release 1.0's dump gave that variable the
code ``C2``. ``scripts/ir_vcd_pins.py`` now leaves out the value changes of the
bench's own variables (132,391 here), which the reader does not annotate, and
stops if a kept code starts with '#' (commit 6c79f2d). The report then gave
42.73 mW at TT and a worst static drop of 13.14 mV (1.88%) on VDD at
``u_index_bank_1`` and 9.79 mV (1.40%) on VSS, against 2.4% at this power: an
estimate on the abstract memory model, the same figures as r11's.

Two faults of the make rules were found on the way and fixed:

* The release 1.1 targets ran make on the ECO's folder with its final
  database, DEF and GDS under ``-o``, so make rebuilt nothing on their
  account, and ``make handoff-1.1`` kept r11's views after the ECO was run
  again. Only the ECO's timing ECO database is now under ``-o`` (commit
  84c8114), and every view above was written again from r12's database.
* The IR report's rule did not depend on the dump converter.

Not checked
-----------

* This run's start was r10's database, not a build of the same checkout. Run
  r13 runs ``make signoff`` on a clean checkout.
* The 35 hold buffers keep the repair's own names rather than the ECO's
  prefix.
* The failing inputs of the project's checks were run on release 1.0 only, with
  the same scripts.
