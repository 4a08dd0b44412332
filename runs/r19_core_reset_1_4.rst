Run r19: release 1.4, the core reset repair, as a new layout from the RTL
=========================================================================

Run r19 repairs what a core reset did to the crossing handshakes of the AHB
registers and builds release 1.4 as a new layout from the RTL, which now
holds every earlier change (TRIANGLE_STALL_CYCLES, STATUS.MEMORY_TEST_BUSY)
and reads ID.VERSION 0x04. The spare stage of release 1.2 then adds its 77
groups to the flow's final database.

The fault
---------

A core reset set the CONTROL acknowledge to 0 while the core's synchronized
request stayed 1. After the release, ``control_capture`` took the request
that the AHB side had raised before or during the reset, and
``bist_start`` started a test if it carried a START. The snapshot and status
acknowledges had the same reset.

* A START written while ``core_rst_n`` was low stayed pending and was sent
  after the release, so a whole test ran, with ``idx_ready`` low for about
  450 ns.
* A START written just before a short core reset crossed before the reset
  and was captured after it.
* Two CONTROL writes just before a short core reset left the first waves
  after it on the older value.
* The AHB side reloaded the held copy as soon as it saw the acknowledge low,
  which after a core reset did not mean that the core had seen the request
  fall, so the capture could land on the reload.

The repair
----------

In ``wpk_ahb_regs``:

* The CONTROL acknowledge follows the synchronized request in every cycle,
  in reset too, and a request still up when the reset ends is acknowledged
  without a capture (``control_stale``).
* The AHB side drops a pending START while the synchronized resend request
  is high and until CONTROL_APPLIED reads 1 after it (``resend_open``), and
  the core starts no test on its first capture after a reset.
* The snapshot and status acknowledges are kept through a core reset and
  fall only once their requests have fallen.

The first attempt held the CONTROL acknowledge at 1 through the reset. The
handshake sweep (below) failed it at every core period: with a 1 ns core
reset whose pin rose just before the AHB side raised a request, the request
was acknowledged twice, by the held acknowledge and again by the capture
after the release, and at 3.33 ns that lost a CONTROL update::

    handshake-sweep: FAIL (rule 2 ..., core 1.111 ns phase 0.000 ns, ... request 0/33/33 raised at
      5471.250 ns ... captured after the release at 5474.304 ns)

Letting the acknowledge follow the request keeps one acknowledge for each
request, and the stale flag keeps a request raised before the reset from
being captured after it. That is the design that was built.

Tests
-----

The bench's ``reset_core`` run gains four steps: a START at each AHB edge
1 to 12 of core resets of 12 to 16 AHB cycles, a START 0.1 to 9.1 ns before
a three-cycle reset, two CONTROL writes (VLIMIT 40, then 20) with a reset
of 3 to 5 core cycles 0.1 to 10.1 ns after the second and the first draw's
waves checked against VLIMIT 20, and a START after CONTROL_APPLIED reads 1,
which must run and pass. With the repair taken back
(tests/cases/core_reset_unmended.patch), the run fails at the first case::

    START taken at AHB edge 1 of a core reset of 12 AHB cycles: idx_ready fell 1 core cycles after
    it rose with the block idle; an aborted START must never start a test

Run one at a time on the unmended sources, 12 of 12 cases of the first step,
18 of 19 of the second and 4 of 21 of the third fail; the fourth passes on
both, as it should. ``make bench-unmended-bad`` runs the failing input in CI.

``make handshake-sweep`` simulates ``wpk_ahb_regs`` with both reset
synchronizers in Icarus, at core periods of 1.111, 1.112, 1.43 and 3.33 ns
with 24 phases each: CONTROL writes with core resets of 1 to 6 ns around the
capture and across the crossing, a START in every AHB cycle of a long reset
and 0 to 9 ns before a short one, snapshots across short resets, and AHB
resets alone at the first three periods. 18,448 cases:

.. list-table::
   :header-rows: 1

   * - sources
     - result
     - smallest margin from the held word's change to the capture
   * - repaired
     - PASS, no request raised before ``core_rst_n`` rose captured after a
       reset (1,050 first captures took a request raised between the pin's
       rise and the internal release, which the ports cannot tell from one
       raised after it)
     - 2.234 ns CONTROL, 5.001 ns snapshot and status
   * - repair taken back
     - FAIL on rules 1 to 5: 12,266 requests from before a reset captured
       after it, 3,747 tests started, 320 captures on a reload (0.025 ns at
       1.43 ns), 15,924 double copies
     - 0.025 ns CONTROL, 0.002 ns snapshot and status

The same sweep's AHB resets alone at 3.33 ns fail on the repaired sources
as on the old ones (``make handshake-sweep-slow-ahb-reset``): the resend
after an AHB reset waits for the AHB reset synchronizer alone, which covers
the core's three-cycle capture of a cut request only while the core period
is below about 1.6 ns::

    handshake-sweep: FAIL (rule 1 (held word stable), core 3.330 ns phase 0.139 ns, CONTROL, AHB reset
      of 1.00 ns at 0.20 ns from the request, at 723.869 ns: CONTROL captured 0.119 ns after the held
      word changed ...)

This fault predates release 1.4 and was not repaired. It stands in
signoff/pending as ``handshake_sweep_slow_ahb_reset``, and the Wave Packer
Design Specification, section Clocking, states the limit.

With the repair, sign-off's mutants check caught 30 of 30 and 19 of 20
(the survivor is ``u_reuse_lookup.pair_valid`` stuck at 1, as before), and
coverage passed (``make function``, ``make coverage``).

How it ran
----------

On one 15-core machine with 47 GB, on 2026-12-24, in the working checkout
with an empty build folder. The sources and scripts that make builds from
were those committed at 869578b (the RTL at 345b191, the Makefile at
e9f85e0); later commits change documents, runs/ and the hand-off's dump
converter. Every stage used 4 threads, detailed routing and the ECO 12, and
the spare stage's tie routing 8.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - finished at
   * - synthesis (55,205 cells)
     -
     -
     - 03:56
   * - global placement, scan chains
     -
     -
     - 04:10
   * - detailed placement
     - -2.3
     - +17.3
     - 04:11
   * - clock tree, estimates
     - +1.8
     - +8.7
     - 04:19
   * - global routing, estimates (0 overflow)
     - +10.0
     - +10.0
     - 04:37
   * - detailed routing (0 violations after 8 iterations)
     -
     -
     - 05:16
   * - extracted, flow's timing ECO: nothing to repair
     - +2.5
     - +8.7
     - 05:18
   * - fill and GDS
     -
     -
     - 05:19
   * - spare stage, round 1: 16 router violations at the tie nets
     -
     -
     - 05:42
   * - spare stage, round 2 with their 16 boxes avoided: 0 violations, tie check PASS
     -
     -
     - 06:04
   * - spare stage's fill and GDS
     -
     -
     - 06:10
   * - ``signoff run`` with ``--record``: SIGNOFF PASS
     - +2.4
     - +8.6 (FF)
     - 06:29

The run began at 03:52 from the synthesis. An earlier start at 03:24, on the
first attempt at the repair, was stopped in its clock tree stage once the
sweep had found that attempt's fault.

The tie check of the spare stage passed with one marker left out, a corner
spacing marker between ``_028717_`` and ``spare_g29_tie_net_1`` at
(35.91, 58.02) um that the router's checker did not report again in a 2 um
box.

Sign-off
--------

::

    SIGNOFF PASS wave_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r19
   * - setup in ``func`` at SS, TT, FF
     - +2.4, +172.7, +238.8 ps
   * - hold in ``func`` at SS, TT, FF
     - +21.2, +15.2, +8.6 ps
   * - ``core_clk`` latency and skew at SS
     - 292.3 ps, 45.6 ps
   * - clock pin slew at TT
     - 21.0 ps
   * - router violations, DRC beyond the stock classes
     - 0, 0
   * - cell area, utilization
     - 7,876.9 um2, 51.6%
   * - wire length
     - 464,143 um
   * - power at the workload, IR drop on VDD (estimates)
     - 42.06 mW, 1.93%
   * - coverage, mutants
     - 100% of lines and 99.1% of branches; 30 of 30 and 19 of 20

The hand-off's own IR report (``make handoff``) gives 43.16 mW at TT and
1.88% on VDD and 1.42% on VSS against 2.4% at this power, estimates, since
the memories' power is the specification's 1.2 mW each on an abstract model.
It first stopped in its dump converter, because 517 kept variable codes of
the netlist's dump started with '#', which OpenSTA's ``read_vcd`` takes for a
time step; scripts/ir_vcd_pins.py now gives those variables new codes, and
the report ran.

``make checks`` then passed every check and caught every failing input:
the floorplan, clock tree, scan shift (769 or 770 flops a core chain, 405
on the AHB chain), SLVT (1.17%), spare spread (farthest logic cell 14.30 um),
spare tie and bump checks on the spare stage's final database, and the
four-state, close latency, clock gate, handshake sweep and unmended bench
checks. The sweep's AHB resets alone at 3.33 ns failed, as listed in
signoff/pending. ``make signoff`` exited 0 at 06:39.

The release run, ``signoff run signoff/wave_packer.toml --release -j 7``, on
the same build from 06:35 to 06:52::

    SIGNOFF PASS wave_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found all 31 items equal to the rows that the ``--record``
run wrote. ``make handoff`` wrote every view, and ``make handoff-load`` read
them: the abstract, the six timing models and the netlist agree on 864 ports
besides the supply pins, and OpenSTA loaded the netlist, SPEF and both modes'
constraints at SS.

Not run
-------

* ``make signoff`` from a clean clone of the release commit. The build was
  made once, in the working checkout, from an empty build folder.
