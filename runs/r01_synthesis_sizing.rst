Run r01: first synthesis and the tag depth
==========================================

The full RTL was synthesized with the project's synthesis settings
(``flow/config.mk``: ``CORNER = WC``, LVT and RVT cells, empty adder map,
``-noabc``, ``DFFHQx4`` excluded) at four tag depths, with ``TAG_DEPTH`` set
through ``VERILOG_TOP_PARAMS``. The RTL was that of commit 6994cb5.

.. list-table::
   :header-rows: 1

   * - TAG_DEPTH
     - cells
     - of which BUFx2
     - area (um2, macros included)
   * - 64
     - 62,428
     - 8,558
     - 9,227
   * - 48
     - 57,748
     - 7,854
     - 8,452
   * - 40
     - 53,727
     - 7,014
     - 7,930
   * - 32
     - 49,942
     - 6,623
     - 7,441

The reuse lookup dominates. At 64 it holds 2,048 tag flops and 12,288 compare
bits, and its tag compare alone maps to about 12,300 XOR and XNOR cells.
Halving the depth from 64 to 32 removes 12,486 cells.

Placement of the design at 64 (run r02) held 64,733 instances against 62,516
synthesized cells, so placement adds about 2,200 instances, mostly taps and
repair buffers. At 40 that predicts about 56,000 placed instances and at 32
about 52,000, so 32 comes nearest the planned 48,000. ``TAG_DEPTH`` was set to
32 in commit 3e9df2d. Run r03 measures the placed count at 32.

Not checked in this run: timing (synthesis only) and any depth between the
steps of 8.
