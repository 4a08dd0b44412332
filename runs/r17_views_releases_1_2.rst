Run r17: release 1.2's views on the clean checkout, and every release signed off in turn
==========================================================================================

Run r16 made release 1.2's hand-off views and its before-and-after timing
report on its working build, whose spare stage passed in its second round,
and not on the clean checkout, whose first round passed. Run r17 made them
on the clean checkout. It also ran ``make signoff-releases`` there for the
first time, which signs off release 1.0, release 1.1 and release 1.2 one
after another with ``--record`` and then runs every release's project
checks, to show that runs/signoff.csv keeps every release's rows.

The clone is run r16's folder. It was moved from commit b501430 to commit
b9a1380 by a fast-forward. The commits between them change
``spare/report.tcl``, the Makefile's ``spare-report`` and
``spare-report-bad`` rules, and documents, none of which any database is
built from, so make rebuilt no database. Only the two GDS files that
release 1.2's sign-off had not needed were streamed, release 1.0's and
release 1.1's. The clone ran with an empty HOME, beside its copy of the
locked limits, and shared the machine with nothing else.

Hand-off views and timing report
--------------------------------

From 04:54:30, ``make -j 3 handoff-1.2``, then ``make handoff-load-1.2``,
``make spare-report`` and ``make spare-report-bad``, each ended with exit 0,
at 05:21:27, 05:24:02, 05:34:31 and 05:39:47. ``make handoff-1.2`` also
wrote release 1.1's views, with which it compares its own::

    handoff-spares: wrote build/handoff_1.2/wave_packer_spares.csv, 1078 spares and 154 tie cells in 77 groups
    handoff-1.2: wave_packer.lef equals release 1.1's
    handoff-1.2: wave_packer_pins.csv equals release 1.1's
    handoff-1.2: wave_packer_pins.rst equals release 1.1's
    handoff-1.2: wave_packer_bumps.csv equals release 1.1's
    ir: power 42.74 mW at TT, of which the 12 memories 15.95 mW
    ir: VDD worst drop 13.14 mV (1.88%) at u_index_bank_1.u_macro (fakeregfile_32x46 at 103.6960, 142.4640 um)
    ir: VSS worst drop 9.80 mV (1.40%) at output10185 (BUFx2_ASAP7_75t_R at 118.6650, 79.9200 um)

The power and the IR drop are estimates, since the memories are counted
at the specification's 1.2 mW on an abstract model. Against the working
build's views of run r16, the abstract, both pin tables, the bump table
and both modes' constraints are byte-identical. The timing models, the
netlist, the SPEF, the GDS and the spare table differ, because the clone's
spares stand where its first round put them. The IR report differs only
in the power's last digit (42.736 against 42.737 mW).

Each timing model is written in an OpenROAD session with its corner's
libraries alone, so the fast model carries the fast corner's delays. The
clock-to-output delay of ``vtx_valid`` in ``func`` at the smallest load of
the table is 600.9 ps in the slow model, 433.0 ps in the typical model and
338.4 ps in the fast model.

``make handoff-load-1.2`` read the abstract, the six timing models and the
netlist in OpenROAD (864 signal pins in each, 57,661 instances in the
netlist) and timed the netlist with its SPEF and each mode's constraints in
OpenSTA at the slow corner, with 0 ps of TNS in both modes. The worst
group in ``func`` is the new counter's carry chain at +7.8 ps, as in
sign-off.

``make spare-report`` gave the flow's own timing of release 1.1 and of
release 1.2, one corner a session, with the same figures as on the working
build:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.1, setup and hold
     - release 1.2, setup and hold
   * - SS
     - +7.9 ps, +16.5 ps
     - +7.8 ps, +16.6 ps
   * - FF
     - +228.5 ps, +6.0 ps
     - +228.6 ps, +6.1 ps

``make spare-report-bad`` stopped on the copy with a spare flop's CLK on a
clock leaf (FLW-0108), as it must.

Every release signed off in turn
--------------------------------

From 04:57:02, ``make signoff-releases SIGNOFF_ARGS="-j 7 --record"``:

.. list-table::
   :header-rows: 1

   * - run
     - from
     - to
     - verdict
   * - release 1.0, signoff/wave_packer.toml
     - 04:57:26
     - 05:27:17
     - SIGNOFF PASS, 28 passed, lock 2 of 2
   * - release 1.1, signoff/wave_packer_1_1.toml
     - 05:27:36
     - 05:59:16
     - SIGNOFF PASS, 29 passed, lock, ``frozen`` and 4 of 4 goals among them
   * - release 1.2, signoff/wave_packer_1_2.toml
     - 05:59:37
     - 06:35:55
     - SIGNOFF PASS, 29 passed, lock, ``frozen`` (8 of 8) and 8 of 8 goals among them

Each run's record check is not applicable with ``--record``, since it
writes its figures in place of comparing them. After each of the three
runs, runs/signoff.csv held 22 rows of release 1.0, 23 of release 1.1 and
23 of release 1.2, and equalled the committed file byte for byte, so each
run rewrote only its own release's rows, and with the same values.

The project checks of the three releases followed:

.. list-table::
   :header-rows: 1

   * - checks
     - passed
     - failing inputs caught
   * - ``checks-1.0``, release 1.0
     - floorplan, clock tree plan at SS and FF, scan shift (8 chains, 5,695
       flops), SLVT 0.67%, close latency 8 cycles, four-state, tag group
       clock gates, bump map
     - every one of the eight
   * - ``checks-1.1``, release 1.1
     - clock tree plan at SS and FF, scan shift (8 chains, 5,792 flops),
       SLVT 0.69%, floorplan, four-state, close latency 8 cycles, tag group
       clock gates, bump map equal to the committed one
     - none, since this target runs none
   * - ``checks-1.2``, release 1.2
     - floorplan, clock tree plan at SS and FF, scan shift (8 chains, 5,792
       flops, 77 spare flops left out), SLVT, spread (77 groups complete,
       farthest logic cell 14.78 um), four-state, close latency 8 cycles, tag
       group clock gates, bump map equal to the committed one
     - every one, with the spare flop faults of the floorplan and scan
       shift checks, the spread with a quarter of the groups taken out and
       the tie check's short

``make signoff-releases`` ended with exit 0 at 07:10:32, 2 h 13 min after
it started.

The SLVT check of ``checks-1.2`` printed::

    slvt: 57649 logic cells, 78621 taps, fill, decap and macros left out
    slvt: PASS (0.68% SLVT, limit 32%)

so it counted the 1,078 spares and 154 tie cells among the logic cells,
where they must be counted apart. Commit 1929343 counts them apart, holds
the share both over the logic cells alone and over the logic cells with
the spares, and adds the failing input ``make slvt-spares-bad``, in which
the logic cells stand just under 32% and only the spares, swapped to SLVT,
take the share over it. The clone, moved to commit 41d4df5, ran ``make
checks-1.2`` again from 07:24:13 to 07:39:06 (exit 0), and every check
passed and caught its failing input as before. The SLVT check now
prints::

    slvt: 56417 logic cells, 1232 spares and their tie cells counted apart, 78621 taps, fill, decap and macros left out
    slvt:   SL     390    0.69%   spares     0
    slvt: 0.68% SLVT over the logic cells and the spares
    slvt: PASS (0.69% SLVT, limit 32%)

and ``make slvt-spares-bad`` failed as it must, at 33.36% with the spares
and 31.90% without them. On the working build's databases of releases 1.0
and 1.1, which have no spares, the check gives the same figures as
before.

Tie check markers
-----------------

The stage's tie check checks again, in a 2 um box around it, only a
marker that names a spare or a tie net. Run r16's clean build left 546
markers in its group windows, 16 at spares and not found again, and 530
between existing nets, which were not read. ``make spare-markers`` (new,
``scripts/spare_markers_again.tcl``) ran the router's checker again in a
2 um box around each of the 610 distinct markers of the check's report,
those in the band at the windows' edges among them, on the clean build's
spliced database, at 8 threads in 43 minutes::

    markers again: 591 markers naming existing nets only, gone
    markers again: 19 markers naming a spare or tie net, gone
    markers again: 610 markers checked, 0 found again in a 2 um box, wrote build/spare/markers/markers_again.txt

The script ran first by hand with the target's settings, and then as
``make spare-markers`` at commit f299605 (08:29:06 to 09:13:02, exit 0),
whose list of markers equals the first run's line for line. None came
back with the same rule, layer and box, so every marker of the report is
taken as one of the checker's tile edge markers. Sign-off's DRC
and routing checks passed on the same database's GDS and DEF.

CI
--

A clean clone of commit 41d4df5 ran ``.ci/run`` with an empty HOME and
passed in 673 s, beside the clone's ``make checks-1.2``. A clean clone of
commit f299605 passed in 581 s, beside ``make spare-markers``.

Not checked
-----------

* The release run with ``--release`` was not repeated for release 1.0 or
  release 1.1 on this build, only the runs with ``--record``; run r13 ran
  both releases' release runs.
* The timing models were compared with the flat netlist only by their
  port names and by the order of the three corners' delays on one arc.
* The flow's own report (``make spare-report``) still gives the SLVT
  share over every instance without fill and decap, spares included (390
  of 57,649, 0.68%), which is the specification's measure of instances;
  only the project's SLVT check counts the spares apart.
