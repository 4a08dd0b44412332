Run r05: first pass through clock tree, routing and GDS
=======================================================

The back-end stages (``make cts grt route fill gds report``) ran for the
first time on the placed database of run r03 (commit 06ea85a, TAG_DEPTH 32,
before the window fix), to prove the stages. Setup repair in the clock-tree
and global-route stages was bounded by ``SETUP_REPAIR_ARGS="-repair_tns 0
-max_iterations 40"``, because full repair on that netlist went from -511 ps
to -371 ps in 80 steps and was stopped. The scripts run full repair by
default. Figures after extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
   * - SS
     - -296.2
     - -207,655
     - +12.7
   * - FF
     - +202.5
     - 0
     - +4.9

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion, mean at the registers (ps)
     - skew, spread (ps)
   * - core_clk, SS
     - 283.1
     - 49.1
   * - core_clk, FF
     - 163.3
     - 32.9
   * - ahb_clk, SS
     - 185.4
     - 18.6
   * - ahb_clk, FF
     - 104.6
     - 8.9

The 24 memory clock pins were taken off before the tree and hung on the
nearest register-tree leaf afterwards. They arrive 11 to 36 ps after the
register mean at SS and 8 to 27 ps at FF.

Global routing had no overflow on any layer (M3 the busiest at 49.8%).
Detailed routing took 101 minutes on 4 threads and went from 20,765
violations after the first pass to 0 after the seventh. The GDS holds all
647,639 signal vias. A stream with the layer file's relative LEF paths lost
every via from VIA12 to VIA67 with warnings only, and the via check caught
it. Instances were 55,364 without fill and decap, utilization 50.4%, and
SLVT 4.07% of instances (2,098 of 51,497).

Findings for the next run:

- The worst slow-corner paths end at the enables of the tag-array clock
  gates. The tree builder put the ten core_clk clock gates on its separate
  macro tree, about 183 ps after the source against about 330 ps at the
  registers, so those paths lose about 150 ps beyond the stage A miss.
- With both corners loaded, ``clock_tree_synthesis`` stopped with CTS-0118
  on the CKINVDCx10 dummy load, so dummy loads are off.
- Extracted parasitics reached the timer only after ``write_spef`` and
  ``read_spef``.
- Fill and decap go in after routing, and the router's checker was not run
  again after fill. No ``signoff`` layout, decks or timing check has run on
  this database.
