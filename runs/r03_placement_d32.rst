Run r03: placement at TAG_DEPTH 32
==================================

The flow ran through detailed placement (``make dplace``) on the RTL of
commit 06ea85a, which sets ``TAG_DEPTH`` to 32 and gives the CONTROL write
its wait state. Timing is at the slow corner with the flow's constraints,
ideal clocks and placement parasitics, before any timing repair.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 50,337
   * - die
     - 117.87 x 153.23 um
   * - utilization at floorplan
     - 48.1%
   * - placed instances
     - 53,725
   * - design area
     - 8,282 um2, 49%
   * - setup WNS, TNS at SS
     - -325.8 ps, -374,881 ps, 1,361 endpoints below -55 ps
   * - hold
     - +17.6 ps

The placed count of 53,725 is the nearest of the allowed depths to the
planned 48,000 (about 56,000 at 40 and 64,733 at 64), so the depth stays 32.

Timing missed the budget of -55 ps everywhere in stage A and the tag array::

    Startpoint: u_allocate.prev_in_wave[4]$_SDFFE_PN0N_
    Endpoint: u_reuse_lookup.group[1].entry[3].value[16]$_DFFE_PP_
    ...
    -325.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ps)
   * - tag array flops
     - 1,024
     - -326
   * - allocate wave start, ring pointer, first triangle, positions
     - 88
     - -308
   * - tag clock-gate enables
     - 4
     - -303
   * - allocate previous-pair slots
     - 35
     - -298

The cause is the reuse window below a depth of 64. Stage A compared each tag
hit's slot with the vertex count plus triangle 0's new count less the depth,
so every lane's new flag, the prefix counts, the slots, the ring positions
and the tag writes waited for an add on the count register. At 64 no check
is needed and the same stage met timing (run r02). The fix computes each
hit's distance to the overwrite point in stage L and compares it in stage A
with the previous pair's new count, which are both registers, so that the
count leaves the window check (run r04).

The floorplan check passed every item on this database: 48.1% utilization,
an outline of 1.300, twelve macros R0 in two columns, both keep-outs, the
pin sides, eight chains (749 to 750 flops on core_clk, 372 on ahb_clk),
signal layers M2 to M7 and six bump pads.
