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
bench, mutants and coverage, the handshake sweep and the bench's core reset
run on the sources with the core reset repair taken back, the flow through
global placement, ``signoff --early``, and the floorplan, SLVT and bump
checks. Each check is also shown failing on a bad input.

CI runs every target from one make, side by side on the 15 cores. The bench's
tests build as processes of their own. CI's own global placement stops at 70%
overflow, ahead of the placer's timing-driven and routability passes, which
none of CI's checks depend on.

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
   * - 869578b
     - release 1.4's build, the handshake sweep and the unmended bench
     - 11.7 minutes (702 s)
     - run r19's 12-thread detailed routing, with CI at the lowest priority
   * - 9782568
     - release 1.4 signed off
     - 5.2 minutes (309 s)
     - none
   * - 8097a0a
     - release 1.4's documents on a stale CONTROL_APPLIED after a core reset
     - 7.1 minutes (424 s)
     - none
   * - 2f41547
     - the run-ahead depth of the output channels in the documents
     - 6.2 minutes (372 s)
     - none, with CI at nice 5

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
       ECO on the routed database, the flow's final database and its GDS.
   * - ``make spare-route``, ``spare-gds``
     - The spare stage on the flow's final database in build/spare/flow/. It
       runs up to three rounds of placing the groups, routing the tie nets
       with every other net held, splicing their wires and checking each
       group's window with the router's checker, then extraction, fill and
       stream. Its final database and GDS are the block's.
   * - ``make report``
     - The flow's own final timing at SS and FF, one corner a session.
   * - ``make spare-report``, ``spare-report-bad``
     - The flow's timing before and after the spare stage at SS and FF. Its
       constraint check fails in ``spare-report-bad`` on a spare flop put on
       a clock leaf.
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
     - Everything from a clean checkout to the spare stage's GDS, then
       ``signoff run signoff/wave_packer.toml`` (into build/signoff_full/,
       options in ``SIGNOFF_ARGS``, ``-j 7`` by default) and every project
       check with its failing input (``make checks``). It fails at the end if
       any of them failed.
   * - ``make handoff``
     - The hand-off views in build/handoff/, from the spare stage's final
       database: the GDS, LEF abstract, netlist, SPEF, Liberty for each mode
       at SS, TT and FF, SDC for each mode, the pin and bump tables, the
       spare cell table and the static IR report at the peak workload with
       its drop map.
   * - ``make handoff-load``
     - The views, read once into OpenROAD and OpenSTA.
   * - ``make function``
     - Sign-off's lock, design, bench and mutants checks.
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
   * - ``make checks``
     - Every check below on the spare stage's final database and the
       sources, each with its failing input.
   * - ``make clock-tree``, ``scan-shift``, ``slvt``, ``close-latency``,
       ``check-floorplan``, ``fourstate``, ``clock-gates``, ``bumps``
     - The project's own checks of the clock tree plan, the scan chains, the
       SLVT share, the close latency, the floorplan and scan targets, the
       reset state, the tag group clock gates and the bump map. Each has a
       ``-bad`` target that shows it failing.
   * - ``make handshake-sweep``, ``handshake-sweep-bad``
     - The AHB register block alone in Icarus, swept over core periods of
       1.111, 1.112, 1.43 and 3.33 ns, 24 clock phases, core resets around
       every CONTROL, START, snapshot and status request, and AHB resets
       alone at the first three periods. It fails if a held word changes
       within a core period before a capture, a request raised before or
       during a core reset is captured after it, a START that meets a core
       reset starts a test, a request is copied twice, or a handshake hangs.
       Its failing input is the sources with the core reset repair taken
       back (tests/cases/core_reset_unmended.patch).
   * - ``make handshake-sweep-slow-ahb-reset``
     - The same sweep's AHB resets alone at a core period of 3.33 ns, which
       fail (a listed miss in signoff/pending). ``make checks`` runs it apart
       and fails if it passes while its row stands.
   * - ``make bench-unmended-bad``
     - The bench's core reset run on the sources with the core reset repair
       taken back, which must fail.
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
   * - ``make congestion``, ``routed-picture``, ``spare-picture``,
       ``picture``, ``paths RUN=rNN``
     - The congestion map, the routed, spare and placed layout pictures in
       build/picture/, and the worst path excerpts of the whole sign-off run
       in runs/.

Earlier releases
----------------

Releases 1.1 to 1.3 were made on the database of the release before them:
release 1.1 by a functional ECO (eco/), release 1.2 by the spare stage
(spare/) and release 1.3 by a metal-only change (eco/release_1_3/). Release
1.4 is a new layout from the RTL, which holds all of their changes, so these
stages no longer take part in the build or in CI. Their scripts, patches and
sign-off configurations (signoff/wave_packer_1_1.toml,
signoff/wave_packer_1_2.toml, signoff/wave_packer_1_3.toml) stay in the tree
as they ran, and they run from a checkout of commit 819cfba, whose
``make signoff`` builds releases 1.0 to 1.3 in turn and whose
``make signoff-releases`` signs off all four. The patches in eco/ apply to
that commit's sources, not to the current ones.

Weaknesses of the build
-----------------------

None of these has changed a result.

* The flow's synthesis makes its netlist and its SDC by one ORFS rule with
  two targets, so a parallel make ran Yosys twice into the same folder (seen
  in CI), and in run r15 two such runs stopped release 1.1's synthesis. The
  flow's make now runs one job at a time.
* The spare stage's targets depend on the flow's final database. Where that
  database is older than a flow script, as after a checkout of a later
  commit, make rebuilds the flow first. Run them right after
  ``make signoff``, or name the databases as made with ``-o``.
* With ``FLOW`` set to the spare stage's folder for the hand-off and check
  targets, make warns that the spare stage's rules replace the flow's for
  the routed and ECO stages.
* Sign-off runs with ``--record`` that end close together may each rewrite
  runs/signoff.csv and lose the other's rows. Only one run is started by
  ``make signoff``.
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
     - model tests, case files, the four-state and clock gate checks, the
       scan shift bench and the handshake sweep
   * - constraints/
     - SDC by mode
   * - flow/
     - synthesis settings and the Tcl stages
   * - eco/
     - release 1.1's patches, its functional ECO stage and the generator of
       its frozen table, run at commit 819cfba
   * - eco/release_1_3/
     - release 1.3's patches, change plan and metal-only stage, run at commit
       819cfba
   * - spare/
     - the spare stage: the mix, placement, tie routing, splice and check,
       and the timing report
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
