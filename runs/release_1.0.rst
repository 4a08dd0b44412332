Release 1.0
===========

Release 1.0 of ``wave_packer`` is commit 68e0f0e, built from a clean checkout by
run r09. The release run applied sign-off's release bars to that build::

    signoff run signoff/wave_packer.toml --release -j 6 --out build/signoff_release

It started once ``make signoff`` had built the GDS, the hand-off views and the
memory's run-time Liberty, and ran beside that target's own ``signoff run`` on
the same files. The locked limits were placed beside the clean folder for this
run, so that its lock check compared them. signoff/pending was empty. It took
96 minutes and ended::

    SIGNOFF PASS wave_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

The record check compares the run's main figures with runs/signoff.csv, which
r09's ``signoff run`` wrote with ``--record``.

Its record check passed all 24 items: no figure was missing from the file or
unmeasured, and each of the 22 figures equals its recorded value. Its goals
passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - runs/signoff.csv
     - allowed difference
   * - setup_slack_ns
     - 0.009472
     - 0.009472
     - 0.0222
   * - hold_slack_ns
     - 0.007786
     - 0.007786
     - 0.0222
   * - power_mw
     - 41.63
     - 41.63
     - 0.833
   * - wire_length_um
     - 452,380
     - 452,380
     - 9,050
   * - synth_cells
     - 55,007
     - 55,007
     - 1,100
   * - cell_area_um2
     - 7,602.1
     - 7,602.1
     - 152
   * - die_area_um2 (goal at most 19,072)
     - 19,072
     - 19,072
     - 381
   * - timed_endpoints
     - 25,632
     - 25,632
     - 513
   * - bench_triangles_per_cycle (goal at least 2.0)
     - 2.001
     - 2.001
     - 0.04
   * - bench_triangles_per_cycle for each of the six patterns
     - 2.003
     - 2.003
     - 0.0401
   * - bench_close_latency_cycles (goal at most 10)
     - 8
     - 8
     - 0.16
   * - bench_cycles
     - 2,399
     - 2,399
     - 48
   * - exceptions and excepted_endpoints
     - 9 and 3,904
     - 9 and 3,904
     - 0.02

Against r09's own run, the release run also passed the lock check (2 of 2) and
the record check, which r09 had not applicable, so it passed 29 checks against
27.

Not judged
----------

Sign-off's notes on this run are the same as on r09's: the memories are black
boxes timed from a typical-only model, so timing through them, power and IR
drop are estimates; DRC ran on 42 of the die's 208 windows; the equivalence and
RTL checks compare with ``scan_en`` at 0; crossings are judged by structure
only; and one control mutant survives (``u_reuse_lookup.pair_valid`` stuck at
1), which ``make clock-gates`` catches.
