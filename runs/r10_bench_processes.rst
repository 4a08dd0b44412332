Run r10: release 1.0 rebuilt, the bench in processes, macro power
=================================================================

Verilator inlined every test task of the bench's main ``initial`` block into
one function of about 134,000 lines of C++, whose build took 22 minutes at 4
jobs and held CI's bench, mutants and coverage at about 25 minutes. The main
``case`` of the bench now calls each test inside a ``fork`` and ``join`` of its
own, so that each test becomes a process and a function of its own. No check,
run, seed or stimulus changed.

The netlists of this comparison come from run r10, a build of release 1.0's
sources (commit 3518b0e, whose RTL, constraints and flow equal those of release
commit 68e0f0e) in an empty folder with ``make -j 8 gds handoff``. Its
synthesized netlist has 55,019 instances, 55,007 cells and the twelve memories,
as in r09.

Comparison
----------

Two checkouts differing only in the bench ran the same sign-off checks on the
same files, one after the other:

* ``signoff run signoff/wave_packer.toml --only bench``: the twelve runs on the RTL.
* ``signoff run signoff/wave_packer.toml --only gatesim -D stage=place``: the
  twelve runs on r10's synthesized netlist and on its globally placed netlist,
  each from three random starts and from all ones (48 runs a netlist).

Each run's log was compared line by line, with only Verilator's closing lines
left out: the wall time, speed and CPU time, and the ``$finish`` line, which
names the checkout's folder and the bench's line number (three lines later
after the change). Every other line is the same, FIGURE lines included.

.. list-table::
   :header-rows: 1

   * - run
     - lines compared, RTL
     - FIGURE lines
     - lines compared, each gate-level start
   * - ``test=workload``
     - 21
     - 2
     - 23
   * - ``test=latency``
     - 22
     - 1
     - 24
   * - ``test=reuse``
     - 61
     - 6
     - 63
   * - ``test=backpressure,seed=1``
     - 31
     - 0
     - 33
   * - ``test=backpressure,seed=2``
     - 31
     - 0
     - 33
   * - ``test=small_limits``
     - 47
     - 0
     - 49
   * - ``test=short_draws``
     - 20
     - 0
     - 22
   * - ``test=reset_core``
     - 53
     - 0
     - 55
   * - ``test=reset_ahb``
     - 56
     - 0
     - 58
   * - ``test=registers``
     - 31
     - 0
     - 33
   * - ``test=bist``
     - 24
     - 0
     - 26
   * - ``test=random,seed=3``
     - 40
     - 0
     - 42

All 12 RTL runs, the 48 runs on the synthesized netlist and the 48 on the
placed netlist gave the same output before and after (1,844 lines on each
netlist, 36 of them FIGURE lines). Both benches passed every run, and sign-off
read the same figures from both:

::

  PASS  bench        16 of 16 items passed, 1382 s     (before)
  PASS  bench        16 of 16 items passed, 161 s      (after)
  figures: bench_triangles_per_cycle=2.001 bench_cycles=2399 bench_close_latency_cycles=8
  PASS  gatesim      24 of 24 items passed, 1778 s     (before, 6 jobs)
  PASS  gatesim      24 of 24 items passed, 690 s      (after, 4 jobs)

The bench check, mostly its build, fell from 23 minutes to under 3. The machine
was shared with other runs, so these times are only a guide.

Function group on the final database
------------------------------------

Once r10 had reached its final database, ``signoff run signoff/wave_packer.toml
--only function -j 6`` ran at commit f281515 on it (bench, gate simulation on the
synthesized and the final netlists, coverage, mutants). Every check passed, and
the figures are those of r09, so runs/signoff.csv was not rewritten:

::

  PASS  design       14 of 14 items passed, 40 s
  PASS  bench        16 of 16 items passed, 223 s
  PASS  coverage     3 of 3 items passed, 230 s
  PASS  gatesim      24 of 24 items passed, 541 s
  PASS  mutants      2 of 2 items passed, 656 s
          note: survivor 104 (control): rtl/wpk_reuse_lookup.v:98: u_reuse_lookup.pair_valid stuck at 1

Coverage is 100% of lines and 99.08% of branches, and mutants 30 of 30 and 19 of
20 in control logic, as in r09.

The database of r10
-------------------

r10 reached the same figures as r09 at every stage that was compared: the routed
database misses setup by 9.2 ps, and the timing ECO's one threshold swap gives
+9.5 ps of setup with +7.8 ps of hold (``flow/eco.tcl``). r09's database was not
kept, so the DEF itself was not compared.

Macro power
-----------

``signoff run signoff/wave_packer.toml --only power`` on r10's final database
gave 41.63 mW, r09's figure. Its instance table (power/instances.tsv of the run's
folder) holds 27.23 mW, to which sign-off adds the twelve macros' specified
14.4 mW. Of the 27.23 mW, the twelve macros themselves hold 1.75 mW: 1.55 mW of
leakage (128.9 uW each, which the macro view keeps) and 0.21 mW of switching on
the nets that they drive (6 to 33 uW each). The macros therefore count 16.15 mW
in all, not 14.4 mW.

Not compared here
-----------------

The before and after comparison ran on the placed netlist rather than on the
final one, which r10 had not yet reached. The function group above ran the
changed bench alone on the final netlist. Mutants and coverage were not run
with the old bench.
