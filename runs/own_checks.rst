Own checks and their self-tests
===============================

The project's own scripts cover what ``signoff`` does not measure. You run
them with ``make checks`` on the final views, and ``make checks-selftest``
plants a fault for each and passes only if every check then fails. This
record gives what ran on the final tile of run ``tile-l2-repair`` and the
final top of run ``top-balanced``, which was routed and filled without the
ECO round.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Data
     - Result
   * - Flat timing at SS (``checks-flat-ss``)
     - both final netlists, the top's SPEF and the tile's for each of 16 copies
     - FAIL, setup -50.0 ps on 56 endpoints; every path into and out of each tile copy meets setup
   * - Flat timing at FF (``checks-flat-ff``)
     - the same at FF
     - FAIL, hold -13.7 ps on 122 endpoints; every path into and out of each tile copy meets hold
   * - Skew of ``clk_core``, top and all tiles
     - the same
     - FAIL at SS, 104.8 ps over 69,464 registers (limit 100), related 356.3 ps; PASS at FF, 79.0 ps
   * - Latency stages (``checks/latency.tcl``)
     - both final netlists
     - PASS, 2 broadcast stages to all 16 tiles, stall register one stage from the 7 front-end clock gates of every tile, edge at check + 3 suppressed
   * - SLVT share (``checks/slvt_share.py``)
     - both ``final.odb``
     - PASS, 1.4% of the tile's cells (556 of 39,743) and 0.2% of the top's (94 of 54,703)
   * - Final floorplan, tile
     - tile ``final.odb``
     - PASS, 51.5% utilization against 58%
   * - Final floorplan, top, with the routed M7 keep-out
     - top ``final.odb``
     - PASS, 57 items
   * - Scan shift, tile (``checks-scan-tile``)
     - ``build/splat_tile/final.v``
     - PASS, 4 chains of 913 and 914 flops, 3,653 flops, 59 clock gates
   * - Scan shift, flat top (``checks-scan-top``)
     - both final netlists
     - PASS, 16 chains of 4,347 and 4,348 flops, 69,556 flops, 1,131 clock gates passing all 5,207,124 shift edges; Verilator build 554 s and 12.1 GB
   * - Four-state reset (``checks-reset``, Icarus, RTL)
     - ``design.json``
     - PASS, 5,551 samples of 9 control outputs, none unknown after reset

Earlier results
---------------

On the top of run ``top-east`` the flat skew was 227.8 ps at SS and 132.2 ps
at FF, flat hold -137.2 ps at FF, and one tile-to-tile chain path missed hold
by 12.4 ps. The scan flush of the flat top passed there on the globally
routed netlist (16 chains of 4,347 and 4,348 flops, 69,556 flops, Verilator
build 430 s and 12.1 GB).

Self-tests
----------

``make checks-selftest`` took 12.7 minutes for the timing checks and under
a few minutes for the scan and reset checks. Every check failed on its fault::

   PASS selftest flat_timing_ss: the check failed with status 1, first: FAIL flat setup slack at ss -4059.4 ps, 22223 violating endpoints (limit >= 0)
   PASS selftest latency: the check failed with status 1, first: FAIL broadcast to u_tile_r0_c0 operand register (127 bits) in 1..2 stages, 0 unreached (plan 2, limit 3)
   PASS selftest top_keep_out: the check failed with status 1, first: FAIL no routed signal or clock wire or via sits on a kept M7 track (1 of 1 M7 shapes on 1 routed nets do, first selftest_keep_out at x 229.632 um)
   SCAN SELFTEST PASS: 4 of 4 broken inputs caught

Weaknesses
----------

* With no routed top, the timing self-test plants its top faults into the
  placed top, on which flat timing already fails without a fault. Its flat
  timing item therefore shows a failure, not that the fault caused it. The
  tile's planted clock and stall parasitics did widen the spread inside each
  tile from 51 to about 250 ps at SS.
* Verilator is two-state, so the scan flush sees no unknown values. The
  four-state Icarus flush of the flat top takes 96 minutes and was run only on
  a scratch stitch.
* The reset run is on the RTL, where an ``if`` treats an unknown as false, so
  it can miss an unknown that a netlist would show.
