Runs
====

Each row is one run of the flow. Timing is at the slow corner with the
flow's constraints. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - TAG_DEPTH
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 6994cb5
     - 64, 48, 40, 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,227 at 64, 7,441 at 32
     - r01_synthesis_sizing.rst
   * - r02
     - 3e9df2d
     - 64
     - detailed placement
     - -65.1
     - -1,333.6
     - +20.0
     - 
     - 
     - 10,027
     - r02_placement_d64.rst
   * - r03
     - 06ea85a
     - 32
     - detailed placement
     - -325.8
     - -374,881
     - +17.6
     - 
     - 
     - 8,282
     - r03_placement_d32.rst
   * - r04
     - 519ef8f
     - 32
     - detailed placement with setup repair
     - -3.0
     - -13.9
     - +16.7
     - 
     - 
     - 8,762
     - r04_placement_fix.rst
   * - r05
     - 06ea85a
     - 32
     - GDS (from r03's placement)
     - -296.2
     - -207,655
     - +12.7 SS, +4.9 FF
     - 0
     - 0 router
     - 
     - r05_first_route.rst
   * - r06
     - 5f488c2
     - 32
     - GDS, ECO and whole sign-off
     - -8.3 routed, +2.3 after the ECO
     - -11.8 routed
     - +5.9 FF
     - 0
     - 0 router, 3 DRC (M9.W.5)
     - 8,936 at global route
     - r06_first_full_pass.rst
   * - r07
     - 4de985a
     - 32
     - GDS, ECO and make signoff
     - -8.6 routed, +0.7 after the ECO
     - -11.2 routed
     - +4.9 FF
     - 0
     - 0 router
     - 8,946 at global route
     - r07_grid_and_closure.rst
   * - r08
     - c5cb5e0
     - 32
     - GDS, ECO and make signoff (SIGNOFF PASS)
     - -9.2 routed, +9.5 after the ECO
     - -9.2 routed
     - +7.8 FF
     - 0
     - 0 router
     - 8,943 at global route
     - r08_closure.rst
   * - r09
     - 68e0f0e
     - 32
     - clean checkout, make signoff and the release run (SIGNOFF PASS, release 1.0)
     - -9.2 routed, +9.5 after the ECO
     - -9.2 routed
     - +7.8 FF
     - 0
     - 0 router
     - 8,943 at global route
     - r09_clean_checkout.rst, release_1.0.rst
   * - r10
     - 3518b0e
     - 32
     - GDS and hand-off views: release 1.0 rebuilt for the bench comparison, the function group and the macro power
     - -9.2 routed, +9.5 after the ECO
     - -9.2 routed
     - +7.8 FF
     - 0
     - 0 router
     - 8,943 at global route
     - r10_bench_processes.rst
   * - r11
     - 158d461
     - 32
     - release 1.1 ECO on r10's final database, GDS, hand-off views and a sign-off run (SIGNOFF FAIL: electrical, goals, record)
     - -66.2 routed, +6.1 after the ECO
     - -66.2 routed
     - +6.6 FF
     - 0
     - 0 router
     - 9,015 after the ECO
     - r11_eco_release_1_1.rst
   * - r12
     - 6c79f2d
     - 32
     - release 1.1 ECO again on r10's final database, with scan enable buffers and balanced chains, GDS, hand-off views, a sign-off run with --record (SIGNOFF PASS) and the project's checks
     - -58.9 routed, +7.9 after the ECO
     - -58.9 routed
     - +6.0 FF
     - 0
     - 0 router
     - 9,016 after the ECO
     - r12_eco_release_1_1.rst
   * - r13
     - e1baf3e, 20c5abc
     - 32
     - both releases from a clean checkout, make signoff with the release bars (SIGNOFF PASS on both, release 1.1)
     - -9.2 and -58.9 routed, +9.5 and +7.9 after the ECOs
     - -9.2 and -58.9 routed
     - +7.8 and +6.0 FF
     - 0
     - 0 router
     - 8,943 and 9,016
     - r13_clean_checkout_1_1.rst
   * - r14
     - 463cf3e, 07d214b
     - 32
     - release 1.2 spare stage, GDS and sign-off (SIGNOFF FAIL: routing, DRC and LVS, on shorts of the spare scan flops and tie wires), project checks
     - +7.8 sign-off
     - -
     - +5.0 FF sign-off
     - -
     - 132 M2 shorts and 78 spacing markers at sign-off
     - 7,808.3 sign-off
     - r14_spare_cells_1_2.rst
   * - r15
     - 9fd1c23
     - 32
     - releases 1.0 and 1.1 again, release 1.2 spare stage in three rounds (stopped by the stage's own check: 63, then 14 spacing markers at tie wires, no short)
     - -
     - -
     - -
     - -
     - 63 checker markers at tie wires in round 1, 14 in round 3
     - -
     - r15_spare_cells_1_2.rst
   * - r16
     - 42bda5c, b501430
     - 32
     - release 1.2 spare stage with obstructions near the tie guides and a second look at each marker (working build: round 2 clean, sign-off all but record, every project check); clean checkout of b501430: SIGNOFF PASS with --record and with --release, every project check)
     - +7.8 sign-off
     - -
     - +6.1 FF sign-off
     - -
     - 0 router, 0 DRC beyond the stock classes
     - 7,808.3 sign-off
     - r16_spare_cells_1_2.rst
   * - r17
     - b9a1380
     - 32
     - run r16's clean checkout: release 1.2's hand-off views, hand-off load and timing report; ``make signoff-releases`` with --record (SIGNOFF PASS on releases 1.0, 1.1 and 1.2, every project check of each)
     - +7.8 sign-off
     - -
     - +6.1 FF sign-off
     - -
     - 0 router, 0 DRC beyond the stock classes
     - 7,808.3 sign-off
     - r17_views_releases_1_2.rst
   * - r18
     - 159aaf6 (build), ee9b766 (sign-off)
     - 32
     - releases 1.0 to 1.2 again, and release 1.3's metal-only stage on release 1.2's final database (0 router violations, check PASS); sign-off with --record: SIGNOFF OPEN, frozen open on layer M1 (16 V1 via changes, pending); every project check passed; --release: SIGNOFF FAIL on the same item alone
     - +7.5 sign-off
     - -
     - +6.7 FF sign-off
     - -
     - 0 router, 0 DRC beyond the stock classes
     - 7,808.3 sign-off
     - r18_metal_only_1_3.rst
   * - r19
     - 869578b (build)
     - 32
     - release 1.4: the core reset repair as a new layout from the RTL, the flow to its final database (0 router violations, nothing for the timing ECO) and the spare stage (round 2 clean); ``make signoff`` with --record: SIGNOFF PASS, every project check passed; --release on the same build: SIGNOFF PASS
     - +2.4 sign-off
     - -
     - +8.6 FF sign-off
     - 0
     - 0 router, 0 DRC beyond the stock classes
     - 7,876.9 sign-off
     - r19_core_reset_1_4.rst
   * - r20
     - 8097a0a
     - 32
     - release 1.4 from a clean clone: ``make signoff`` with --record: SIGNOFF PASS, every project check passed, every sign-off figure equal to r19's; --release on the same build: SIGNOFF PASS
     - +2.4 sign-off
     - -
     - +8.6 FF sign-off
     - 0
     - 0 router, 0 DRC beyond the stock classes
     - 7,876.9 sign-off
     - r20_clean_clone_1_4.rst
