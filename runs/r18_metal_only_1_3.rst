Run r18: release 1.3, ID.VERSION 0x03 and STATUS.MEMORY_TEST_BUSY in metal alone
===============================================================================

Run r18 makes release 1.3 on release 1.2's final database with seven spare
cells of group ``spare_g74`` and new wires, and signs it off. It is the
first change that uses the spares of release 1.2. The change needs no flop:
ID.VERSION reads 0x03, and STATUS bit 3 (MEMORY_TEST_BUSY) reads 1 exactly
when BIST_STATUS.WAITING or RUNNING would. No cell was added, removed, moved
or resized, and the fill stayed as it was.

The clean build gives SIGNOFF OPEN on release 1.3: 27 checks pass, and
``frozen`` passes every kept item, ``base_layers`` among them, but layer
M1, which the release's requirement asks to keep. Every new connection to a
cell pin lands a V1 via whose lower enclosure is a routing shape on M1, so
the change cannot keep M1 on this kit; the item stands in signoff/pending,
and release 1.3 is not signed off. Every project check of ``make
checks-1.3`` passed with its failing input, and ``make handoff-1.3`` wrote
the views, whose abstract, pin table and bump table equal release 1.2's.
The release run with ``--release`` on the same build (18:35:26 to 19:16:20,
``-j 6``, beside the checks and views) gave SIGNOFF FAIL: 28 checks passed,
the record check among them (25 of 25 items equal to the rows that the
``--record`` run wrote), and ``frozen`` failed on layer M1 alone, since the
release bars allow no pending item.

How it ran
----------

All on one 15-core machine with 47 GB, machine clock, on 2026-12-23. The
machine of the first attempts (below) was replaced before anything landed,
with the build folders, so everything here was built again.

#. 13:58, commit 159aaf6 cloned into an empty folder, with an empty HOME:
   ``make -j 8 gds-1.3``, which builds releases 1.0, 1.1 and 1.2 and then
   release 1.3's stage. It ended at 17:40:03 and exited 0.
#. 17:46, the clone moved to commit ee9b766 by a fast-forward. The commits
   between add the release 1.3 checks, targets and documents; none of the
   files that make builds a database from changed, and make built no
   database again. ``make -j 8 signoff SIGNOFF_ARGS="-j 7 --record"``
   synthesized release 1.3's RTL for the equivalence check, ran the
   sign-off of release 1.3 and then ``make checks-1.3``. It ran from 17:46:58
   to 18:55:59 (1 h 9 min) and exited 0, since SIGNOFF OPEN exits 0 and
   every check passed.
#. Beside it, at a lowered priority: ``make report-1.3``, ``make
   pictures-1.3`` and ``make handoff-1.3``.
#. 18:35, ``signoff run signoff/wave_packer_1_3.toml --release -j 6 --out
   build/signoff_1.3_release`` on the same build, after the ``--record``
   run had written release 1.3's rows to runs/signoff.csv. It ended at
   19:16:20 with SIGNOFF FAIL on ``frozen`` layer M1 alone.

The clone's build times, from the files' times:

.. list-table::
   :header-rows: 1

   * - step
     - finished at
     - from the start
   * - release 1.0 and release 1.1 synthesis
     - 14:03
     - 5 min
   * - release 1.0 detailed routing (0 violations)
     - 16:09
     - 2 h 11 min
   * - release 1.0 ECO and final database
     - 16:13
     - 2 h 15 min
   * - release 1.1 ECO and final database
     - 16:56
     - 2 h 58 min
   * - release 1.2 spare stage (round 1 passed) and final database
     - 17:31
     - 3 h 33 min
   * - release 1.3 stage: netlist edit, routing, splice and check
     - 17:34
     - 3 h 36 min
   * - release 1.3 extraction, final database and GDS
     - 17:40
     - 3 h 42 min
   * - release 1.3 synthesis for sign-off (in ``make signoff``)
     - 17:52
     - 3 h 54 min
   * - sign-off of release 1.3 with ``--record``
     - 18:25
     - 4 h 28 min
   * - ``make checks-1.3``
     - 18:55
     - 4 h 58 min

Release 1.0 and 1.1 are built for release 1.2 and 1.3 only up to their
final databases; their GDS files were streamed later, by ``make
handoff-1.3``, which writes every release's views.

The change plan
---------------

The change was derived from release 1.2's netlist. The read data mux of
``ahb_hrdata[0]`` and ``ahb_hrdata[3]`` reads 0 in these bits when ID or
STATUS is selected (ID.VERSION 0x02 has bits 0 and 3 at 0, and STATUS bit 3
was 0), so each new bit is merged into the old one with an XOR gate: the
old bit is 0 whenever the new term can be 1. The nets that already carry
what the new logic needs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - net
     - what it carries (release 1.2)
   * - ``eco_010842``
     - NAND of the data phase's word address bit 0 and bits 1 to 3 inverted:
       1 unless bits 3:0 of the word are 0
   * - ``_049338_``
     - inverted AND of the word's bits 2 to 9 inverted: 1 unless bits 9:2
       are 0
   * - ``_000898_``, ``_000899_``
     - QN of ``u_ahb_regs.bist_status[0]`` and ``[1]``, the AHB copy of
       WAITING and RUNNING
   * - ``eco_010831``
     - the inverse of ``bist_shadow``, which makes BIST_STATUS read
       WAITING from the BIST_CONTROL write until the copy follows
   * - ``eco_010823``
     - 0 exactly when the data phase's word is STATUS (0x008)
   * - ``eco_ahb_hrdata_0``, ``net9962``
     - the old read data bits 0 and 3, ahead of the output buffers
       ``output9938`` and ``output9963`` that the flow inserted, which keep
       driving the ports

The spares, all of group ``spare_g74``, whose spares stand next to the two
output buffers near (60, 153) um (``eco/release_1_3/plan.csv`` gives the
plan pin by pin):

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 26

   * - spare
     - function
     - inputs
     - output net
   * - ``spare_g74_nor2_0``
     - NOR2
     - ``eco_010842``, ``_049338_``
     - ``rel13_id_read`` (ID selected)
   * - ``spare_g74_inv_1``
     - INV
     - ``rel13_id_read``
     - ``rel13_id_read_n``
   * - ``spare_g74_xnor2_0``
     - XNOR2
     - ``eco_ahb_hrdata_0``, ``rel13_id_read_n``
     - ``rel13_ahb_hrdata_0``, to ``output9938/A``
   * - ``spare_g74_nand2_0``
     - NAND2
     - ``_000898_``, ``_000899_``
     - ``rel13_test_state`` (copy shows WAITING or RUNNING)
   * - ``spare_g74_inv_0``
     - INV
     - ``rel13_test_state``
     - ``rel13_test_state_n``
   * - ``spare_g74_aoi21_0``
     - AOI21
     - A1 ``eco_010831``, A2 ``rel13_test_state_n``, B ``eco_010823``
     - ``rel13_status_busy`` (STATUS selected and test busy)
   * - ``spare_g74_xor2_0``
     - XOR2
     - ``net9962``, ``rel13_status_busy``
     - ``rel13_ahb_hrdata_3``, to ``output9963/A``

So ``rel13_status_busy`` is 1 exactly when STATUS is selected and
``bist_shadow`` or either status bit is 1, which is
``bist_status_word[0] | bist_status_word[1]`` of the RTL. The mapping was
checked against release 1.3's read data for bits 0 and 3 over every data
phase word (1,024) and every value of the shadow and status bits (64), by
a script on the netlist's gate functions that is not committed; sign-off's
``equiv`` check proves the whole netlist against the resynthesized RTL
(below).

The two tie nets of ``spare_g74`` lose pins: ``spare_g74_tie_net_0`` the
inputs of both inverters, and ``spare_g74_tie_net_1`` the inputs of the
NOR2, XNOR2, NAND2, AOI21 and XOR2. Their wires to those pins go, so they
are rerouted too. The plan's nets are therefore 17: the 8 existing nets
above, the 7 new ``rel13_*`` nets and the 2 tie nets, and
signoff/wave_packer_1_3.toml fixes ``nets_rerouted`` at 17 or fewer. Group
``spare_g74`` is the group nearest the two output buffers: the NOR2, NAND2,
AOI21, XOR2 and XNOR2 stand within 4 um of them (Manhattan distance, centre
to centre), and the two inverters 6.7 and 7.0 um west of ``output9938``,
where the spare stage found free sites. The spares keep their names and
``dont_touch``.

Attempts
~~~~~~~~

#. The first mapping took the ID decode from the NOR2 of ``eco_010865`` and
   ``eco_010900``. Its routing session left 16 router markers (shorts and
   end-of-line spacing on M2) at the pin ``eco_100398/B2`` of
   ``eco_010900`` near (49.85, 149.45) um: that net is rerouted whole, and
   its existing load there could not be reached cleanly among the held
   wires. This ran on the replaced machine; the figures are the stage's
   lines as commit 159aaf6 records them.
#. The second mapping, the plan above, reads ``eco_010842`` and
   ``_049338_``, whose loads have room. It routed with 0 violations on the
   replaced machine and again here.

The stage's lines
-----------------

From ``make gds-1.3`` in the clone::

    rewire: reading build/spare/flow/final/wave_packer.odb
    rewire: 22 pins in eco/release_1_3/plan.csv
    rewire: 7 nets made
    rewire: 9 dont_touch cells and nets edited and marked again
    rewire: 17 nets to route, 10 of them had wires
    rewire: wrote build/release_1.3/flow/place/wave_packer.odb with 17 nets to route
    route: reading build/release_1.3/flow/place/wave_packer.def
    route: 17 net windows
    route: 131881 cells outside the windows left out
    route: 112518 patches on 37823 nets read from the DEF
    route: 57419 nets held as 63814 special shapes, 17 nets to route
    route: 51316 held shapes within 0.6 um of 175 guides added as obstructions
    route: 17 nets routed, 0 router violations
    route: wrote build/release_1.3/flow/route/routed.odb
    splice: reading build/release_1.3/flow/place/wave_packer.odb
    splice: 17 nets spliced
    splice: every changed net's DEF text equals the routed one
    splice: wrote build/release_1.3/flow/route/wave_packer.odb
    check change: 17 net windows checked, 14 markers within 0.5 um of a window's edge left out
    check change: 4 markers at the change not found again in a 2 um box around them
    check change: 36 markers, 0 found again at the change, 4 not found again, 32 others
    check change: PASS

The check's four markers that were not found again lie on ``_000898_`` on
M5 at (55.87, 146.03) um, on the edge of the checker's tile; the 32 others
lie away from the change's pins, between existing nets. Sign-off's routing
and DRC checks judge the spliced wires (below).

``frozen``
----------

Sign-off's ``frozen`` check against release 1.2's final database (run
r18's sign-off with ``--record``):

.. list-table::
   :header-rows: 1

   * - item or figure
     - result
   * - ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, ``clock_tree``
     - 0 changes each, passed
   * - layers V7, M8, V8, M9
     - 0 changes each, passed
   * - layer M1
     - 16 changes, failed and pending: ``_000898_`` (VIA12 new at 55.917,
       144.837), ``_000899_`` (VIA12 new at 60.237, 152.127), ``_049338_``
       (VIA12 new at 54.891, 147.807), ``eco_010823`` (VIA12 new at 49.005,
       142.335), ``eco_010842`` (VIA12 new at 42.633, 145.953) and 11 more
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0 each, against goals of at most 0
   * - ``nets_rerouted``
     - 17, against the goal of at most 17

The change is metal-only by sign-off's own measure: ``base_layers`` keeps
every cell of release 1.2, fill included, in the same place, and no shape
below M1 changed. M1 fails because each new connection to a cell pin lands
a V1 via (VIA12), whose lower enclosure is a routing shape on M1, and every
cell pin of the kit is on M1; seven spare outputs that were open cannot be
connected without one. The cells' own M1 pins and rails are unchanged. The
requirement that the change keep M1 cannot be met by any change with spares
on this kit, so the item stands in signoff/pending with that reason, and
release 1.3 is not signed off while it stands.

M1 changes
~~~~~~~~~~

``make m1-change-1.3`` compares the M1 routing shapes of release 1.2's and
release 1.3's final DEFs, net by net::

    m1-change: plan of 9 cells and 17 nets
    m1-change: 57455 and 57462 nets read, 194324 and 194331 M1 shapes
    m1-change: supply and fill wiring equal, 78762 lines
    m1-change: 41 cells on the plan's nets
    m1-change: 32 M1 shapes added and 25 removed, at _097522_ 2, _097523_ 2, _098935_ 2, eco_054388 2,
      eco_054476 2, eco_054498 2, eco_100733 2, output9938 2, output9963 2, spare_g74_aoi21_0 7,
      spare_g74_buf_0 2, spare_g74_inv_0 3, spare_g74_inv_1 3, spare_g74_nand2_0 5, spare_g74_nor2_0 5,
      spare_g74_oai22_0 2, spare_g74_xnor2_0 5, spare_g74_xor2_0 5, u_ahb_regs.bist_status\[0\]$_SDFFE_PN0P_ 2
    m1-change: PASS (every M1 change is on a plan net, inside a cell on that net)

(one line of the output is broken here into four). Sign-off counts 16
changes, one a net: the figure above counts shapes.

Every V1 via and M1 patch that changed lies on a plan net, inside a cell on
that net: the spares' pins, the two output buffers' inputs, and the other
loads of the rerouted nets, whose pin vias moved when the net was routed
again. The supply and fill wiring is the same. ``make m1-change-1.3-bad``
adds one V1 via to a net that the plan does not name, and the check fails
on it.

Timing of the changed paths
---------------------------

``make report-1.3`` extracts each database and times it in the functional
mode with the flow's own tools at SS, TT and FF. It gives the worst path
through each plan net before (release 1.2's final database) and after. The
new nets exist only after. Slack in ps:

Setup slack of the worst path through each net, before to after (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - net
     - SS
     - TT
     - FF
   * - ``eco_010842``
     - +736.9 to +690.0
     - +942.3 to +910.1
     - +1056.3 to +1032.4
   * - ``_049338_``
     - +928.4 to +901.1
     - +1068.5 to +1049.3
     - +1147.1 to +1133.5
   * - ``rel13_id_read``
     - none to +778.8
     - none to +975.4
     - none to +1084.7
   * - ``rel13_id_read_n``
     - none to +778.8
     - none to +975.4
     - none to +1084.7
   * - ``eco_ahb_hrdata_0``
     - +691.4 to +637.4
     - +916.7 to +881.3
     - +1038.0 to +1013.0
   * - ``rel13_ahb_hrdata_0``
     - none to +637.4
     - none to +881.3
     - none to +1013.0
   * - ``_000898_``
     - +1042.6 to +966.5
     - +1149.8 to +1099.1
     - +1209.6 to +1172.8
   * - ``_000899_``
     - +1090.9 to +1062.1
     - +1181.1 to +1160.8
     - +1231.9 to +1211.1
   * - ``rel13_test_state``
     - none to +1052.9
     - none to +1155.0
     - none to +1206.1
   * - ``rel13_test_state_n``
     - none to +1052.9
     - none to +1155.0
     - none to +1206.1
   * - ``eco_010831``
     - +892.8 to +849.2
     - +1044.3 to +1017.5
     - +1130.1 to +1112.9
   * - ``eco_010823``
     - +816.3 to +740.4
     - +991.6 to +941.2
     - +1091.6 to +1055.7
   * - ``rel13_status_busy``
     - none to +816.5
     - none to +990.6
     - none to +1082.7
   * - ``net9962``
     - +634.1 to +579.3
     - +876.8 to +839.7
     - +1012.6 to +986.0
   * - ``rel13_ahb_hrdata_3``
     - none to +579.3
     - none to +839.7
     - none to +986.0

Hold slack of the worst path through each net, before to after (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - net
     - SS
     - TT
     - FF
   * - ``eco_010842``
     - +350.2 to +357.2
     - +236.6 to +242.0
     - +170.9 to +175.6
   * - ``_049338_``
     - +200.4 to +229.4
     - +136.4 to +154.2
     - +96.4 to +108.0
   * - ``rel13_id_read``
     - none to +309.2
     - none to +207.3
     - none to +149.5
   * - ``rel13_id_read_n``
     - none to +309.2
     - none to +207.3
     - none to +149.5
   * - ``eco_ahb_hrdata_0``
     - +174.7 to +212.2
     - +117.9 to +142.2
     - +85.5 to +101.5
   * - ``rel13_ahb_hrdata_0``
     - none to +212.2
     - none to +142.2
     - none to +101.5
   * - ``_000898_``
     - +49.9 to +63.7
     - +30.5 to +41.4
     - +19.1 to +26.5
   * - ``_000899_``
     - +55.1 to +63.8
     - +34.6 to +41.5
     - +22.5 to +26.9
   * - ``rel13_test_state``
     - none to +243.9
     - none to +161.9
     - none to +116.1
   * - ``rel13_test_state_n``
     - none to +243.9
     - none to +161.9
     - none to +116.1
   * - ``eco_010831``
     - +258.8 to +223.9
     - +171.5 to +151.4
     - +122.6 to +109.8
   * - ``eco_010823``
     - +318.6 to +331.0
     - +214.6 to +224.0
     - +155.5 to +162.3
   * - ``rel13_status_busy``
     - none to +223.9
     - none to +151.4
     - none to +109.8
   * - ``net9962``
     - +162.2 to +201.6
     - +109.1 to +134.5
     - +78.6 to +96.9
   * - ``rel13_ahb_hrdata_3``
     - none to +201.6
     - none to +134.5
     - none to +96.9

Every changed path ends at ``ahb_hrdata[0]`` or ``ahb_hrdata[3]``, or at the
register file's own flops, with over 570 ps of setup slack at SS and over
26 ps of hold slack at FF. The worst paths of the block are elsewhere:

.. list-table::
   :header-rows: 1

   * - worst slack, ps
     - release 1.2
     - release 1.3
   * - setup at SS, TT, FF
     - +7.8, +166.6, +228.6
     - +7.5, +166.6, +228.6
   * - hold at SS, TT, FF
     - +16.6, +11.7, +6.1
     - +16.6, +11.7, +6.7

Sign-off gives the same worst slacks (run r18, with ``--record``): setup
+7.5, +166.6 and +228.6 ps and hold +16.6, +11.7 and +6.7 ps in ``func`` at
SS, TT and FF, against release 1.2's +7.8, +166.6, +228.6 and +16.6, +11.7,
+6.1 ps (run r16). The worst setup slack at SS fell by 0.3 ps and the worst
hold slack at FF rose by 0.6 ps; the worst paths were not compared with
release 1.2's to find which wire or load moved them. ``core_clk`` skew at SS is
52.9 ps, as before.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - figure (estimates)
     - release 1.2
     - release 1.3
   * - sign-off power at the workload
     - 41.67 mW (r16)
     - 41.67 mW (41.669)
   * - sign-off static IR drop
     - 1.93% on VDD (r16)
     - 1.93% on VDD (13.5 mV)
   * - hand-off IR report at the peak workload (``make handoff``)
     - 1.88% on VDD and 1.40% on VSS at 42.74 mW (r17)
     - 1.88% on VDD and 1.40% on VSS at 42.74 mW

The figures rest on the memories' abstract, typical-only model at the
specification's 1.2 mW each, so they are estimates. Seven small gates and
17 nets do not move them at this precision.

Spares left
-----------

``make spares-1.3`` on the final database::

    spares-1.3: 0 spare and tie cells changed since build/spare/flow/final/wave_packer.odb
    spares-1.3:   g74 at   58.71  153.21  incomplete: 7 spares used
    spares-1.3: 76 of 77 groups complete
    spares-1.3: free spares by kind: inv 152, buf 77, nand2 76, nor2 76, aoi21 76, oai21 77, aoi22 77,
      oai22 77, xor2 76, xnor2 76, sdfh 77, tiehi 77, tielo 77
    spares-1.3: 1071 of 1078 spares free, 7 used
    spares-1.3: 333 logic cells without a complete group within 15.0 um (output9942 22.04 um from g68,
      output9938 21.87 um from g69, hold10708 21.77 um from g68, output9953 21.60 um from g69,
      hold10696 21.55 um from g69)
    spares-1.3: PASS (76 of 77 groups complete, 1071 spares free, 333 logic cells beyond reach 15.0 um)

(long lines broken here). The 333 logic cells that have no complete group
within 15 um are the coverage that the change used up. They lie around
group ``spare_g74``, from (52.5, 148.1) to (65.6, 155.1) um; 212 are nearest
to ``spare_g68`` and 121 to ``spare_g69``, at most 22.04 um away.
``runs/r18_uncovered_cells.csv`` lists each with its place, nearest group
and distance, generated by ``scripts/check_spares_1_3.tcl``. ``make
spares-1.3-bad`` takes ``spare_g74_buf_0/A``, which the plan leaves free,
off its tie net in a copy, and the check fails on it.

Bench
-----

Release 1.3's bench is release 1.2's with ``eco/release_1_3/bench.patch``:
VERSION 0x03, STATUS bits 31:4 at 0, and MEMORY_TEST_BUSY checked from the
BIST_CONTROL write through waiting and running to done, with a core reset
alone, an AHB reset alone and both together in the middle of a test, each
with a STATUS read in the first AHB cycle after the release. Each STATUS
read is judged against the BIST_STATUS reads just before and just after it.
``make function-1.3`` passed all 16 items (CI rehearsal of commit 72cca8f,
and in the working checkout, 100 s). ``make bench-1.3-bad`` runs the bench
on release 1.1's sources: every run fails on the version at start-up, and
with ``+id_version=2`` the runs ``bist``, ``reset_core`` and ``reset_ahb``
fail on STATUS (MEMORY_TEST_BUSY 0 where BIST_STATUS shows a test).

Pictures
--------

.. figure:: ../doc/images/change_1.3_r18.png
   :alt: The change area of release 1.3

   The clone's final DEF from (42, 138) to (66, 158) um, drawn by
   ``scripts/change_picture.py`` (``make pictures-1.3``): the seven used
   spares filled red and labelled, the two output buffers blue, the other
   spares framed orange, other cells framed grey; the wires of the new
   ``rel13_*`` nets red, those of the plan's existing nets blue, other
   signal wires light grey. The two inverters stand about 8 um west of the
   group's other spares, where the spare stage found free sites.

``make pictures-1.3`` also draws the whole routed die of the same DEF
(``scripts/layout_picture.py``, ``style=routed``), which is not committed:
at that scale it cannot be told from release 1.2's. The README shows
release 1.2's routed die, ``doc/images/routed_1.2_r18.png``, drawn by the
same script from the clone's release 1.2 final DEF, since release 1.2 is
the newest signed-off release.

Not checked
-----------

* The exhaustive check of the mapping ran on the replaced machine with
  scripts that are not committed; here sign-off's ``equiv`` stands for it.
* The first attempt's markers were read from its stage lines, on a machine
  that is gone; its reports were not kept.
* The bench's reset cases use one clock ratio and one alignment of the
  reset release to the transfers each. The checks of the first read after a
  reset were seen to fail only through a design that reads
  MEMORY_TEST_BUSY as 0 throughout (release 1.1); no design that keeps it at
  1 after an AHB reset was built.
* ``make signoff`` did not run in one piece from the commit that this record
  lands with: the clone built commit 159aaf6 and was moved to commit
  ee9b766, whose changes build no database, before ``make signoff``.
* ``make signoff-releases`` was not run: releases 1.0 to 1.2 were not
  signed off again on this build.
* The hand-off views were made (``make handoff-1.3``) but not loaded into
  the tools (``make handoff-load-1.3`` not run).
* CI was rehearsed on commit 72cca8f (passed in 536 s) and on commit
  837605d (passed in 751 s, beside the release run), each with the release
  1.3 bench. The commit that lands this record changes documents only and
  was not rehearsed again.
