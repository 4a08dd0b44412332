Run r16: release 1.2, tie routing that keeps corner spacing, and a second look at each marker
============================================================================================

Run r16 is the third attempt at release 1.2, after runs r14 and r15. It
finds why the tie routing session left corner spacing faults that the
spliced database shows, changes the session so that the router sees them,
and finds that the markers that the stage's check still reported lie on the
checker's tile edges and are not found again. The working build's spare
stage then passed in its second round, and sign-off of that database passed
every check but ``record``, since it ran without ``--record``.
The clean-checkout ``make signoff`` of commit b501430 built all three
releases in 3 h 48 min, gave SIGNOFF PASS on release 1.2 with ``--record``
and passed every project check with its failing input; the release run on
that build passed the release bars. Release 1.2 is commit b501430.

How it ran
----------

All on one 15-core machine with 47 GB, machine clock. The build folders of
run r15 were still there, so release 1.0 and release 1.1 were not built again
in the working checkout: the spare stage started from run r15's release 1.1
final database (built at commits 292d7cc to 9fd1c23, whose sources of
releases 1.0 and 1.1 are those of every later commit).

#. 22:04, a diagnosis on run r15's third round (below).
#. 22:06, ``make -j 4 spare-gds`` with every held shape as an obstruction.
   Stopped by hand at 22:19 in the router's first iteration, at 43 GB of
   the machine's 47 GB.
#. 22:40, ``make -j 4 spare-gds`` with the held shapes as special wiring and
   again as obstructions within 0.6 um of the tie nets' route guides
   (commit 42bda5c). Round 1 routed with 0 violations; its check found 16
   markers at two tie nets (below), and round 2 started at 23:22 with 30
   boxes to avoid. Round 2's check ran at 23:48 with the check of commit
   b501430, which the stage's loop read when it reached it; round 2 found
   no marker that names a spare or a tie net, so the check of either commit
   passes it. Extraction, fill and GDS followed by 00:00.
#. 00:07 to 00:53, ``signoff run signoff/wave_packer_1_2.toml -j 4`` on that
   database (below), beside the clone.
#. From 00:53, ``make checks-1.2`` and ``make spare-report`` on that
   database, at a lowered priority beside the clone.
#. From 23:27, a clone of commit b501430 beside a copy of the locked limits:
   ``make -j 8 signoff SIGNOFF_ARGS="-j 7 --record"``, then the release run
   (below). An earlier clone of commit 42bda5c, started at 22:49, was
   stopped at 23:27 when the check changed.

Between steps 3 and 4 a ``make signoff-1.2`` found the stage out of date
(``spare/check_ties.tcl`` newer than round 2's placement) and removed the
routed database before it was stopped; the routed database was copied back
from the extraction step's copy of it, which the Makefile makes with
``cp``, and the stage's files were touched in order, so that the checks in
step 5 read the database of step 3 without a new stage run.

Why the router left corner spacing faults
------------------------------------------

Run r15's third round left 14 corner spacing markers between tie wires and
existing wires, which its routing session had not reported. The routing
session's DEF of that round was read again, and the router's checker run on
4 um boxes around two of those markers (``spare_g52_tie_net_0`` against
``net7352`` on M3 at (58.050, 109.679), and ``spare_g13_tie_net_1`` against
``_023903_`` on M2 at (50.603, 18.990)): with the held nets as special
wiring, as the session holds them, the checker reported nothing in either
box. With the same held shapes turned into obstructions of their layers, it
reported both markers. The router therefore keeps corner spacing to
obstructions but not to special wiring, and rounds that only block the
places of earlier markers cannot converge.

Holding every held shape as an obstruction (2.35 million shapes) took the
router 43 GB in its first iteration, and that run was stopped. Commit 42bda5c
keeps the held nets as special wiring and, after global routing, adds the
held shapes within 0.6 um of each tie net's route guides again as
obstructions. The round-1 routing session's lines::

    route ties: 77 group windows, 26528 cells outside them left out
    route ties: 111614 patches on 37680 nets read from the DEF
    route ties: 57275 nets held as 1169819 special shapes, 154 tie nets to route
    route ties: 14 places to avoid blocked on M2 to M4
    route ties: 561072 held shapes within 0.6 um of 3172 guides added as obstructions
    route ties: 154 tie nets routed, 0 router violations

The router's first iteration had 1,755 violations against 485 in run r15's
third round, and its eighth none. Its detailed routing took 21 min 28 s
with a peak of 27.4 GB, beside the clone.

Markers on the checker's tile edges
-----------------------------------

Round 1's check found 16 markers at two tie nets and none against another
net: ``spare_g19_tie_net_1`` on M2 around (59.66, 31.93) and
``spare_g29_tie_net_0`` on M3 and M4 around (32.12, 59.84) and (27.83,
55.88), each naming the tie net alone (spacing, line-end, corner and width
rules). Their coordinates lie on multiples of 3.99 um (31.92, 55.86, 59.85),
seven routing cells of 0.57 um. The spliced DEF of round 1 was read again
and checked in boxes around ``spare_g19``'s markers: a 7 um box from (56.16,
28.43), whose tiles start at the routing cell below its corner, 27.93 um,
and so have an edge at 31.92 um, reported them; 4 um boxes from (57.66,
29.93) and (58.36, 30.63), whose tiles have no edge there, did not. Boxes
around ``spare_g29``'s markers reported nothing either. Sign-off's own
routing check also leaves out the checker's tile edge markers.

Commit b501430 therefore checks each marker that names a spare or a tie net
again in a 2 um box around its centre, which lies inside one tile, and
counts it only if the checker reports it again with the same rule, layer
and box. On round 1's database, checked again for groups g19 and g29 alone::

    check ties: 15 markers at a spare or tie net not found again in a 2 um box around them
    check ties: 44 markers, 0 found again and naming a spare cell or tie net, 15 not found again, 29 others
    check ties: PASS

(the sixteenth lies within 0.5 um of the narrower window's edge there). The
check's failing input, the spare flop of group g00 moved onto a logic flop
in a copy of that database, still fails with every marker found again::

    check ties: 0 markers at a spare or tie net not found again in a 2 um box around them
    check ties: 1 markers Min_Area/M1
    check ties: 1 markers Min_Area/M2
    check ties: 3 markers Short/M1
    check ties: 5 markers, 5 found again and naming a spare cell or tie net, 0 not found again, 0 others
    [ERROR FLW-0099] 5 checker markers name a spare cell or tie net

The working build's stage
-------------------------

Round 2 placed the groups again with the 16 markers' boxes added to the
places to avoid; it moved group g29, the only group near one::

    spare cells: spare_g29 placed again, steered: centre 0.17 um from its point, 2.92 um before
    spare cells: 77 groups placed, group centres at most 2.44 um from their points
    spare cells: 383 fill and 1134 decap cells taken out
    spare cells: 2233 spare inputs on 154 tie nets
    spare cells: 1734 fill and decap cells put back in the gaps
    check cells: placement legal
    route ties: 57275 nets held as 1174291 special shapes, 154 tie nets to route
    route ties: 30 places to avoid blocked on M2 to M4
    route ties: 568739 held shapes within 0.6 um of 3173 guides added as obstructions
    route ties: 154 tie nets routed, 0 router violations
    splice ties: 154 tie nets spliced
    splice ties: every tie net's DEF text equals the routed one
    check ties: 77 group windows checked, 83 markers within 0.5 um of a window's edge left out
    check ties: 0 markers at a spare or tie net not found again in a 2 um box around them
    check ties: 536 markers, 0 found again and naming a spare cell or tie net, 0 not found again, 536 others
    check ties: PASS

The 536 other markers name only existing nets; they were not read one by
one. Those read (the first ten that the check prints) lie at y = 3.96 to
3.996 um, on the tile edge at 3.99 um.

Sign-off of the working build
-----------------------------

``signoff run signoff/wave_packer_1_2.toml -j 4 --out
build/signoff_1.2_r16w``, without ``--record``::

    SIGNOFF FAIL wave_packer_1_2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` failed because runs/signoff.csv had no release 1.2 row, which
only a run with ``--record`` writes. Every other check passed: routing (0
router violations, no short or open), DRC (0 violations beyond the stock
classes), LVS, ``frozen`` (8 of 8), the goals (8 of 8), timing at every
corner in both modes, electrical, clocks, IR drop, power, equivalence, gate
simulation, coverage and mutants. A first start of this run at 00:02 stopped
on a missing run-time copy of the memory's Liberty view
(``build/views/fakeregfile_32x46.lib``, made by ``make
build/views/fakeregfile_32x46.lib``), which ``make signoff-1.2`` makes first;
it was made and the run started again.

Sign-off's figures, release 1.1 (run r13) beside release 1.2 (this build):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2, working build
   * - setup in ``func`` at SS, TT, FF
     - +7.9, +166.6, +228.5 ps
     - +7.8, +166.6, +228.6 ps
   * - hold in ``func`` at SS, TT, FF
     - +16.5, +11.7, +6.0 ps
     - +16.6, +11.7, +6.1 ps
   * - setup in ``shift`` at SS
     - over 5.7 ns
     - +5,703.1 ps
   * - ``core_clk`` skew at SS
     - 52.9 ps
     - 52.9 ps
   * - cell area
     - 7,675.9 um2
     - 7,808.3 um2
   * - wire length
     - 461,500 um
     - 463,418 um
   * - power at the workload
     - 41.66 mW
     - 41.67 mW
   * - static IR drop (an estimate)
     - 1.93% VDD
     - 1.93% VDD (13.5 mV)

Power, IR drop and the memories' timing rest on the abstract, typical-only
memory model and are estimates.

``frozen`` against release 1.1's final database: 1,078 cells added (the
spares; sign-off does not count the 154 tie cells among them), 0 removed, 0
resized, 0 moved, and 154 nets rerouted, the tie nets. The goals
``cells_added`` (1,078 of at most 1,232) and ``nets_rerouted`` (154 of at
most 154) passed.

Project checks and views of the working build
---------------------------------------------

``make checks-1.2`` on the working build's database (from 00:53, lowered
priority) passed every check and every failing input: the floorplan and
scan targets and the mirrored memory; the clock tree plan at SS and FF
(``core_clk`` 293.1 ps and 52.9 ps skew at SS, ``ahb_clk`` 9.3 ps) and the
early memory clock; scan shift through all eight chains with release 1.1's
lengths (770, 770, 770, 769, 770, 769, 770 and 404 flops, 77 spares left
out) and the cut chain; the SLVT share and its failing input; the spare flop
on a chain and on a clock leaf, caught by both the floorplan and the scan
shift checks; four-state, close latency (8 cycles), the tag group clock
gates and their failing inputs; the bump map's failing input, and the bump
page and feed points, equal to the committed ones. The spread check::

    spares: PASS (77 groups complete, 1078 spares, 154 tie cells, farthest logic cell 14.78 um from a group, reach 15.0 um)

and its failing input, with the 21 groups of the south-west quarter taken
out, failed with 17,822 logic cells beyond reach. ``make spare-ties-bad``
failed on its moved spare flop, as above.

``make spare-report`` had never ended: the flow's final report stopped on
the 77 spare flops' tied CLK pins, which its constraint check counts as
unclocked. Commit 2e6a583 gives release 1.2 its own copy of the report
(``spare/report.tcl``), whose check allows exactly the spare flops' CLK pins
and fails on anything else; on the copy of ``spare-checks-bad`` with a spare
CLK on a clock leaf it failed with ``FLW-0108`` (76 pins listed for 77
spare flops), which ``make spare-report-bad`` repeats. The flow's own
extraction and report, release 1.1's final database against the working
build's:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.1 setup, hold
     - release 1.2 setup, hold
   * - slow (SS)
     - +7.9 ps, +16.5 ps
     - +7.8 ps, +16.6 ps
   * - fast (FF)
     - +228.5 ps, +6.0 ps
     - +228.6 ps, +6.1 ps

and 134,819 instances (60,363 without fill and decap, 50.4% of the core)
against 136,268 (61,595, 51.2%). The TT corner is sign-off's only (table
above).

``make handoff-1.2`` on the working build wrote release 1.2's views and the
spare cell table (``wave_packer_spares.csv``: 1,078 spares and 154 tie cells
in 77 groups, each with its cell, group, kind, location and orientation).
The LEF abstract, the pin tables and the bump table equal release 1.1's.


Clean checkout
--------------

Commit b501430 was cloned into an empty folder beside a copy of the locked
limits, with an empty HOME, and ``make -j 8 signoff SIGNOFF_ARGS="-j 7
--record"`` ran in it from 23:27:40 to 03:59:14 (4 h 31 min) and exited 0.
Until about 02:25 it shared the machine with the working build's stage,
sign-off, checks and views. Its steps, from the files' times:

.. list-table::
   :header-rows: 1

   * - step
     - finished at
     - from the start
   * - release 1.0 and release 1.1 synthesis
     - 23:32
     - 5 min
   * - release 1.0 detailed routing (0 violations)
     - 01:48
     - 2 h 21 min
   * - release 1.0 ECO and final database
     - 01:53
     - 2 h 25 min
   * - release 1.1 ECO and final database
     - 02:40
     - 3 h 12 min
   * - release 1.2 spare stage, round 1 placed
     - 02:42
     - 3 h 15 min
   * - release 1.2 tie nets routed and spliced
     - 03:02
     - 3 h 35 min
   * - release 1.2 GDS
     - 03:16
     - 3 h 48 min
   * - sign-off run with ``--record``
     - 03:46
     - 4 h 18 min
   * - project checks of release 1.2
     - 03:59
     - 4 h 31 min

The spare stage passed in its first round, whose routing and check lines are
those of the working build's first round, figure for figure::

    spare stage: round 1, 14 boxes to avoid
    spare cells: 77 groups placed, group centres at most 2.44 um from their points
    spare cells: 387 fill and 1132 decap cells taken out
    spare cells: 2233 spare inputs on 154 tie nets
    spare cells: 1738 fill and decap cells put back in the gaps
    route ties: 57275 nets held as 1169819 special shapes, 154 tie nets to route
    route ties: 561072 held shapes within 0.6 um of 3172 guides added as obstructions
    route ties: 154 tie nets routed, 0 router violations
    splice ties: 154 tie nets spliced
    splice ties: every tie net's DEF text equals the routed one
    check ties: 16 markers at a spare or tie net not found again in a 2 um box around them
    check ties: 546 markers, 0 found again and naming a spare cell or tie net, 16 not found again, 530 others
    check ties: PASS

Its sign-off run, ``build/signoff_1.2``::

    SIGNOFF PASS wave_packer_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the figures of the working build's run: setup in ``func`` +7.8, +166.6
and +228.6 ps at SS, TT and FF, hold +16.6, +11.7 and +6.1 ps, setup in
``shift`` at SS +5,703.1 ps, ``core_clk`` skew 52.9 ps, clock pin slew 19.2
ps, cell area 7,808.3 um2, 0 router violations, 0 DRC violations beyond the
stock classes, LVS clean, power 41.67 mW and IR drop 1.93% (13.5 mV) on VDD,
both estimates; ``frozen`` 8 of 8 (1,078 cells added, 0 removed, resized or
moved, 154 nets rerouted) and the goals 8 of 8. Only the wire length
differs, 463,397 um against 463,418 um, since the tie wires of the two
builds' rounds differ. It wrote release 1.2's 23 rows to runs/signoff.csv,
committed as written.

``checks-1.2`` then passed every check and every failing input, with the
lines of the working build's run: the floorplan, the clock tree plan
(``core_clk`` skew 52.9 ps at SS, 44.2 ps at FF), scan shift through the
eight chains with release 1.1's lengths and 77 spares left out, the SLVT
share (0.68%), the spare flop faults, the spread (farthest logic cell 14.78
um, and the quarter without groups caught), the tie check's failing input
(a short at group g00), four-state, close latency (8 cycles), the tag group
clock gates and the bump map, each also seen failing on its bad input.

The release run, ``signoff run signoff/wave_packer_1_2.toml --release -j 7``
on the same build, was started by hand at 03:47 once the record run had
written its rows, beside the project checks; the one that the run's script
starts after ``make signoff`` began at 03:59 and was stopped, so that only
one ran. It ended::

    SIGNOFF PASS wave_packer_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

at 04:20:50, after 34 minutes. Its record check found all 25 items equal to
the rows that the record run had written to runs/signoff.csv, and the lock
check compared the locked limits.

The picture
-----------

``doc/images/spares_r16.png`` is the whole die of the clone's final DEF,
drawn by ``scripts/layout_picture.py`` with ``style=spares``: logic cells
grey, the stage's spares and tie cells red, and each group's box with its
number. ``doc/images/spares_detail_r16.png`` is the 60 um square from (20,
20). The placement is that of run r15's first round, since the placement
script and its places to avoid did not change; the scan flops of about a
third of the groups stand far from their groups, as there.

Not checked
-----------

* The 536 markers between existing nets in the group windows of the
  working build's check were not read, beyond the first ten, which lie on
  the tile edge at y = 3.99 um. Run r17 checked every marker of the
  clean checkout's report again in a 2 um box, and none came back.
* The tile size of the router's checker, seven routing cells, was found by
  checking boxes of several sizes and origins in this run, not read from the
  router's documentation or source.
* The working build's release 1.0 and release 1.1 came from run r15's
  build; only the clone built them again.
* ``make handoff-1.2``, ``make spare-report`` and ``make spare-picture``
  ran on the working build, not on the clone; the README's picture is drawn
  from the clone's final DEF with the same script. Run r17 made the views
  and the timing report on the clone afterwards.
* CI was rehearsed once, on commit 6f158f1 (``.ci/run`` in a clean clone
  with an empty HOME): it passed in 736 s. The commits before it were not
  rehearsed one by one.
