Run r04: placement after the window fix
=======================================

The flow ran through detailed placement on the RTL of commit 519ef8f (the
window check by distance) with timing repair added to the detailed
placement stage: ``repair_timing -setup`` on placement parasitics with LVT
and RVT cells only, then legalization again. Timing is at the slow corner
with the flow's constraints and ideal clocks.

.. list-table::
   :header-rows: 1

   * - item
     - r03
     - r04 before repair
     - r04
   * - synthesized cells
     - 50,337
     - 54,924
     - 54,924
   * - die
     - 117.87 x 153.23 um
     - 121.10 x 157.43 um
     - 121.10 x 157.43 um
   * - placed instances
     - 53,725
     - 58,341
     - 58,344
   * - setup WNS (ps)
     - -325.8
     - -67.6
     - -3.0
   * - setup TNS (ps)
     - -374,881
     - -25,580
     - -13.9
   * - worst register to register (ps)
     - -325.8
     - -50.2
     - -3.0
   * - hold (ps)
     - +17.6
     - 
     - +16.7

The distance check took the vertex count off the path into the tag array.
The worst path before repair still ran from the previous pair's new count
through triangle 0's new count and triangle 1's flags to the tag data, 22
cells. The input path from ``vtx_ready`` to the output buffer was the worst
overall at -67.6 ps. Repair then resized 99 instances (87 of them from RVT
to LVT) and added 4 buffers, and the result is within the -55 ps allowed at
placement::

    Startpoint: u_allocate.window.prev_new[4]$_SDFFE_PN0N_
    Endpoint: u_reuse_lookup.group[2].entry[5].value[1]$_DFFE_PP_
    ...
    -3.0   slack (VIOLATED)

The fix cost 4,587 synthesized cells, mostly the write-entry selection of
the tag array by the count, and the die grew to 121.10 x 157.43 um at the
same 48% starting utilization. The placed count of 58,344 is above the
planned 48,000 at the smallest allowed depth.

Not run: the clock tree, routing and the fast corner.
