Run r20: release 1.4 from a clean clone
=======================================

Run r19 built release 1.4 in the working checkout, so ``make signoff`` had
not yet run from a clean clone of a commit. Run r20 cloned commit 8097a0a
into a new folder with no build folder and ran
``make signoff SIGNOFF_ARGS="-j 7 --record"`` there, on the same machine,
with the same thread counts as r19 (4 threads for each stage, 12 for
detailed routing and the ECO, 8 for the spare stage's tie routing). The
sources and scripts that make builds from are those of 869578b, from which
r19 was built. The commits between them change documents, runs/ and the
hand-off's dump converter.

What it gave
------------

The run began at 09:10 on 2026-12-24 and ``make signoff`` exited 0 at
11:28. The machine ran nothing else, so it took 2 h 18 min against r19's
2 h 47 min.

.. list-table::
   :header-rows: 1

   * - stage
     - finished at
   * - synthesis (55,205 cells), scan chains
     - 09:14
   * - global and detailed placement
     - 09:27
   * - clock tree
     - 09:34
   * - global routing (0 overflow)
     - 09:51
   * - detailed routing (0 violations), extraction, the flow's timing ECO
     - 10:26
   * - spare stage, round 1: 16 router violations at the tie nets, as in r19
     -
   * - spare stage, round 2 with their 16 boxes avoided: 0 violations, tie check PASS
     - 11:00
   * - ``signoff run`` with ``--record``: SIGNOFF PASS
     - 11:17
   * - ``make checks``: every check passed and caught its failing input
     - 11:28

The flow's final DEF is the same text as r19's, and the synthesized netlist
differs only in the source paths of its attributes. Global routing gave the
same wire length (565,243 um) and the same figures. The one difference seen
in the logs is the clock tree stage's legalizer, which mirrored 17,058
instances against r19's 17,057, with a half-perimeter wire length 0.1 um
longer, and which later stages removed. The tie check left out the same
marker as in r19, between ``_028717_`` and ``spare_g29_tie_net_1`` at
(35.91, 58.02) um.

Sign-off
--------

::

    SIGNOFF PASS wave_packer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every value on the run's ``figures:`` line equals r19's, and the
``--record`` run rewrote runs/signoff.csv with the same 29 figures that r19
wrote, so the file did not change. In the clone's folder the lock check
found no locked limits to compare and reported itself not applicable. Run
from the working checkout on the same commit,
``signoff run signoff/wave_packer.toml --only lock`` passed 2 of 2 items.

.. list-table::
   :header-rows: 1

   * - figure
     - r19, working checkout
     - r20, clean clone
   * - setup, hold in ``func`` (sign-off)
     - +2.4 ps at SS, +8.6 ps at FF
     - +2.4 ps at SS, +8.6 ps at FF
   * - ``core_clk`` insertion and skew at SS
     - 292.3 ps, 45.6 ps
     - 292.3 ps, 45.6 ps
   * - cell area, wire length (sign-off)
     - 7,876.9 um2, 4.6414e+05 um
     - 7,876.9 um2, 4.6414e+05 um
   * - power at the workload (an estimate)
     - 42.065 mW
     - 42.065 mW
   * - logic cells, SLVT (``make slvt``)
     - 56,773, 1.17%
     - 56,773, 1.17%
   * - scan chains (``make scan-shift``)
     - 5,794 flops on 8 chains
     - 5,794 flops on 8 chains
   * - bench throughput, all-unique stream
     - 2.001
     - 2.001

``make checks`` ran the floorplan, clock tree, scan shift, SLVT, spare
spread, spare tie and bump checks on the spare stage's final database, and
the four-state, close latency, clock gate, handshake sweep and unmended
bench checks, each with its failing input. The sweep's AHB resets alone at
3.33 ns failed, as listed in signoff/pending, and the bump files equal the
committed ones.

The release run, ``signoff run signoff/wave_packer.toml --release -j 7``, on
the clone's build from 11:48 to 12:06::

    SIGNOFF PASS wave_packer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check found all 31 items equal to the committed rows. Release 1.4
is signed off from a clean clone.

Not run
-------

* ``make handoff`` on the clone's build. The views of run r19 come from the
  same final database text.
* The lock check inside the clone, as said above.
