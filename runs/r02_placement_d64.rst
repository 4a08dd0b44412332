Run r02: first placement at TAG_DEPTH 64
========================================

The flow ran from synthesis through detailed placement (``make dplace``) on
the RTL of commit 3e9df2d with ``TAG_DEPTH`` = 64, at the slow corner with the
flow's constraints, ideal clocks and placement parasitics. No timing repair
had run.

First attempt
-------------

The first pass ended at WNS -2,898 ps. The placer's repair had built a chain
of about 60 buffers on ``scan_en``, which fans out to every scan flop::

    Startpoint: scan_en (input port clocked by ahb_clk)
    Endpoint: u_reuse_lookup.group[3].entry[6].value[18]$_DFFE_PP_
    ...
    -2898.1   slack (VIOLATED)

``set_max_fanout 24`` before global placement made it build a tree. The
32-bit counter paths then read -345 ps because of the placer's
``-buffer_gain`` option, which was dropped. The test controls were bounded
by one 10 ns shift period instead of a functional period, since they stay
static for many cycles around every change.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 62,516
   * - die and core
     - 130.07 x 169.09 um, 125.71 x 164.70 um
   * - utilization at floorplan
     - 48.0%
   * - placed instances
     - 64,733 (60,537 standard cells, 8,679 um2)
   * - setup WNS, TNS at SS
     - -65.1 ps, -1,333.6 ps, 93 endpoints
   * - worst register to register
     - +15.6 ps
   * - hold
     - +20.0 ps

The misses fell in two groups. ``vtx_ready`` arrives 560 ps into the cycle
and drives the enables and selects of about 600 output-buffer flops
(-65 ps). The CONTROL range check ran from ``ahb_hwdata`` straight to
``ahb_hreadyout`` and ``ahb_hresp``, which the two 1,100 ps port budgets leave
267 ps for (-40 ps)::

    Startpoint: ahb_hwdata[13] (input port clocked by ahb_clk)
    Endpoint: ahb_hreadyout (output port clocked by ahb_clk)
    -40.3   slack (VIOLATED)

The CONTROL write was given one wait state in which the check ends on a
flop (commit 06ea85a). The ``vtx_ready`` fanout is left to timing repair,
which this run did not include.

The reuse lookup and the fit loop met timing at this depth.
