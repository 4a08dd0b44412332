Wave Packer Releases
====================

``wave_packer`` is released as a series of builds, each the build of one
commit that the installed ``signoff`` command has passed. Release 1.0 is the
design from RTL to GDS. Release 1.1 adds a register by an ECO on release
1.0's final database, and release 1.2 adds spare cells on release 1.1's final
database. Release 1.3 changes two register fields in metal alone, with the
spares of release 1.2. Release 1.4 repairs the crossing handshakes at a core
reset in the RTL and is a new layout from the RTL, which holds every earlier
change, with spare cells added as in release 1.2.

The stages of releases 1.1 to 1.3 run from a checkout of commit 819cfba,
whose ``make signoff`` builds releases 1.0 to 1.3 in turn. From release 1.4
on they take no part in the build, and their scripts, patches and sign-off
configurations stay in the tree as they ran.

Every run named here has a record of its own, listed in the table of runs.

Release 1.0
-----------

Release 1.0 is commit 68e0f0e, and the design is signed off. Run r09 cloned
that commit into an empty folder and ran
``make -j 8 signoff SIGNOFF_ARGS="-j 10 --record"``, synthesis included. Its
whole ``signoff run`` ended as follows::

    SIGNOFF PASS wave_packer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project check passed and caught its bad input. The release run,
``signoff run signoff/wave_packer.toml --release``, judged the same build once
it was complete, beside r09's own ``signoff run``. With signoff/pending empty,
it ended after 96 minutes as follows::

    SIGNOFF PASS wave_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check compared the locked limits, which r09's run had no copy of in
its clean folder, and each of its 22 recorded figures equals the value in
runs/signoff.csv that r09 wrote. The clean build is recorded in Run r09: make
signoff from a clean checkout, and the release run in the record Release 1.0.

Release 1.0 holds the specification with the clock tree plan and the measured
size by unit, the interface, the review table, the bump map and the
integration guide (doc/), the reference model, the RTL, the testbench (all
twelve runs pass, with throughput measured on every index pattern), and
constraints for the ``func`` and ``shift`` modes. The flow goes from synthesis
to GDS with scan, tie cells for every constant input, a clock tree with a
buffer for each memory, global and detailed routing with wire capacitance
fitted on extracted routes, fill ahead of routing, a timing ECO stage that
swaps threshold flavours without touching wires, and the hand-off views
(``make handoff``, each view loaded once by ``make handoff-load``). Run r09
built all of it from a clean checkout of commit 68e0f0e, synthesis included,
and ``make signoff`` gave SIGNOFF PASS with every project check passing. These
are the clock tree targets, the scan shift through all eight chains, the SLVT
share, and the floorplan, close latency, four-state, tag group clock gate and
bump map checks, each also seen failing on its bad input. The release run on
that build passed the release bars. The causes and fixes of the last misses
are recorded in Run r08: tie cells, memory clock buffers and estimate
correlation.

RTL freeze was declared at commit 869ef4f, and the RTL has not changed since.
The outline was frozen with it. A later change to rtl/ must name the report,
review case or failing test that calls for it in its commit message.

Later commits change records and documents, and commit 8d148b2 changes the
bench and CI only, neither of which ``make signoff`` builds the database from.
The bench calls each test in a process of its own, with the same output from
every run on the RTL and on the netlists (run r10). CI's global placement
stops at its own overflow target, and flow/place.tcl without it gives the
release's placement exactly. ``make signoff`` now also runs the bump map
check's good run. Run r13 built release 1.0 again in a clean clone, with a
final DEF identical to r10's, and its release run passed again.

Figures
~~~~~~~

Figures are from run r09 at commit 68e0f0e unless another run is named. Every
flow figure of r09 is the same as in run r08, whose final database r09
reproduced from the sources.

.. list-table::
   :header-rows: 1
   :widths: 20 22 44 14

   * - target
     - limit
     - measured
     - run
   * - throughput, all-unique stream
     - at least 2.0 triangles per cycle
     - 2.001
     - r09 sign-off bench
   * - throughput, each index pattern
     - at least 2.0 triangles per cycle
     - 2.003 for unique, pool, strip, fan, degenerate and mixed
       (``+test=reuse``)
     - r09 sign-off bench
   * - close latency
     - at most 10 core cycles
     - 8 (``make close-latency``)
     - r09 sign-off bench
   * - placed cells
     - about 48,000 (the statement of work's estimate)
     - 55,853 logic cells, of which 374 tie cells, and 59,799 instances with
       taps, at TAG_DEPTH 32, the smallest allowed depth. After synthesis
       55,007 cells, broken down by unit in the specification's section
       Sizing (above the estimate).
     - r09
   * - outline
     - 1.3 times as tall as wide, 48% starting utilization, die area at most
       19,072 um2
     - 121.12 x 157.46 um (19,071.6 um2), 48.0%, frozen at RTL freeze
     - r09 floorplan
   * - setup at SS, 5% OCV, 33 ps uncertainty
     - 0
     - +9.5 ps in ``func`` after the ECO's one threshold swap (-9.2 ps on one
       endpoint of the routed database before it, with the flow's own
       extraction)
     - r09 sign-off
   * - hold at SS and FF
     - 0
     - +7.8 ps at FF, +19.5 ps at SS, both modes
     - r09 sign-off
   * - clock tree plan
     - insertion and skew targets of the specification
     - ``core_clk`` 293.1 ps and 53.0 ps skew at SS, 168.8 ps and 44.2 ps at
       FF. Memory clock pins 4.7 to 42.3 ps from the mean at SS. ``ahb_clk``
       194.1 ps and 10.5 ps at SS (``make clock-tree``, final database).
     - r09
   * - clock pin slew at TT
     - at most 60 ps
     - 19.2 ps on register clock pins, none over
     - r09 sign-off
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - all 13 items pass in both modes at SS, TT and FF
     - r09 sign-off
   * - SLVT share
     - at most 32%
     - 0.67% (375 of 55,853 logic cells, final database)
     - r09
   * - signal layers
     - M1 to M7, M8 and M9 power only
     - held by the floorplan check and by sign-off's routing layer limits
     - r09
   * - scan
     - eight chains, balanced within each clock
     - 760 or 761 core flops a chain, 372 AHB flops. Every chain shifts
       (``make scan-shift``, final database).
     - r09
   * - static IR drop
     - 3% at 1.25 times peak power
     - 1.93% on VDD (13.5 mV, at a memory of the east column) and 1.45% on
       VSS at the workload's 41.6 mW, against 2.4% there. This is an
       estimate, since the memories' power is the specification's 1.2 mW
       each on an abstract model, and sign-off counts 16.15 mW for the twelve
       with the model's leakage and pin switching (r10 power run).
     - r09 sign-off
   * - DRC, LVS
     - no class of error beyond a stock block's
     - no error beyond the stock classes in the 42 of 208 windows drawn, LVS
       clean
     - r09 sign-off
   * - coverage
     - 90% of lines and branches
     - 100% of lines, 99.1% of branches
     - r09 sign-off
   * - mutants
     - sign-off's bars
     - 30 of 30 and 19 of 20 caught. The survivor
       (``u_reuse_lookup.pair_valid`` stuck at 1 in the tag group gate
       enables) is caught by ``make clock-gates``.
     - r09 sign-off

Open items
~~~~~~~~~~

None of these fails a check.

* The routed database misses setup by 9.2 ps on one path before the ECO (the
  fanout tree of ``u_allocate.vert_count[3]`` on M2 and M3, whose capacitance
  the estimates still read low), and the ECO closes it with one threshold
  swap.
* Skew of ``core_clk`` at SS is 53.0 ps against the plan's 55 ps.
* The placed design holds 55,853 logic cells against the estimated 48,000, at
  the smallest allowed tag depth. The specification's section Sizing gives
  the measured figure by unit.
* The tag group gate mutant is caught only by the project's own
  ``make clock-gates``, because sign-off's bench may not look inside the
  design. Sign-off counts it as the one survivor of 20 control mutants, within
  its bar.

Release 1.1
-----------

Release 1.1 adds the read-only register TRIANGLE_STALL_CYCLES at 0x044 and
reads 0x02 in ID.VERSION. It is made as an ECO on release 1.0's final
database, and release 1.0's RTL, constraints and flow scripts stay as they
are. The change is a set of patches in eco/ that make applies to a copy of the
sources, and eco/functional_eco.tcl brings the new registers and the new read
path to ``ahb_hrdata`` into the routed database. Release 1.1 has a sign-off
configuration of its own, signoff/wave_packer_1_1.toml, with the same locked
limits, a ``[frozen]`` table against release 1.0's final database, and goals
for the size of the change and for the new counter's bench run.

Release 1.1 is commit 20c5abc, and it is signed off. Run r13 built both
releases in an empty folder. Release 1.0 was built from commit e1baf3e, and
then, moved to 20c5abc (which changes none of release 1.0's flow inputs),
release 1.1 by ``make -j 8 signoff SIGNOFF_ARGS="-j 7 --release"``. Both
sign-off runs applied the release bars and ended with signoff/pending empty::

    SIGNOFF PASS wave_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wave_packer_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed on both releases and caught its bad input on
release 1.0. Release 1.0's layout and release 1.1's ECO came out identical to
runs r10 and r12, and every recorded figure of both equals runs/signoff.csv.
The record is Run r13: both releases from a clean checkout, and their release
runs.

Run r12 made the ECO on the final database of run r10, a rebuild of release
1.0 with r09's figures. It added 1,116 cells (97 scan flops, 975 cells of the
new cones, 9 scan enable buffers and 35 hold buffers), swept the 552 cells of
the old read path, moved and resized no old cell, and routed 2,300 nets again
with 0 violations. Its ``signoff run`` of signoff/wave_packer_1_1.toml with
``--record`` ended as follows, and ``make checks-1.1`` passed every project
check on it::

    SIGNOFF PASS wave_packer_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first ECO run, r11, had left 72 scan enable pins over the slew limit and
the core scan chains two flops apart. The ECO of r12 gives the new flops scan
enable buffers of their own and balances the chains.

Figures
~~~~~~~

These figures change from release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - release 1.0 (r09)
     - release 1.1 (r12)
   * - setup at SS
     - +9.5 ps
     - +7.9 ps, after 6 threshold swaps on new cells
   * - hold at SS and FF
     - +7.8 ps at FF
     - +6.0 ps at FF, +16.5 ps at SS
   * - SLVT share
     - 0.67%
     - 0.69%
   * - scan
     - 760 or 761 core flops a chain, 372 AHB
     - 769 or 770 core flops a chain, 404 AHB
   * - ``ahb_clk`` insertion and skew at SS
     - 194.1 ps, 10.5 ps
     - 200.2 ps, 9.3 ps
   * - ``core_clk`` insertion and skew at SS
     - 293.1 ps, 53.0 ps
     - 293.1 ps, 52.9 ps
   * - cell area, sign-off
     - 7,602.1 um2
     - 7,675.9 um2
   * - power at the workload
     - 41.63 mW
     - 41.66 mW
   * - static IR drop, sign-off (an estimate)
     - 1.93% VDD, 1.45% VSS
     - 1.93% VDD, 1.45% VSS
   * - static IR drop, hand-off report (an estimate)
     - 1.87% VDD, 1.40% VSS at 42.65 mW (r10)
     - 1.88% VDD, 1.40% VSS at 42.73 mW
   * - LEF abstract, pin and bump tables
     -
     - byte-identical to release 1.0's

Release 1.0's bench cannot pass unchanged on release 1.1, since each of its
tests reads ID at start-up and expects VERSION 0x01.
``make bench-1.0-on-1.1`` runs it through sign-off's bench and gate
simulation on release 1.1's RTL and netlists. All 12 RTL runs and all 24
netlist runs fail at that check (r12), and the run stands as a listed miss.
Release 1.1's bench keeps release 1.0's tests and changes only the version,
the unmapped list and the counter loops, as the amended interface does.

Open items
~~~~~~~~~~

None of these fails a check.

* Release 1.0's bench cannot pass unchanged on release 1.1, because each of
  its tests expects ID.VERSION 0x01 (``make bench-1.0-on-1.1``, a listed
  miss).
* The ECO's 35 hold buffers keep the repair's own names rather than the ECO's
  prefix.
* The failing inputs of the project's checks run on release 1.0 only, with
  the same scripts as on release 1.1.
* Release 1.0's build in run r13 came from commit e1baf3e and its sign-off
  from commit 20c5abc in the same clone. No release 1.0 flow input differs
  between the two, but ``make signoff`` did not run in one piece from
  20c5abc. Run r16 built releases 1.0 and 1.1 again in one piece from commit
  b501430, and run r17 signed both off on that build with ``--record``, not
  with ``--release``.

Release 1.2
-----------

Release 1.2 is release 1.1 with spare cells, so that a change after tape-out
can be made in the metal layers alone. It has 77 groups of 14 spares (two
inverters, a buffer, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, the
chains' scan flop, a tie-high and a tie-low cell). Each input is held low by
one of its group's two tie cells. The spares are placed by a stage of their
own on release 1.1's final database (spare/), and the tie wires are routed
while every other net is held and then spliced into the database. Release 1.2
has its own sign-off configuration, signoff/wave_packer_1_2.toml, with a
``[frozen]`` table against release 1.1's final database and goals for the
spares and the tie nets. The Wave Packer Design Specification, section Spare
cells, gives the mix and its reasons, and the Wave Packer Integration Guide,
section Spare cells, tells you how a later change uses the spares.

Release 1.2 is commit b501430, and it is signed off. Run r16 cloned that
commit into an empty folder and ran
``make -j 8 signoff SIGNOFF_ARGS="-j 7 --record"`` in 4 h 31 min. It built
release 1.0, release 1.1 and release 1.2 (GDS at 3 h 48 min), gave SIGNOFF
PASS on release 1.2 (29 passed, with routing, DRC, LVS, ``frozen`` and the
goals among them) and passed every project check with its failing input. The
release run with ``--release`` on that build passed (SIGNOFF PASS, 30 passed,
with its record check against release 1.2's rows in runs/signoff.csv among
them). Later commits (2e6a583 and the documents) change nothing that
``make signoff`` builds.

Run r17 made release 1.2's hand-off views and its timing report on the same
clean build, moved to commit b9a1380. It then signed off all three releases
one after another with ``make signoff-releases SIGNOFF_ARGS="-j 7 --record"``,
with SIGNOFF PASS on each, every project check of each release passing, and
every release's rows still in runs/signoff.csv, unchanged. Its SLVT check had
counted the spares among the logic cells. Commit 1929343 counts them apart
and adds a failing input in which only the spares take the share over 32%,
and ``make checks-1.2`` at commit 41d4df5 passed again on the same build.

Two runs failed before it:

* Run r14 (commits 463cf3e and 07d214b) failed sign-off's routing, DRC and LVS
  checks on shorts and spacing faults between the spare scan flops or the tie
  wires and existing wires.
* Run r15 (commit 9fd1c23) barred the scan flop from sites under other nets'
  M2, which ended the shorts, but its stage stopped after three rounds with
  14 corner spacing markers at tie wires.

Run r16 found the cause. The router keeps corner spacing to obstructions but
not to the special wiring that holds the other nets. The routing session now
adds the held shapes within 0.6 um of the tie nets' route guides again as
obstructions (commit 42bda5c). The stage's check counts a marker at a spare
only if the router's checker reports it again in a 2 um box around it, since
the checker reports false markers on the edges of its 3.99 um tiles (commit
b501430). The commit after it (2e6a583) gives ``make spare-report`` a
constraint check that allows the spare flops' tied clock pins, and it changes
nothing that ``make signoff`` builds.

Figures
~~~~~~~

These are the sign-off figures of run r16's clean checkout beside release
1.1's.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - target
     - release 1.1 (r13)
     - release 1.2 (r16)
   * - setup in ``func`` at SS, TT, FF
     - +7.9, +166.6, +228.5 ps
     - +7.8, +166.6, +228.6 ps
   * - hold in ``func`` at SS, TT, FF
     - +16.5, +11.7, +6.0 ps
     - +16.6, +11.7, +6.1 ps
   * - ``core_clk`` skew at SS
     - 52.9 ps
     - 52.9 ps
   * - cell area, sign-off
     - 7,675.9 um2
     - 7,808.3 um2
   * - wire length
     - 461,500 um
     - 463,397 um
   * - power at the workload (an estimate)
     - 41.66 mW
     - 41.67 mW
   * - static IR drop (an estimate)
     - 1.93% VDD
     - 1.93% VDD
   * - SLVT share
     - 0.69% of 56,417 logic cells
     - 0.69% of the same 56,417 logic cells, and 0.68% with the 1,232 spares
       and tie cells, none of which is SLVT (``make slvt``, run r17)
   * - ``frozen``
     - \-
     - 1,078 cells added, none moved, resized or removed, 154 nets rerouted
       (the tie nets)
   * - spares
     - none
     - 1,078 spares and 154 tie cells in 77 groups, counted apart from the
       56,417 logic cells. The farthest logic cell is 14.78 um from a complete
       group (``make spares``).

.. figure:: images/spares_r16.png
   :alt: Spare groups of run r16

   Run r16's clean checkout of commit b501430, the spare stage's first round.
   The whole die is drawn with the logic cells grey and the stage's spares
   and tie cells red, each group's box and number drawn over them
   (scripts/layout_picture.py with ``style=spares``, as
   ``make spare-picture`` runs it, on the final DEF). In about a third of the
   groups the scan flop stands far from the other spares, up to about 40 um,
   where the M2 bar found its nearest free site, and in some the other spares
   spread over 20 um or more where free sites are few.

.. figure:: images/spares_detail_r16.png
   :alt: Close-up of the spare groups of run r16

   A close-up of the same picture.

Open items
~~~~~~~~~~

None of these fails a check.

* The scan flop of some groups stands up to about 40 um from the group's
  other spares, and in some groups the other spares spread over 20 um or
  more. The spread check measures to the group's centre, so it passes
  (14.78 um against the 15 um reach in run r16), but a later change that
  needs a flop may find it farther than 15 um away.
* The stage's tie check leaves out markers at a spare that the router's
  checker does not report again in a 2 um box around them, on the reasoning
  that the checker reports false markers on its tile edges (seven routing
  cells, found by trial in run r16). Sign-off's routing and DRC checks are the
  judges of the spliced wires.
* The markers between existing nets in the stage's group windows were not
  read one by one. Run r17 checked every marker of the clean build's tie
  check again in a 2 um box around it (``make spare-markers``), and none of
  the 610 came back (591 between existing nets, 19 at spares). All of them
  are therefore taken as tile edge markers. That rests on the checker finding
  a real marker in the small box, which sign-off's DRC check backs.

Release 1.3
-----------

Release 1.3 reads 0x03 in ID.VERSION and adds STATUS bit 3,
MEMORY_TEST_BUSY, which reads 1 exactly when BIST_STATUS.WAITING or
RUNNING would. The change is made in the metal layers alone, on release
1.2's final database, with seven spares of group ``spare_g74`` and new
wires on M2 to M7: no cell is added, removed, moved or resized, and the
fill stays as it was. Its RTL is release 1.1's with
``eco/release_1_3/rtl.patch``, and its bench release 1.2's with
``eco/release_1_3/bench.patch``; the netlist change was derived from the
netlist, and ``eco/release_1_3/plan.csv`` gives it pin by pin. Release 1.3
has its own sign-off configuration, signoff/wave_packer_1_3.toml, whose
``[frozen]`` table keeps ``base_layers``, ``placement``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against release
1.2's final database, and the layers M1, V7, M8, V8 and M9. Run r18 gives
the change plan, the stage's lines and the figures below.

Release 1.3 is not signed off. Run r18 built it from a clean checkout of
commit 159aaf6 (GDS after 3 h 42 min) and ran ``make signoff`` on that
build at commit ee9b766: SIGNOFF OPEN with 27 checks passed, ``frozen``
open on layer M1 alone, and every project check of ``make checks-1.3``
passed with its failing input. The release run with ``--release`` on that build gave
SIGNOFF FAIL on the same item alone, with 28 checks passed. Layer M1 cannot be kept by a
change with spares on this kit: every new connection to a cell pin lands a
V1 via whose lower enclosure is a routing shape on M1. ``base_layers``,
which proves the change metal-only, passed with 0 changes, and ``make
m1-change-1.3`` shows that every M1 shape that changed lies on a plan net
inside a cell on that net.

Figures
~~~~~~~

These are the sign-off figures of run r18's clean build beside release
1.2's (run r16).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - target
     - release 1.2 (r16)
     - release 1.3 (r18)
   * - setup in ``func`` at SS, TT, FF
     - +7.8, +166.6, +228.6 ps
     - +7.5, +166.6, +228.6 ps
   * - hold in ``func`` at SS, TT, FF
     - +16.6, +11.7, +6.1 ps
     - +16.6, +11.7, +6.7 ps
   * - changed paths (to ``ahb_hrdata[0]`` and ``[3]``, ``make report-1.3``)
     - \-
     - at least +579.3 ps of setup at SS and +96.9 ps of hold at FF
   * - ``core_clk`` skew at SS
     - 52.9 ps
     - 52.9 ps
   * - cell area, sign-off
     - 7,808.3 um2
     - 7,808.3 um2
   * - wire length
     - 463,397 um
     - 463,506 um
   * - power at the workload (an estimate)
     - 41.67 mW
     - 41.67 mW
   * - static IR drop (an estimate)
     - 1.93% VDD
     - 1.93% VDD
   * - ``frozen`` against release 1.2
     - \-
     - ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, ``clock_tree`` and layers V7, M8, V8, M9 with 0 changes;
       layer M1 with 16 changes (pending); no cell added, removed, moved or
       resized; 17 nets rerouted, against a goal of 17
   * - spares
     - 1,078 free in 77 complete groups; farthest logic cell 14.78 um from a
       complete group
     - 1,071 free, 7 used; 76 complete groups; 333 logic cells beyond 15 um
       of a complete group, the farthest 22.04 um (``make spares-1.3``)

.. figure:: images/change_1.3_r18.png
   :alt: The change area of release 1.3

   Run r18's clean build, the final DEF from (42, 138) to (66, 158) um
   (``make pictures-1.3``): the used spares red and labelled, the two
   output buffers blue, the other spares framed orange; wires of the new
   nets red, of the plan's existing nets blue.

Open items
~~~~~~~~~~

* Release 1.3 is not signed off: ``frozen`` fails on layer M1, which the
  release's requirement asks to keep. Its row in signoff/pending stands at
  commit 819cfba, with release 1.3's configuration, and left the list with
  release 1.4. Every new connection to a cell pin
  lands a V1 via whose lower enclosure is a routing shape on M1, and every
  cell pin of ASAP7 is on M1, so no change with spares can keep M1. The item
  stands in signoff/pending with that reason. ``make m1-change-1.3`` shows
  that each M1 shape that changed lies on a plan net inside a cell on that
  net.
* The change used up the spare coverage around ``spare_g74``: 333 logic
  cells have no complete group within 15 um (runs/r18_uncovered_cells.csv).
* The change check leaves out four markers on ``_000898_`` that the router's
  checker does not report again in a 2 um box; sign-off's routing and DRC
  checks pass.
* The bench's reset cases for MEMORY_TEST_BUSY use one clock ratio and one
  alignment each.

Release 1.4
-----------

Release 1.4 repairs what a core reset does to the crossing handshakes of the
AHB registers. A START whose write completes after ``core_rst_n`` falls is
now aborted if it completes less than 1 ``core_clk`` plus 3 ``ahb_clk``
cycles after the fall or before CONTROL_APPLIED then reads 1. The first waves
after a core reset run the value that CONTROL holds when the AHB side resends
it, and no CONTROL, snapshot or status request is taken twice across a core
reset.
ID.VERSION reads 0x04. The Wave Packer Interface, sections Core reset and
Requests that meet, and the Wave Packer Design Specification, section
Clocking, give the rules.

The repair changes the RTL, so release 1.4 is a new layout: the sources now
hold release 1.1's and release 1.3's changes as well, and the flow builds
them from synthesis to its final database, on which the spare stage of
release 1.2 places its 77 groups. The signed-off database is the spare
stage's, and signoff/wave_packer.toml judges it with the locked limits.

Run r19 built release 1.4 in the working checkout, from an empty build
folder and from sources equal to commit 869578b, and ran ``make signoff
SIGNOFF_ARGS="-j 7 --record"`` on that build. Its ``signoff run`` ended::

    SIGNOFF PASS wave_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check of ``make checks`` passed and caught its failing input,
and the sweep's AHB resets alone at a core period of 3.33 ns failed, as
listed in signoff/pending. The release run, ``signoff run
signoff/wave_packer.toml --release``, on the same build ended::

    SIGNOFF PASS wave_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its record check equal to the 31 rows that the ``--record`` run wrote to
runs/signoff.csv. Release 1.4 is signed off. The figures are in the README and in the record
of run r19.

Run r20 then ran ``make signoff SIGNOFF_ARGS="-j 7 --record"`` in a clean
clone of commit 8097a0a, whose build sources equal 869578b's. It gave
SIGNOFF PASS with every sign-off figure equal to r19's, every project check
passed, and the release run on that build gave SIGNOFF PASS with its record
check at 31 of 31.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - release 1.2 (r16)
     - release 1.4 (r19)
   * - setup in ``func`` at SS, TT, FF
     - +7.8, +166.6, +228.6 ps
     - +2.4, +172.7, +238.8 ps
   * - hold in ``func`` at SS, TT, FF
     - +16.6, +11.7, +6.1 ps
     - +21.2, +15.2, +8.6 ps
   * - ``core_clk`` skew at SS
     - 52.9 ps
     - 45.6 ps
   * - logic cells (``make slvt``)
     - 56,417
     - 56,773
   * - cell area, sign-off
     - 7,808.3 um2
     - 7,876.9 um2
   * - wire length
     - 463,397 um
     - 464,143 um
   * - power at the workload (an estimate)
     - 41.67 mW
     - 42.06 mW
   * - static IR drop (an estimate)
     - 1.93% VDD
     - 1.93% VDD
   * - spares
     - 1,078 in 77 complete groups, farthest logic cell 14.78 um
     - 1,078 in 77 complete groups, farthest logic cell 14.30 um

Open items
~~~~~~~~~~

* An AHB reset alone is safe for the CONTROL handshake only while the
  ``core_clk`` period is below about 1.6 ns. At 3.33 ns the sweep sees the
  core capture a request cut short by the reset 0.119 ns after the AHB side
  reloads the held copy. The fault predates release 1.4 and was not repaired.
* A read of CONTROL_APPLIED that ends less than 1 ``core_clk`` plus
  3 ``ahb_clk`` cycles after ``core_rst_n`` falls can still return the 1 from
  before the reset, so a START written after it is aborted. The bound is
  derived in the Wave Packer Design Specification, section Crossing delays,
  and no committed test checks it.
* No committed test holds one output channel and counts the whole waves that
  the other sends. The depth of two waves is derived in the Wave Packer Design
  Specification, section Stall rule and wave count.
* Setup at SS meets by 2.4 ps.

