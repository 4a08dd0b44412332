Run r14: release 1.2, spare cells on release 1.1's final database
===================================================================

Run r14 builds release 1.2 for the first time: releases 1.0 and 1.1 from
committed files in empty build folders, then the spare stage on release 1.1's
final database, its extraction, fill and GDS, a sign-off run of
signoff/wave_packer_1_2.toml and the project's checks. Release 1.2 is **not
signed off**: sign-off fails its routing, DRC and LVS checks on shorts and
spacing faults between the spliced tie wires or the spare flops and wires of
existing nets.

How it ran
----------

Three builds ran on the same 15-core machine:

#. In the working checkout, ``make -j 8 spare-gds`` built releases 1.0 and
   1.1 from empty build folders and the spare stage with the scripts of
   commit 463cf3e. It started at about 08:30 and wrote release 1.2's GDS at
   10:54 (machine clock). ``make signoff-1.2 SIGNOFF_ARGS="-j 6 --record"``
   then judged it; the rows that it wrote to runs/signoff.csv were not
   committed, since the run failed.
#. Commit 463cf3e was cloned into an empty folder beside a copy of the locked
   limits, and ``make -j 8 signoff SIGNOFF_ARGS="-j 7 --release"`` ran in it
   from 10:05:23 to 12:07:56. It built release 1.0, release 1.1 and release
   1.2 to GDS by 11:46 (1 h 41 min from an empty folder, synthesis included),
   ran release 1.2's sign-off with the release bars and then every project
   check, and exited 2.
#. After the spread check failed (below), commit 07d214b changed the
   placement of a group whose centre lands off its point, and
   ``make SPARE=build/spare2 spare-gds`` made the spare stage again on the
   first build's release 1.1 database. ``signoff run`` with ``--only
   routing,lvs,drc,frozen,goals`` judged that database, and ``make checks-1.2
   SPARE=build/spare2`` ran the project's checks on it.

Release 1.0 and release 1.1 in both the first build and the clone came
through the flow with the figures of runs r13 and r12 at sign-off: setup at
SS +7.9 ps and hold at FF +6.0 ps for release 1.1 before the spare stage (the
``before`` side of the table below is sign-off's figures for release 1.1 in
run r13).

The spare stage
---------------

The stage's own lines, first build (commit 463cf3e)::

    spare stage: round 1, 14 boxes to avoid
    spare cells: 77 group points on a pitch of 12.5 um
    spare cells: 1172377 M2 and M3 wires and via pads of other nets measured
    spare cells: 77 groups placed, group centres at most 5.79 um from their points
    spare cells: 417 fill and 1119 decap cells taken out
    spare cells: 2233 spare inputs on 154 tie nets
    spare cells: 1606 fill and decap cells put back in the gaps
    check cells: placement legal
    check supplies: every supply pin on its net, VDD and VSS grids connected
    route ties: 77 group windows, 70886 cells outside them left out
    route ties: 111614 patches on 37680 nets read from the DEF
    route ties: 57275 nets held as 644239 special shapes, 154 tie nets to route
    route ties: 154 tie nets routed, 0 router violations
    splice ties: 154 tie nets spliced
    splice ties: every tie net's DEF text equals the routed one

With the 14 boxes of spare/avoid.txt the first round routed clean, so no
second round ran. Extraction, fill and the stream followed: placement legal,
supplies connected, 136,121 instances in the GDS.

The second spare build (commit 07d214b) differs in one group::

    spare cells: spare_g68 placed again, steered: centre 0.27 um from its point, 5.79 um before
    spare cells: 77 groups placed, group centres at most 2.41 um from their points
    spare cells: 415 fill and 1120 decap cells taken out
    spare cells: 1608 fill and decap cells put back in the gaps
    route ties: 57275 nets held as 677839 special shapes, 154 tie nets to route
    route ties: 154 tie nets routed, 0 router violations
    splice ties: every tie net's DEF text equals the routed one

Spares by type, from ``make spares`` (the same in both builds): 77 groups,
each complete, of 14 spares and 2 tie cells.

.. list-table::
   :header-rows: 1

   * - cell
     - spares
   * - ``INVx1_ASAP7_75t_R``
     - 154
   * - ``BUFx2_ASAP7_75t_R``, ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 77 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (``_ASAP7_75t_R``)
     - 77 each
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 77 each
   * - ``SDFHx1_ASAP7_75t_L``
     - 77
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L`` (as spares)
     - 77 each
   * - total spares
     - 1,078
   * - tie cells ``TIELOx1_ASAP7_75t_L``, two a group
     - 154

The spares are 1.9% of the 56,417 logic cells that the spread check counts
(taps, fill, decap and memories left out). The group of each spare, with its
place, is in the spare cell table that ``scripts/handoff_spares.tcl`` writes.

The spread check
----------------

On the first build ``make spares`` failed::

    spares: farthest logic cell _096009_ at 46.30 136.75, 15.34 um from g68, in 1621 ms
    spares: FAIL (29 logic cells beyond reach 15.0 um, the farthest _096009_ at 15.34 um)

Group g68's centre lay 5.79 um from its point (45.91, 145.91), the only
group more than 2.5 um off. Each point serves a diamond of Manhattan radius
12.5 um, so a centre more than 2.5 um off leaves cells beyond 15 um. Commit
07d214b places such a group again, each spare aimed so that the mean of those
placed so far stays on the point, and keeps the closer placement. On the
second build::

    spares: farthest logic cell _068474_ at 55.84 19.30, 13.86 um from g13, in 1411 ms
    spares: PASS (77 groups complete, 1078 spares, 154 tie cells, farthest logic cell 13.86 um from a group, reach 15.0 um)

Sign-off
--------

The working checkout's run on the first build (``-j 6 --record``) ended::

    SIGNOFF FAIL wave_packer_1_2 (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

and the clone's release run on its own first build (``-j 7 --release``)
ended with the same three checks failing and the record check as well, since
runs/signoff.csv holds no row for release 1.2::

    SIGNOFF FAIL wave_packer_1_2 (not signed off): 26 passed; failed: routing, drc, lvs, record; not applicable: antenna, rebuilt, levels, faults

The failures, from the first run's log:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - count
   * - routing
     - ``Short`` on M2
     - 132 markers
   * - routing
     - ``Lef58EolKeepOut`` on M2
     - 33
   * - routing
     - ``Corner_Spacing`` on M2 and M3
     - 19 and 15
   * - routing
     - ``Metal_Spacing`` and ``Lef58SpacingEndOfLine`` on M2
     - 4 and 3
   * - routing
     - shorts between nets
     - 59
   * - LVS
     - shorts
     - 61
   * - DRC
     - M2.S.6 and M3.S.6, corner-to-corner spacing
     - 4 and 8

Every marker that the log names involves a tie net (``spare_gNN_tie_net_K``)
or a spare flop (``inst:spare_gNN_sdfh_0``) against a wire of an existing
net, among them one clock leaf (``clknet_leaf_315_core_clk_regs`` against
``spare_g10_tie_net_1``, M2 spacing). The routing session of the tie nets
reported 0 violations on the same wires, so what it held as special wiring
did not stand for every wire near the groups. The cell ``SDFHx1_ASAP7_75t_L``
has M2 shapes of its own in its abstract, and the placement priced the M2
wires above a site but did not bar a site under one. Which held wires the
routing session missed was not found in this run.

The steered build's run (``--only routing,lvs,drc,frozen,goals``) passed
``frozen`` and failed LVS on the same 61 shorts, since the tie wires of every
group but g68 are the same. Its routing, DRC and goals results and the
steered build's ``checks-1.2`` were still running when the machine stopped,
and were not read. Run r15 is the next attempt.

Everything else passed on the first build. Sign-off's figures, release 1.1
(run r13) beside release 1.2 (first build):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup in ``func`` at SS, TT, FF
     - +7.9, +166.6, +228.5 ps
     - +7.8, +166.6, +227.5 ps
   * - hold in ``func`` at SS, TT, FF
     - +16.5, +11.7, +6.0 ps
     - +16.5, +11.7, +5.0 ps
   * - setup in ``shift`` at SS
     - over 5.7 ns
     - +5,702.9 ps
   * - ``core_clk`` skew at SS (sign-off)
     - 52.9 ps
     - 52.9 ps
   * - cell area
     - 7,675.9 um2
     - 7,808.3 um2
   * - power at the workload
     - 41.66 mW
     - 41.67 mW
   * - static IR drop (an estimate)
     - 1.93% VDD
     - 1.93% VDD

Hold at FF loses 1.0 ps; the path was not read in this run. Power, IR drop and
the memories' timing rest on the abstract, typical-only memory model and are
estimates.

The frozen check passed all 8 items against release 1.1's final database:
1,078 cells added (the spares; sign-off does not count the tie cells among
them), 0 removed, 0 resized, 0 moved, 154 nets rerouted, and the exceptions
allowed 1,078 netlist changes and 77 clock tree changes (the spare flops'
CLK pins on tie nets). The goals passed 8 of 8, ``cells_added`` (1,078 of at
most 1,232) and ``nets_rerouted`` (154 of at most 154) among them.

Project checks
--------------

The clone's ``checks-1.2`` on its first build:

* Passed: the floorplan and scan targets and their failing input, the clock
  tree plan at SS and FF (``core_clk`` skew 52.9 ps, ``ahb_clk`` 9.3 ps) and
  its failing input, scan shift through all eight chains with release 1.1's
  lengths (769 or 770 core flops, 404 AHB) and its cut chain, the SLVT share
  (0.68%), the spare flop faults of ``spare-checks-bad``, four-state, close
  latency (8 cycles) and their failing inputs, the tag group clock gates, the
  bump map's failing input, and the bump page and feed points, equal to the
  committed ones.
* Failed: ``spares`` (the spread, above); ``spares-bad``, whose cut script
  stopped on a tie net's ``dont_touch``; ``slvt-bad``, whose swap stopped on
  a spare's ``dont_touch``; ``clock-gates-bad``, whose mutant copy took release
  1.0's path of the reuse lookup under release 1.1's source folder. The three
  scripts were corrected after this run (the cut clears the nets' flag, the
  swap skips ``dont_touch`` cells, the mutant takes the file that the design's
  list names); the second build's ``checks-1.2``, which tried them again, was
  not read before the machine stopped.

Not checked
-----------

* Release 1.2 is not signed off: routing, DRC and LVS fail, and no build of
  release 1.2 has given SIGNOFF PASS or passed the release bars.
* The clone's ``make signoff`` ran from commit 463cf3e, before the spread fix;
  no clean-checkout run of a later commit was made.
* ``make handoff-1.2`` and ``make spare-report`` (timing before and after at
  each corner from the flow's own report) were not run; the before and after
  figures above are sign-off's.
* The hold path at FF that lost 1.0 ps was not read.
* DRC ran on 42 of the die's 208 windows, as sign-off draws them.
