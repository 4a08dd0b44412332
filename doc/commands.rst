Wave Packer Commands
====================

``wave_packer`` is built from RTL to GDS by the Makefile at the top of the
repository, with OpenROAD-flow-scripts (``$FLOW_HOME``) and its ASAP7
platform, and signed off by the installed ``signoff`` command. Every target
below is run from the top of the repository. Each flow stage saves its
database under build/flow/, and a target runs the stages before it again if
a source is newer than their databases.

Test command
------------

The test command is ``make ci``, and .ci/run installs pytest and runs it. It
runs the model tests, the four-state, clock gate and close-latency checks, the
bench, mutants and coverage, release 1.1's bench on its patched sources, the
flow through global placement, ``signoff --early``, and the floorplan, SLVT
and bump checks. Each check is also shown failing on a bad input.

CI runs every target from one make, side by side on the 15 cores. The bench's
tests build as processes of their own. CI's own global placement stops at 70%
overflow, ahead of the placer's timing-driven and routability passes, which
none of CI's checks depend on. Release 1.1's bench on its patched sources
(``make function-1.1``) takes 2.4 minutes on 4 cores.

Each clean-clone rehearsal runs .ci/run with an empty HOME.

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 36

   * - commit
     - what the commit brings to CI
     - time
     - other load on the machine
   * - 8d148b2
     - the bench and CI changes after release 1.0
     - 13 minutes (777 s)
     - one other 4-thread job
   * - 20c5abc
     - release 1.1's bench (``make function-1.1``)
     - 11.7 minutes (704 s)
     - a 12-thread detailed routing run, with CI at the lowest scheduling
       priority
   * - 7c6772b
     - the flow's synthesis make at one job
     - 12.1 minutes (723 s)
     - the 8-thread spare stage, with CI at a lowered priority
   * - 6f158f1
     - release 1.2's signed-off documents
     - 12.3 minutes (736 s)
     - none
   * - 41d4df5
     - the SLVT check's new failing input
     - 11.2 minutes (673 s)
     - a run of ``make checks-1.2``
   * - f299605
     - ``make spare-markers``
     - 9.7 minutes (581 s)
     -
   * - 72cca8f
     - release 1.3's bench (``make function-1.3``)
     - 8.9 minutes (536 s)
     - the clean build's 4-thread placement, with CI at a lowered priority
   * - 837605d
     - release 1.3's checks and documents
     - 12.5 minutes (751 s)
     - a 6-thread sign-off run with ``--release``

In the rehearsal of commit 8d148b2 the longest path was the flow. Synthesis
took 7.7 minutes, global placement ended at 10.6 minutes, and
``signoff run --early`` and the floorplan checks took the last 3.3 minutes.
The bench, mutants and coverage ended within 6.2 minutes.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make synth``, ``floorplan``, ``scan``, ``place``, ``dplace``
     - The flow stages to detailed placement, each saving its database under
       build/flow/. ``place`` ends after global placement and the scan
       chains.
   * - ``make cts``, ``grt``, ``route``, ``eco``, ``fill``, ``gds``
       (``final``)
     - The clock tree, global routing, fill and detailed routing, the timing
       ECO on the routed database, the final database and the GDS.
   * - ``make report``
     - The flow's own final timing at SS and FF, one corner a session.
   * - ``make unit-sizes``
     - The synthesized cells by unit, with the hierarchy kept.

Sign-off and hand-off
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make signoff``
     - Everything from a clean checkout to release 1.3's GDS. It builds
       release 1.0, release 1.1 by its ECO, release 1.2 by its spare stage
       and release 1.3 by its metal-only stage, then runs release 1.3's
       ``signoff run`` (into build/signoff_1.3/, options in
       ``SIGNOFF_ARGS``, ``-j 7`` by default) and every project check on
       release 1.3 with its failing input (``checks-1.3``). It fails at the
       end if any of them failed. The earlier releases' hand-off views and
       sign-off runs are targets of their own.
   * - ``make signoff-releases``
     - The sign-off of all four releases one after another, with every
       release's checks.
   * - ``make handoff``
     - The hand-off views of the four releases, release 1.0's
       (``make handoff-1.0``) in build/handoff/, release 1.1's in
       build/handoff_1.1/, release 1.2's in build/handoff_1.2/ and release
       1.3's in build/handoff_1.3/. The views are the GDS, LEF abstract,
       netlist, SPEF, Liberty for each mode at SS, TT and FF, SDC for each
       mode, the pin and bump tables, and the static IR report at the peak
       workload with its drop map. Releases 1.2 and 1.3 add the spare cell
       table ``wave_packer_spares.csv``.
   * - ``make handoff-load``, ``handoff-load-1.1``, ``handoff-load-1.2``,
       ``handoff-load-1.3``
     - Each release's views, read once into OpenROAD and OpenSTA.
   * - ``make function``, ``function-1.1``, ``function-1.3``
     - Sign-off's lock, design, bench and mutants checks, and its bench check
       on release 1.1's and release 1.3's patched sources.
   * - ``make coverage``
     - Sign-off's coverage check.
   * - ``make early``
     - ``signoff run --early`` on the globally placed database.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make clock-tree``, ``scan-shift``, ``slvt``, ``close-latency``,
       ``check-floorplan``, ``fourstate``, ``clock-gates``, ``bumps``
     - The project's own checks of the clock tree plan, the scan chains, the
       SLVT share, the close latency, the floorplan and scan targets, the
       reset state, the tag group clock gates and the bump map. Each has a
       ``-bad`` target that shows it failing.
   * - ``make congestion``, ``routed-picture``, ``picture``,
       ``paths RUN=rNN``
     - The congestion map, the routed and the placed layout pictures in
       build/picture/, and the worst path excerpts of the whole sign-off run
       in runs/.

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make eco-sources``, ``eco-synth``
     - Release 1.1's sources, patched from eco/ into build/eco/src/, and
       their netlist, synthesized with the flow's settings.
   * - ``make eco-route``, ``eco-timing``, ``eco-fill``, ``eco-gds``,
       ``eco-report``
     - Release 1.1's functional ECO on release 1.0's final database. The new
       registers and the changed read path are placed and routed into
       build/eco/flow/route/, then the flow's own extraction, timing ECO,
       fill and stream run with ``FLOW_DIR=build/eco/flow``.
       ``eco-report`` gives the extracted timing of the start and of the ECO
       at SS and FF.
   * - ``make eco-frozen``
     - Release 1.1's frozen table for sign-off
       (signoff/wave_packer_1_1.frozen.toml).
   * - ``make handoff-1.1``, ``checks-1.1``, ``signoff-1.1``
     - Release 1.1's hand-off views in build/handoff_1.1/, the project's own
       checks on it, and its ``signoff run`` alone.
   * - ``make bench-1.0-on-1.1``
     - Release 1.0's unchanged bench on release 1.1, which fails at the ID
       check (a listed miss).

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make spare-route``, ``spare-gds``
     - Release 1.2's spare stage on release 1.1's final database in
       build/spare/flow/. It runs up to three rounds of placing the groups,
       routing the tie nets with every other net held, splicing their wires
       and checking each group's window with the router's checker, then
       extraction, fill and stream.
   * - ``make spare-report``, ``spare-report-bad``
     - The flow's timing of release 1.1 and release 1.2 at SS and FF. Its
       constraint check fails in ``spare-report-bad`` on a spare flop put on
       a clock leaf.
   * - ``make handoff-1.2``
     - Release 1.2's hand-off views in build/handoff_1.2/ with the spare cell
       table, compared with release 1.1's abstract, pin and bump tables.
   * - ``make checks-1.2``, ``signoff-1.2``
     - The project's checks on release 1.2 with their failing inputs, and its
       ``signoff run`` alone.
   * - ``make spares``, ``spares-bad``
     - The spread check (every logic cell within 15 um of a complete group,
       spares by type), and its failing input with a quarter of the groups
       taken out.
   * - ``make spare-ties-bad``, ``spare-checks-bad``, ``slvt-spares-bad``
     - The tie check's failing input, the spare flop faults of the floorplan
       and scan shift checks, and the SLVT check failing where only the
       spares take the share over 32%.
   * - ``make spare-markers``
     - A report of every tie check marker checked again in a 2 um box. It is
       not a check, and it fails only if it cannot run.
   * - ``make spare-picture``
     - The spare picture.

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make sources-1.3``, ``synth-1.3``
     - Release 1.1's patched sources copied and patched with
       ``eco/release_1_3``'s patches, and their synthesis, which sign-off's
       equivalence check reads.
   * - ``make route-1.3``, ``gds-1.3``
     - Release 1.3's metal-only stage on release 1.2's final database in
       build/release_1.3/flow/: the netlist edit of the change plan, the
       routing of the changed nets with every other net held, the splice
       and the check around the change, then extraction, fill and stream.
   * - ``make checks-1.3``, ``signoff-1.3``
     - The project's checks on release 1.3 with their failing inputs, and
       its ``signoff run`` alone.
   * - ``make spares-1.3``, ``spares-1.3-bad``
     - The spread check of the spares still free, which lists the logic
       cells without a complete group within 15 um and fails on a spare off
       the plan that left its tie net, and its failing input.
   * - ``make change-check-bad-1.3``
     - The change check failing on a copy with a used spare moved onto a
       logic cell.
   * - ``make m1-change-1.3``, ``m1-change-1.3-bad``
     - Every M1 shape that the change adds or removes must lie on a plan net
       inside a cell on that net, and the supply and fill wiring must be
       equal; its failing input adds a V1 via to a net off the plan.
   * - ``make bench-1.3-bad``
     - Release 1.3's bench on release 1.1's sources, which must fail on the
       version and on STATUS.
   * - ``make report-1.3``
     - The flow's timing of the plan's nets before and after the change at
       SS, TT and FF.
   * - ``make handoff-1.3``
     - Release 1.3's hand-off views in build/handoff_1.3/ with the spare
       table (each spare free or used, with the nets that a used one drives
       and reads), compared with release 1.2's abstract, pin and bump
       tables.
   * - ``make pictures-1.3``
     - The routed die and the change area of release 1.3.

Weaknesses of the build
-----------------------

None of these has changed a result.

* The flow's synthesis makes its netlist and its SDC by one ORFS rule with
  two targets, so a parallel make ran Yosys twice into the same folder (seen
  in CI), and in run r15 two such runs stopped release 1.1's synthesis. The
  flow's make now runs one job at a time.
* The release 1.1 targets depend on release 1.0's final database. Where that
  database is older than a flow script, as after a checkout of a later
  commit, make rebuilds release 1.0 first. Run them right after
  ``make signoff``, or name the databases as made with ``-o``.
* With ``FLOW`` set to the ECO's folder for the hand-off and check targets,
  make warns that the ECO's rules replace the flow's for the routed and ECO
  stages.
* Sign-off runs with ``--record`` that end close together may each rewrite
  runs/signoff.csv and lose the other's rows. Only one run is started by
  ``make signoff``, and ``make signoff-releases`` runs the three releases'
  runs one after another, after each of which run r17 found every release's
  rows in place.
* OpenSTA's ``read_vcd`` takes a vector or real value's code that starts with
  '#' for a time step. The IR report's dump converter leaves out the bench's
  own variables and stops if a kept code starts with '#' (seen on release
  1.1's dump in run r12).

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - rtl/
     - the RTL, one module per file
   * - models/
     - the behavioural model of ``fakeregfile_32x46``
   * - tb/
     - the self-checking testbench
   * - model/
     - the Python reference model
   * - tests/
     - model tests, case files, the four-state and clock gate checks and the
       scan shift bench
   * - constraints/
     - SDC by mode
   * - flow/
     - synthesis settings and the Tcl stages
   * - eco/
     - release 1.1's patches, its functional ECO stage and the generator of
       its frozen table
   * - eco/release_1_3/
     - release 1.3's patches, change plan and metal-only stage
   * - spare/
     - release 1.2's spare stage: the mix, placement, tie routing, splice and
       check, and release 1.2's timing report
   * - scripts/
     - the project's own checks, the hand-off and IR scripts and the picture
       scripts
   * - signoff/
     - the sign-off configuration, the locked limits, the bump feed points
       and the pending list
   * - doc/
     - specification, interface, design review, bump map, integration guide,
       releases and commands
   * - runs/
     - the table of runs and a record of each run that decided something
