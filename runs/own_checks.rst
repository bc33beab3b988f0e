Own checks and their self-tests
===============================

The project's own scripts cover what ``signoff`` does not measure. You run
them with ``make checks`` on the final views, and ``make checks-selftest``
plants a fault for each and passes only if every check then fails. This
record gives what ``make -k checks`` gave on the final tile of run
``tile-scan-shift`` and the final top of run ``top-hold-swaps``
(:doc:`top_hold_swaps`), with the flow of commit ``912cc51``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Data
     - Result
   * - Flat timing at SS (``checks-flat-ss``)
     - both final netlists, the top's SPEF and the tile's for each of 16 copies
     - PASS, setup +13.0 ps with no violating endpoint; every path into and out of each tile copy meets setup
   * - Flat timing at FF (``checks-flat-ff``)
     - the same at FF
     - PASS, hold +3.4 ps with no violating endpoint; every path into and out of each tile copy meets hold
   * - Skew of ``clk_core``, top and all tiles
     - the same
     - PASS, 85.9 ps at SS and 60.2 ps at FF over 69,779 registers (limit 100)
   * - Broadcast hold promise at FF
     - the same
     - PASS in all 16 copies, earliest arrival 34.6 ps or more after the copy's mean clock arrival (limit 14 ps)
   * - Latency stages (``checks/latency.tcl``)
     - both final netlists and SPEF
     - PASS, 2 broadcast stages to all 16 tiles, the stall's suppressed edge at check + 3, slack positive at both corners
   * - Tile position ties
     - top ``final.v``
     - PASS, every copy's ``tile_col`` and ``tile_row`` pins driven by tie cells alone, to its own row and column
   * - SLVT share (``checks/slvt_share.py``)
     - both ``final.odb``
     - PASS, 3.2% of the tile's cells (1,293 of 39,856) and 0.2% of the top's (127 of 52,215)
   * - Final floorplan, tile
     - tile ``final.odb``
     - PASS, 57.6% utilization against 58%
   * - Final floorplan, top, with the routed M7 keep-out
     - top ``final.odb``
     - PASS, 57 items
   * - Scan shift, tile (``checks-scan-tile``)
     - ``build/splat_tile/final.v``
     - PASS, 4 chains of 913 and 914 flops, 3,653 flops, 59 clock gates
   * - Scan shift, flat top (``checks-scan-top``)
     - both final netlists
     - PASS, 16 chains of 4,366 and 4,367 flops, 69,871 flops, 1,133 clock gates passing all 5,237,859 shift edges
   * - Four-state reset (``checks-reset``, Icarus, RTL)
     - ``design.json``
     - PASS, 854 samples of each core-side output and 427 of each AXI output, none unknown after reset
   * - Hand-off views (``checks-views``)
     - ``build/handoff``
     - PASS, abstracts, Liberty models within 3 ps of the timing run, stand-alone SDCs

Earlier results
---------------

On the final tile of run ``tile-l2-repair`` and the final top of run
``top-balanced``, routed and filled without the ECO round, flat setup at SS
was -50.0 ps, flat hold at FF -13.7 ps and the flat skew 104.8 ps at SS.
On the pair of run ``top-slew-margin`` flat setup was +12.4 ps, flat hold
+1.5 ps and the skew 90.1 ps at SS, and every check passed but the tile's
final utilization, 58.2% (:doc:`top_slew_margin`).
On the tile of run ``tile-three-rows`` and the top of run ``top-clock-m6``
(:doc:`three_rows`), flat setup at SS was -19.5 ps on the stall path into
``u_tile_r3_c3``, flat hold at FF -0.4 ps from ``scan_in[2]``, and the skew
at SS 129.6 ps. On the top of run ``top-marker-blocks`` flat hold at FF was
-0.9 ps on two scan inputs of the depth sorter (:doc:`top_marker_blocks`).

On the top of run ``top-east`` the flat skew was 227.8 ps at SS and 132.2 ps
at FF, flat hold -137.2 ps at FF, and one tile-to-tile chain path missed hold
by 12.4 ps. The scan flush of the flat top passed there on the globally
routed netlist (16 chains of 4,347 and 4,348 flops, 69,556 flops, Verilator
build 430 s and 12.1 GB).

Checks added after run top-balanced
-----------------------------------

Four checks were added or widened after run ``top-balanced``. None of them
has run on a final top yet, since the main flow is rebuilding the top. They
ran on development views instead:

* the final tile of run ``tile-58``, its netlist and extracted SPEF, and for
  the self-test the same tile after global routing, with wires estimated
  from placement;
* a placed top of the current RTL whose two clock trees were built and
  balanced with the commands and settings of run ``top-balanced``
  (``clock_tree_synthesis``, ``repair_clock_nets``, ``balance_clock 35 8 25
  4 4``) against the views of that tile after global routing, but with no
  timing repair, with wires estimated from placement.

The top's figures below are therefore estimates. With the extracted tile
SPEF every loaded net of the flat design carries parasitics. The estimated
tile SPEF leaves the tile's port nets unannotated (7,168 drivers), so it
served the self-test only.

Broadcast hold promise
~~~~~~~~~~~~~~~~~~~~~~

The tile's SDC takes ``bc_valid`` and ``bc_data`` no earlier than 14 ps after
its mean clock arrival at FF. ``checks/flat_timing.tcl`` at FF now measures,
for every copy, the earliest arrival of the broadcast at its pins against
the mean clock arrival at that copy's registers, and the worst hold slack
into its operand register. The arrival is read at the top cell that drives
each pin's net, so the top's last wire is left out and the margin errs low.
The check fails when any copy's margin is under 14 ps.

On the development views the promise is broken in 8 of the 16 copies,
while every operand register still meets hold::

   FAIL broadcast hold promise at ff for u_tile_r0_c0: earliest arrival -4.4 ps after the mean clock arrival 508.8 ps, at bc_data[0] (limit >= 14 ps)
   PASS hold slack at ff into the operand register of u_tile_r0_c0 (127 bits) 144.9 ps (limit >= 0)

.. list-table:: Broadcast hold promise at FF, development views
   :header-rows: 1

   * - Figure
     - Worst copy
     - Best copy
   * - Earliest arrival less mean clock arrival (limit 14 ps)
     - -4.4 ps, ``u_tile_r0_c0``
     - 30.7 ps, ``u_tile_r2_c3``
   * - Hold slack into the operand register
     - 38.0 ps, ``u_tile_r2_c1``
     - 151.3 ps, ``u_tile_r3_c0``

The margin follows both the copy's mean clock arrival (478.8 to 508.8 ps)
and the earliest arrival at its quadrant's drivers (493.6 to 512.8 ps). The
repeaters' clocks
were balanced at SS only, and no hold repair ran on this top, so the figures
do not yet say whether the final top keeps the promise.

Related skew
~~~~~~~~~~~~

The related figure is the timer's own clock skew (``report_clock_skew
-setup``). For every launching and capturing register pair on one path and
one clock it takes the late launch latency, less the early capture latency,
plus the setup uncertainty, less CRPR, and it reports the worst pair. It
therefore holds the 5% derate and the 28 ps uncertainty that the mean
arrivals of the global figure leave out, and a clock gate's enable counts as
a capturing register. The timer never pairs registers of two clocks, so no
pair between ``clk_core`` and ``clk_cfg`` enters it. The check used to print
the worst over both clocks. It now prints the ``clk_core`` figure, names the
pair, and lists the ``clk_cfg`` pair beside it.

On the development views at SS the global skew is 91.0 ps and the related
skew 351.7 ps, close to the 104.8 and 356.3 ps of run ``top-balanced``. The
worst pair launches at the core reset synchronizer and captures at the
clock gate of the configuration shadow registers, both on ``clk_core``:

.. list-table:: Worst related pair at SS, development views
   :header-rows: 1

   * - Clock
     - Skew (ps)
     - Launching register, late latency
     - Capturing register, early latency
     - Uncertainty, CRPR (ps)
   * - ``clk_core``
     - 351.7
     - ``u_core_reset_sync.u_sync.sync_out``, 837.5 ps
     - ``u_axi_cfg.u_core.u_shadow_gate.u_icg``, 509.0 ps
     - 28.0, 4.8
   * - ``clk_cfg``
     - 135.8
     - ``u_cfg_reset_sync.u_sync.sync_out``, 133.2 ps
     - ``_71979_``, 52.5 ps
     - 55.0, 0.0

The capturing pin is the clock gate's own clock pin, which sits ahead of the
registers that the gate drives, and the balancing script moves registers,
not clock gates. At FF the same pair gives 220.5 ps against a global skew of
65.3 ps. The pair of run ``top-balanced`` was not recorded, and its
databases were not kept, so its 356.3 ps was not traced to a pair.

Tile position ties
~~~~~~~~~~~~~~~~~~

``checks/tile_position.tcl`` (``make checks-tile-position``) links the
final top netlist over the tile's and follows each copy's ``tile_col`` and
``tile_row`` pins to their nets. Each net must have exactly one driver, a
tie cell or a netlist constant, and each copy ``u_tile_rR_cC`` must be tied
to row R and column C, so the sixteen copies take sixteen positions. This is
what lets the tile's SDC treat the pins as static. On the development top
all 16 copies pass, each bit from a tie cell of its own.

Fixed latencies by stage
~~~~~~~~~~~~~~~~~~~~~~~~

``checks/latency.tcl`` now reads both levels' SPEF, every tile copy by its
path, and the functional SDC, and runs once at SS and once at FF
(``make checks-latency``). Beside the stage counts it times each register
stage of both latencies, for setup and hold, and writes
``latency_ss.csv`` and ``latency_ff.csv`` (corner, latency, stage, copy,
endpoints, setup and hold slack). The stage counts pass on the development
views: 2 stages from the issue register to every operand register, and the
stall register one stage from every front-end clock gate, with the edge at
check + 3 suppressed. The worst copy of each stage:

.. list-table:: Worst stage slack, development views (ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Hazard check to overlap register (16 tiles)
     - 485.1
     - 90.2
     - 679.3
     - 43.7
   * - Overlap register to stall register (16 tiles)
     - -55.5, ``u_tile_r0_c3``
     - 177.4
     - 305.3
     - 105.7
   * - Stall register to tile enables (16 tiles, 11 endpoints each)
     - 16.8
     - 175.1
     - 353.2
     - 63.5
   * - Stall register to spine enables (220 endpoints)
     - 101.8
     - 92.6
     - 464.9
     - 42.5
   * - Issue register to repeater (4 quadrants)
     - 338.3
     - -13.8, quadrant 3
     - 614.0
     - -9.4, quadrant 3
   * - Repeater to operand register (16 tiles)
     - 315.6
     - 79.9
     - 539.4
     - 38.0

Three tiles miss setup from their overlap register to the stall register at
SS, and quadrant 3's repeater misses hold at both corners. Both are expected
on a top without timing repair, and the check fails on them as it should.

Self-tests
----------

On the pair of run ``top-hold-swaps``, ``make -k checks-selftest`` planted
its faults into the routed top and the final tile. The timing self-test
took 25.8 minutes, and every check failed on its fault, as did the scan,
reset and view checks::

   PASS selftest flat_timing_ss: the check failed with status 1, first: FAIL flat setup slack at ss -1301.7 ps, 379 violating endpoints (limit >= 0)
   PASS selftest flat_timing_ff: the check failed with status 1, first: FAIL flat hold slack at ff -122.2 ps, 87 violating endpoints (limit >= 0)
   PASS selftest top_keep_out: the check failed with status 1, first: FAIL no routed signal or clock wire or via sits on a kept M7 track (1 of 4157 M7 shapes on 55481 routed nets do, first selftest_keep_out at x 226.560 um)
   selftest: 1545 s  every check failed on its fault
   SCAN SELFTEST PASS: 4 of 4 broken inputs caught
   views_selftest:   73 s  every check failed on its fault

The final floorplan check of the top also failed once on a database read
from DEF, which carries no routing layers (:doc:`top_hold_swaps`).

An earlier run of the same target gave the figures below.
``make checks-selftest`` took 12.7 minutes for the timing checks and under
a few minutes for the scan and reset checks. Every check failed on its fault::

   PASS selftest flat_timing_ss: the check failed with status 1, first: FAIL flat setup slack at ss -4059.4 ps, 22223 violating endpoints (limit >= 0)
   PASS selftest latency: the check failed with status 1, first: FAIL broadcast to u_tile_r0_c0 operand register (127 bits) in 1..2 stages, 0 unreached (plan 2, limit 3)
   PASS selftest top_keep_out: the check failed with status 1, first: FAIL no routed signal or clock wire or via sits on a kept M7 track (1 of 1 M7 shapes on 1 routed nets do, first selftest_keep_out at x 229.632 um)
   SCAN SELFTEST PASS: 4 of 4 broken inputs caught

Three faults were added for the new checks. A flop on the ``clk_core`` port,
ahead of the whole tree, launches ``bc_valid`` of ``u_tile_r1_c2``, and the
item passes only if that copy misses the promise by 100 ps or more at
``bc_valid``, since a copy can miss it without the fault. Two tiles trade
their ``tile_col`` ties and one ``tile_row`` bit is taken from the stall
net. The latency run now also reads the tile's parasitics with the loaded
stall net. The timing self-test on the development views took 31.9 minutes
on two threads, and every check failed on its fault::

   PASS selftest flat_timing_ff: the check failed with status 1, first: FAIL flat hold slack at ff -133.5 ps, 1464 violating endpoints (limit >= 0)
   PASS selftest broadcast_promise: the check failed with status 1, first: FAIL broadcast hold promise at ff for u_tile_r1_c2: earliest arrival -491.8 ps after the mean clock arrival 518.6 ps, at bc_valid (limit >= 14 ps)
   PASS selftest latency: the check failed with status 1, first: FAIL broadcast to u_tile_r0_c0 operand register (127 bits) in 1..2 stages, 0 unreached (plan 2, limit 3)
   PASS selftest tile_position: the check failed with status 1, first: FAIL u_tile_r0_c1 is tied to row 0 column 2 (expected row 0 column 1)

In the latency run the loaded stall net took the setup slack from the stall
register to the enables of ``u_tile_r0_c0`` to -1723.6 ps, against 132.8 ps
without the fault. The position run also reported the
stall net as the driver of ``tile_row[0]`` of ``u_tile_r3_c3``.

Timing model check
------------------

The model check runs the level's timer with each input launched from a
virtual copy of its clock and reads every arc from the worst paths of each
capture clock. It first took a path's data delay as its data arrival less
its first point's arrival. On the top of run ``top-commit-port`` that read
the setup arcs from ``scan_en`` to ``clk_cfg`` registers 943.00 ps above the
model at every corner. Those paths launch on the second ``clk_core`` edge of
the ``clk_cfg`` period, and the path's data arrival holds that edge while
its points leave it out. Read between the first and last points, the worst
path, into ``u_axi_cfg.u_slave.u_core_reset_sync.meta/SE``, gives 248.68 ps
at SS, the model's own value, and the check now passes on both levels at
SS, TT and FF (:doc:`top_corner_eco`). The views self-test still fails the
check on its planted fault::

   PASS views_selftest liberty_model: the check failed with status 1, first: FAIL liberty_model setup: 768 arcs within 3 ps of the timing run, largest difference +20.00 ps at bc_valid rise (model -128.20 ps, run -148.20 ps)

Weaknesses
----------

* The timing self-test plants its faults into the routed top, on which
  every flat item passes without a fault, so each failure above comes from
  its fault.
* The promise reads each pin's arrival at the top cell that drives it, so a
  long last wire in the top makes the margin look smaller than it is. It
  never makes a broken promise pass.
* The position check reads the netlist only. That each copy also stands at
  its row and column in the layout is the final floorplan check's part,
  which places and checks the tiles by the same ties.
* Verilator is two-state, so the scan flush sees no unknown values. The
  four-state Icarus flush of the flat top takes 96 minutes and was run only on
  a scratch stitch.
* The reset run is on the RTL, where an ``if`` treats an unknown as false, so
  it can miss an unknown that a netlist would show.
