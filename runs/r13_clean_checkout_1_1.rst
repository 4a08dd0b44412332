Run r13: both releases from a clean checkout, and their release runs
====================================================================

Run r13 builds release 1.0 and release 1.1 from committed files in an empty
folder and judges both with the release bars. The clone sits beside a copy of
the locked limits, so that the lock check compares them.

How it ran
----------

The run had two steps in one clone, because release 1.0's build takes most of
three hours and release 1.1's ECO stage was still being corrected while it ran:

#. Commit e1baf3e was cloned into an empty folder, and
   ``make -j 8 gds handoff build/views/fakeregfile_32x46.lib`` built release
   1.0 from its sources, synthesis included, with release 1.0's hand-off views
   (``handoff`` named only release 1.0's views at that commit). It took 2 h 43
   min, with run r12 and a CI rehearsal on the same machine.
#. The clone was then moved to commit 20c5abc (``git pull --ff-only``), and
   ``make -j 8 signoff SIGNOFF_ARGS="-j 7 --release"`` built release 1.1 (the
   patched sources, their synthesis, the ECO on the clone's own release 1.0
   database, its GDS and hand-off views), ran both sign-off runs with the
   release bars, release 1.0's as soon as its views were made and release
   1.1's once its ECO was done, and then every project check.

Between the two commits only these files changed: the Makefile (``handoff``
naming both releases, ``function-1.1``, ``handoff-load-1.1``,
``bench-1.0-on-1.1``, the ``-o`` of the release 1.1 rules and the IR rule's
dependence on the dump converter), ``eco/functional_eco.tcl`` (one sort
option), ``scripts/ir_vcd_pins.py``, signoff/pending (emptied),
runs/signoff.csv (release 1.1's rows of run r12), and records and the README.
None of release 1.0's flow inputs changed, so make kept the first step's
release 1.0 database and rebuilt only the IR report, whose converter changed.

Release 1.0
-----------

Stage figures of the first step, from the flow's own logs (times from the
start of synthesis, about 22:35 on the clone's clock):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - finished at
   * - synthesis (55,019 instances)
     -
     -
     - 7 min
   * - detailed placement
     - -3.6
     - +16.8
     - 34 min
   * - clock tree, estimates
     - +0.1
     - +8.5
     - 52 min
   * - global routing, estimates
     - +10.4
     - +10.0
     - 1 h 20 min
   * - detailed routing (0 violations)
     - -9.2
     - +7.8
     - 2 h 28 min
   * - ECO, one threshold swap, extracted
     - +9.5
     - +7.8
     - 2 h 31 min
   * - GDS and hand-off views
     -
     -
     - 2 h 43 min

These are r09's figures at every stage. The IR report, written again in the
second step with the changed dump converter, gives r10's figures: 42.65 mW at
TT, 1.87% on VDD and 1.40% on VSS (an estimate).

The final DEF is identical to run r10's apart from its header, so the clone
rebuilt release 1.0's layout exactly (r10 had reproduced r09's, which is the
released build).

Release 1.0's release run, ``signoff run signoff/wave_packer.toml -j 7
--release``, started once release 1.0's views were made and ran beside release
1.1's ECO. It took 42 minutes and ended::

    SIGNOFF PASS wave_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared both locked files (2 of 2), the record check found all
24 figures equal to runs/signoff.csv within its tolerances (setup +9.5 ps, hold
+7.8 ps, 55,007 synthesized cells, 7,602.1 um2, 41.63 mW and the bench
figures), and the goals passed. signoff/pending was empty.

Release 1.1
-----------

The ECO ran on the clone's own release 1.0 database, with the patched netlist
synthesized in the clone. Its lines are those of run r12, figure for figure
(1,116 cells added, 552 swept, 9 scan enable buffers, 0 router violations,
setup from -58.9 ps to +7.9 ps with 6 threshold swaps, hold +6.0 ps), and its
final DEF is identical to r12's apart from the header. The LEF abstract, the
pin table and the bump table are identical to r12's, and so to release 1.0's.

Release 1.1's release run, ``signoff run signoff/wave_packer_1_1.toml -j 7
--release``, started once release 1.1's hand-off views were made. It took 35
minutes and ended::

    SIGNOFF PASS wave_packer_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the locked limits, the record check found all 25
figures equal to the rows that run r12 wrote, the frozen check passed with the
same figures as r12 (1,116 cells added, 552 removed, 0 resized, 0 moved, 2,300
nets rerouted, and no exception that matches no change), and all eight goals
passed, the change's own three among them. Sign-off's slack in ``func`` at
each corner, beside release 1.0's from its release run:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.0 setup
     - release 1.1 setup
     - release 1.0 hold
     - release 1.1 hold
   * - SS
     - +9.5 ps
     - +7.9 ps
     - +19.5 ps
     - +16.5 ps
   * - TT
     - +166.4 ps
     - +166.6 ps
     - +14.0 ps
     - +11.7 ps
   * - FF
     - +228.6 ps
     - +228.5 ps
     - +7.8 ps
     - +6.0 ps

``shift`` gives the same hold figures and over 5.7 ns of setup in both
releases.

Project checks
--------------

After both runs, ``make signoff`` ran the project's own checks and exited 0.
Every check passed, and on release 1.0 each was also run on its bad input and
caught it:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - floorplan and scan targets
     - all items; chains 760 or 761 and 372
     - all items; chains 769 or 770 and 404
   * - clock tree plan at SS and FF
     - ``core_clk`` skew 53.0 ps at SS
     - ``core_clk`` skew 52.9 ps at SS
   * - scan shift
     - 5,695 flops through 8 chains
     - 5,792 flops through 8 chains
   * - SLVT share
     - 0.67%
     - 0.69%
   * - close latency
     - 8 cycles
     - 8 cycles
   * - four-state, tag group clock gates
     - pass
     - pass
   * - bump map
     - 6 bumps, 126 feed points
     - 6 bumps, 126 feed points; page and feed points equal the committed ones

The second step took 2 h 13 min, so the whole run took just under five hours
of machine time.

Not checked
-----------

* ``make signoff`` did not run in one piece from one commit. Release 1.0 was
  built at e1baf3e and judged at 20c5abc in the same clone, and the files that
  changed between them are listed above.
* Release 1.0's unchanged bench fails on release 1.1 at its ID check, as the
  amended interface requires (run r12, ``make bench-1.0-on-1.1``).
* The failing inputs of the project's checks ran on release 1.0 only.
* DRC ran on 42 of the die's 208 windows in each release, as sign-off draws
  them; power, IR drop and the memories' timing are estimates on the abstract
  memory model.
