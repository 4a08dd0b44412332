Run r15: release 1.2, spare stage with the scan flop bar and a check of the spliced database
============================================================================================

Run r15 is the second attempt at release 1.2 after run r14, on a new machine
with empty build folders. Release 1.2 is **not signed off**: the spare stage
now places no spare where it shorts, but the router's checker still finds
corner spacing and line-end faults between the spliced tie wires and
existing wires, so the stage stops and no final database, sign-off run or
project check of release 1.2 was made in this run.

How it ran
----------

All on one 15-core machine with 47 GB, machine clock:

#. In the working checkout, ``make -j 8 eco-gds`` built release 1.0 and
   release 1.1 from empty build folders, 15:30 to 18:52 (3 h 22 min), beside
   the clone below for most of that time. Release 1.0's routed database read
   setup +9.5 ps and hold +7.8 ps before release 1.1's ECO (the ECO's own
   line), as in runs r09 to r13.
#. A clone of commit 292d7cc, and then of 2bc0657 and 24ff2a8, ran
   ``make -j 8 signoff`` beside it. The first stopped in release 1.1's
   synthesis, where the parallel make ran Yosys twice into the same folder
   (fixed in commit 2bc0657); the second was stopped when the spare stage
   was found to stop on release 1.0's database (fixed in 24ff2a8); the third
   was stopped at release 1.0's global routing when the stage's check was
   found to run out of memory (below). No clean-checkout run finished.
#. The spare stage ran on the working build's release 1.1 final database:
   once by hand at commit 24ff2a8 (place, route the ties, splice) with a
   separate run of the windowed check, and then by ``make -j 4 spare-gds`` at
   commit 9fd1c23 from 20:06. Its first round ended at 20:38, its second at
   21:09 and its third at 21:47, each failing (below).

What changed since run r14
--------------------------

* The scan flop ``SDFHx1_ASAP7_75t_L`` draws its D, SE and SI pins and four
  obstructions on M2 across the inner tracks of its row. The placement now
  bars it from any site where an M2 wire or via of another net meets those
  tracks within 0.072 um, and lets it look up to 40 um away for an unbarred
  site (commit 5ea1ab5).
* Each round now splices the tie wires and runs the router's checker on the
  spliced database (``spare/check_ties.tcl``). A marker that names a spare or
  a tie net fails the round; its box, widened by 0.5 um, is added to the
  places to avoid, which the next round's placement keeps clear and whose
  tie routing treats as an obstruction on M2 to M4.
* The checker on the whole die ran out of memory: killed by the kernel at
  46 GB, and at 29 GB on a quarter of the die beside the other build. On
  each group's window (the box of the group's cells and tie wires widened by
  1.5 um) it took 1.5 GB and 9 min 20 s for all 77 groups. Markers within
  0.5 um of a window's edge are left out, since the checker cuts shapes
  there (89 or 90 a run).

The spare stage
---------------

First round at commit 9fd1c23, the stage's own lines::

    spare stage: round 1, 14 boxes to avoid
    spare cells: 77 group points on a pitch of 12.5 um
    spare cells: 1172377 M2 and M3 wires and via pads of other nets measured
    spare cells: cells with M2 shapes, placed on unbarred sites only: SDFHx1_ASAP7_75t_L
    spare cells: spare_g18 placed again, steered: centre 0.10 um from its point, 2.66 um before
    spare cells: spare_g38 placed again, steered: centre 2.01 um from its point, 3.73 um before
    spare cells: spare_g40 placed again, steered: centre 0.01 um from its point, 4.25 um before
    spare cells: spare_g44 placed again, steered: centre 0.43 um from its point, 3.66 um before
    spare cells: spare_g49 placed again, steered: centre 2.36 um from its point, 4.26 um before
    spare cells: spare_g54 placed again, steered: centre 0.03 um from its point, 2.72 um before
    spare cells: spare_g68 placed again, steered: centre 0.27 um from its point, 5.79 um before
    spare cells: spare_g74 placed again, steered: centre 0.35 um from its point, 2.71 um before
    spare cells: 77 groups placed, group centres at most 2.44 um from their points
    spare cells: 387 fill and 1132 decap cells taken out
    spare cells: 2233 spare inputs on 154 tie nets
    spare cells: 1738 fill and decap cells put back in the gaps
    check cells: placement legal
    check supplies: every supply pin on its net, VDD and VSS grids connected
    route ties: 77 group windows, 26528 cells outside them left out
    route ties: 57275 nets held as 2351073 special shapes, 154 tie nets to route
    route ties: 14 places to avoid blocked on M2 to M4
    route ties: 154 tie nets routed, 0 router violations
    splice ties: 154 tie nets spliced
    splice ties: every tie net's DEF text equals the routed one
    check ties: 77 group windows checked, 89 markers within 0.5 um of a window's edge left out
    check ties: 593 markers, 63 naming a spare cell or tie net, 530 others
    [ERROR FLW-0099] 63 checker markers name a spare cell or tie net

The 63 markers at the spares, by rule and layer:

.. list-table::
   :header-rows: 1

   * - rule
     - M2
     - M3
     - M4
   * - ``Corner_Spacing``
     - 22
     - 26
     - 1
   * - ``Lef58EolKeepOut``
     - 6
     -
     - 3
   * - ``Lef58SpacingEndOfLine``
     - 1
     -
     - 1
   * - ``Metal_Spacing``
     - 2
     -
     - 1

No marker is a short, and none names a spare cell: the scan flop bar removed
the shorts of run r14. Each marker lies between a tie net and a wire of an
existing net, one of them a clock leaf (``clknet_leaf_139_core_clk_regs``
against ``spare_g52_tie_net_0``, corner spacing on M2). The 530 other markers
name only existing nets; release 1.1 passed sign-off's routing check, and
they were not read one by one.

One marker was read in full: ``spare_g13_tie_net_1`` against ``net7284`` on M3
at (59.886, 9.689) to (59.904, 9.691). The held wire of ``net7284`` ends at
y = 9.699 um, and its ``VIA34`` at (59.913, 9.708) has an M3 pad from 9.691
to 9.725 um, which the tie wire's corner meets diagonally. The round before
commit 9fd1c23 gave the same marker; holding each via's pads as plain
rectangles in the routing session (9fd1c23) left it in place, so the router
does not keep corner spacing to held special wiring whatever its shape. The
routing session's 0 violations therefore do not stand for the checker's
rules, and the windowed check is the stage's only guard.

The second round started with 77 boxes to avoid (14 committed and 63 from
round 1). Its placement, before routing::

    spare cells: 77 groups placed, group centres at most 2.56 um from their points
    spare cells: 395 fill and 1130 decap cells taken out
    spare cells: 1740 fill and decap cells put back in the gaps

The spread check (``scripts/check_spares.tcl``) on that placement::

    spares: farthest logic cell _077816_ at 47.49 85.19, 13.99 um from g46, in 4837 ms
    spares: PASS (77 groups complete, 1078 spares, 154 tie cells, farthest logic cell 13.99 um from a group, reach 15.0 um)

with 77 complete groups of 14 spares (154 INVx1, 77 each of the other twelve
kinds) and 154 tie cells against 56,417 logic cells.

Its routing, with the 77 boxes as obstructions on M2 to M4, left one
violation, and the round ended there without a splice::

    route ties: 57275 nets held as 2389363 special shapes, 154 tie nets to route
    route ties: 77 places to avoid blocked on M2 to M4
    route ties: 154 tie nets routed, 1 router violations

a short on M2 between ``spare_g29_tie_net_1`` and ``_003144_`` at (35.779,
55.764). The third round began at 21:09 with 78 boxes to avoid, routed its
tie nets with 0 router violations, spliced them, and its check found 14
markers at tie wires, all corner spacing (6 on M2, 8 on M3), against 63 in
the first round::

    check ties: 558 markers, 14 naming a spare cell or tie net, 544 others
    [ERROR FLW-0099] 14 checker markers name a spare cell or tie net
    spare stage: tie nets not routed and checked clean in 3 rounds

The stage then stopped (``make spare-gds`` exit 2 at 21:39 on the routing
step's clock, 21:47 with the check). Three rounds are the stage's limit; the
markers fell from 63 to 14, but did not reach 0.

The picture
-----------

``doc/images/spares_r15.png`` is the whole die with the first round's
spliced placement, drawn by ``scripts/layout_picture.py`` with
``style=spares`` from that round's DEF: logic cells grey, the stage's spares
and tie cells red, and each group's box with its number. The scan flop bar
shows: in about a third of the groups the scan flop stands far from the
other thirteen spares, so the group's box stretches up to about 40 um. The
spread check measures to the group's centre, the mean of its 14 spares, and
does not see how far the scan flop itself is from a cell that may need it.
``doc/images/spares_detail_r15.png`` is the 60 um square from (20, 20).

Not checked
-----------

* Release 1.2 has no final database: no fill, GDS, sign-off run, project
  check, hand-off view or timing report of release 1.2 was made in this
  run.
* No clean-checkout ``make signoff`` ran to its end (above).
* The 14 markers of the third round were not read one by one.
* The 530 markers between existing nets in the group windows were not read.
