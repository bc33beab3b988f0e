Both levels on the tile with three rows of margin
=================================================

Run ``tile-three-rows`` builds the tile with its core rounded up to a whole
row pair, and run ``top-clock-m6`` builds the top on that tile's views with
its clock nets kept off M7. Both ran from a clean clone of commit
``4c06791`` into an empty build folder on a new machine, with one
``make -j2 signoff views RECORD=--record SIGNOFF_JOBS=8`` after the tile's
own targets.

.. list-table:: Changes against runs tile-eco-chain and top-slew-margin
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - The tile's core side is rounded up to a whole row pair, with three rows of margin in place of four
     - ``flow/tile/floorplan.tcl``
     - Tile utilization at most 58% in the same 96.12 um outline
   * - The tile's detailed routing and ECO run on 14 threads, not 10
     - ``Makefile`` (``ROUTE_THREADS``)
     - Time of the tile's routing
   * - The top's clock nets route on M4 to M6, not M4 to M7
     - ``flow/top.mk`` (``TOP_CLOCK_LAYERS``), ``flow/top/floorplan_top.py``
     - No clock wire beside a kept M7 track
   * - The top's detailed routing stops after 24 passes, not 64, and a repair routes again the nets that any markers name
     - ``flow/top.mk``, ``flow/top/route_repair.tcl``
     - Bound the time of a route that stalls on a few markers

Tile at 58%
-----------

The floorplan sized the core from the synthesized cells and the measured
growth of 11.1%, and rounded the side to the nearest row pair. For the
tile's 5,127 um2 estimate at 58% that is 174.1 pairs, which became 174, so
the routed tile of run ``tile-eco-chain`` held 5,137.8 um2 of cells in an
8,828 um2 core, 58.2%. The side is now rounded up, to 175 pairs or 94.50 um.
Three rows of margin, 0.81 um, keep the die at 96.12 um, and the pins still
fit on the edges::

   Cells 4348.4 um2, scan swap +266.3 um2, final estimate 5126.9 um2
   Core 94.50 x 94.50 um for 58% final utilization
   Taps 35.8 um2, planned final utilization 57.8%

.. list-table:: Tile, against run tile-eco-chain
   :header-rows: 1

   * - Figure
     - tile-eco-chain
     - tile-three-rows
   * - Core and die
     - 93.96 and 96.12 um
     - 94.50 and 96.12 um
   * - Setup at SS and hold at FF at global routing
     - -11.0 and -12.3 ps
     - -4.1 and +4.4 ps
   * - Global-route overflow
     - 0
     - 0
   * - Extracted wires before the ECO
     - -0.2 and -6.6 ps
     - +18.4 and -1.2 ps
   * - ECO
     - hold buffers and 111 nets routed again
     - 9 hold buffers, 18 nets routed again, 0 violations
   * - Final setup at SS and hold at FF (``final_ss``, ``final_ff``)
     - +2.8 and +3.5 ps
     - +11.7 and +5.4 ps
   * - Cells, of them SLVT
     - 39,760, 2.2%
     - 39,856, 3.2%
   * - Final utilization, the project's floorplan check
     - 58.2%, fails
     - 57.6%, passes
   * - Outline
     - 9,239 um2
     - 9,239 um2

Detailed routing ended with no violation after seven passes in 36 min on
14 threads, and the ECO's route of 18 nets took 27 min. The threshold swaps
found nothing to do. The tile's sign-off run gave::

   SIGNOFF PASS splat_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's abstract differs from the old one only in its M6 supply pins,
which sit 0.27 um lower and reach 0.27 um further at each end.

Top clock nets off M7
---------------------

Run ``top-three-rows``, the first top on this tile, ended detailed routing
after all 64 passes in 3 h 11 min with three markers, held at three to
five from pass 8. All three were M7 spacing between an obstruction and
two clock root nets of the depth sorter,
``clknet_0_u_depth_sorter.g_bank[1].g_slot[6].payload_clk`` and
``...g_slot[0].payload_clk``, near x 121 to 126 um and y 248 to 252 um.

The obstructions are the M7 tracks kept for the image bus, one in three.
M7 has a pitch of 64 nm, a width of 32 nm and a spacing of 32 nm, and the
clock nets carry double spacing, 64 nm: the tree builder gives its root
nets that rule and the designed trunk takes the same. A wire on a free
track stands 32 nm from the kept track beside it, and with one track in
three kept, every free track has a kept neighbour. No clock wire on M7 can
meet its rule there, so the router could only move the wire elsewhere, and
it did not. The clock nets now route on M4 to M6. Why the earlier tops routed clean
with M7 allowed was not traced, since their databases are gone.

Top on the new tile
-------------------

The top's stages up to the clock tree repeat run ``top-three-rows``, with
-34.2 ps of setup after placement and +13.1 ps setup and +4.7 ps hold after
the tree. Global routing, now with the clocks on M4 to M6, ended with no
overflow at +14.7 ps setup and +10.0 ps hold, and 53,587 top cells. M6
carries 5.5% of its capacity and M7 4.4%::

   M6             2118625        117207            5.53%             0 /  0 /  0
   M7             2950020        130098            4.41%             0 /  0 /  0
   Total         11782243       1269622           10.78%             0 /  0 /  0

Detailed routing ended with no violation after nine passes (17,591, 2,433,
1,254, 62, 10, 10, 2, 2 and 0 markers), in 2 h 08 min on 12 threads at a
peak of 21.2 GB, so the repair step did not run::

   [INFO DRT-0267] cpu time = 19:04:14, elapsed time = 02:08:28, memory = 17019.11 (MB), peak = 21240.47 (MB)
   Routing violations: 0

The repair step was tried once on the routed tile, with a planted report
that named two signal nets and the tile's ``clk_core`` root. It destroyed
the three nets' wires and routed them again to no violation in one round
(328, 328, 328, 17, 4, 4 and 0 markers, 57 min on 4 threads beside other runs). On a
report that names a net not in the design, or markers with no net, it
stops with an error.

The extracted wires read -27.4 ps of setup at SS and +2.1 ps of hold at FF.
Six threshold swaps took setup to +7.8 ps, and the final timing of the top
on the tile's models, one corner a session, is +7.8 ps of setup at SS and
+2.1 ps of hold at FF.

Clock skew
----------

With the clocks off M7 the top's own tree lost its balance. The project's
flat check, on both final netlists and every tile copy's SPEF, reads::

   FAIL clk_core global skew at ss 129.6 ps over 69758 registers, related 262.5 ps on clk_core from u_axi_cfg.u_core.access_error_q/CLK to u_axi_cfg.u_core.u_shadow_gate.u_icg/CLK (limit 100 ps)

   Level          Registers  Earliest ps    Latest ps    Spread ps
   top                11310        530.5        653.6        123.1
   u_tile_r3_c1        3653        524.0        587.6         63.6

The top's own registers spread over 123.1 ps, against 80.4 ps in run
``top-trim-leaves``, whose tree the same scripts built. The latest is a payload
register of the depth sorter. A probe of its clock path at SS on the final
database and SPEF shows where the time goes::

   9   37.6   50.5   35.1  603.6 ^ clkbuf_0_u_depth_sorter.g_bank[0].g_slot[0].payload_clk/Y (BUFx12_ASAP7_75t_L)
   9   11.9   31.4   93.8  697.4 ^ clktrunk_split_9/Y (BUFx8_ASAP7_75t_L)

The root net of the slot's gated clock carries 37.6 fF, and the stage
behind it takes 93.8 ps, most of it wire. Two nets of this kind, the
depth sorter's gated payload clocks, held the M7 markers in run
``top-three-rows``. On M4 to M6, with double spacing, they are
slower, and nothing after the tree rebalances them. The trunk's west
branch (``clktrunk_spine_west``) gains too, 67 to 76 ps a stage.

The sign-off's ``clocks`` check fails on port skew for the same reason,
the drain controller's registers now arriving 52 ps before the mean::

   fail port_skew/func/SS/clk_core: 0.052031 ns (at most 0.04715), u_drain_ctrl.full[0]/CLK at 0.5354, mean 0.5874; 4 of 725 port registers over

and the flat setup check misses by 19.5 ps on the stall path into the far
tile's clock gate, where the top's models still meet it::

   FAIL flat setup slack at ss across u_tile_r3_c3 (in) -19.5 ps (limit >= 0)

Keeping clock nets off M7 cures the markers but costs the skew. Clock
rules that keep double spacing on M4 to M6 and take M7's own spacing on M7
would let a clock wire sit on a free M7 track beside a kept one. A trial
judged that at global routing with ``runs/probes/clock_layers_trial.tcl``.
It reads the tree database of run ``top-clock-m6``, sets the M7 spacing of
the ``clock_trunk`` rule and of the builder's rules ``CTS_NDR_0`` onwards
from 64 to 32 nm, routes globally with the clocks on M4 to M7, and runs
``flow/top/report_clock_tree.tcl`` at SS on the routed estimate in place of
the placement one. The same trial with the clocks on M4 to M6 and the rules
untouched gives the baseline. Neither runs the stage's repair.

.. list-table:: Global-route trial from the tree of run top-clock-m6, SS
   :header-rows: 1

   * - Figure
     - Clocks on M4 to M6
     - M4 to M7, single M7 spacing
   * - Spread of the top's registers
     - 131.8 ps (585.0 to 716.8)
     - 110.2 ps (584.5 to 694.6)
   * - Tile clock pins, nearest and farthest, with the tile's 241.3 ps
     - 612.3 and 633.1 ps
     - 600.4 and 620.5 ps
   * - Port registers over the 47.2 ps limit
     - 5
     - 1
   * - Clock guides on M6 and M7
     - 145 and 4
     - 164 and 23

The routed run read 129.6 ps where its baseline estimate reads 131.8 ps, so
the estimate tracks the routed figure. The M7 rule takes about 22 ps off
the spread but leaves it above 100 ps, so it cannot close the skew alone.
The tree also needs the long gated roots of the depth sorter shortened or
balanced against the routed layers. Neither has been run to a detailed
route.

Sign-off
--------

The make target ran ``signoff run --record`` on the tile and then the top.
The tile passes, as in its own run above. The top fails only on its
clocks, the port skew that the pending list names::

   PASS  drc          3 of 3 items passed, 2821 s
   FAIL  clocks       15 of 16 items passed, 554 s
   SIGNOFF FAIL globeflower_hbs (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

runs/signoff.csv now holds the figures of these two runs. The release bars
ran on the tile (``--out build/signoff-release/splat_tile``) and gave::

   SIGNOFF PASS splat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release bars were started beside its sign-off run and stopped
after five minutes, when a watchdog found under 3 GB of memory free. They
were not run again, since the top's sign-off failed.

Own checks
----------

``make -k checks`` ran inside the same ``make signoff`` on the final views
of both runs. The flat report named the worst path only for each tile
copy's boundary, so ``checks/flat_timing.tcl`` now also names the worst
path of the corner, and ``checks-flat-ff`` ran again on the same views to
name the hold miss::

   flat_timing ff:  472 s  worst hold path -0.4 ps from scan_in[2] to u_depth_sorter.g_bank[1].g_slot[9].payload_q[29]/SI

``make checks-selftest-timing`` then ran on the changed check, and every
timing and layout check failed on its planted fault::

   selftest: 2001 s  every check failed on its fault

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing at SS (``checks-flat-ss``)
     - FAIL, setup -19.5 ps on 3 endpoints, the stall path into ``u_tile_r3_c3``; skew 129.6 ps against 100 ps
   * - Flat timing at FF (``checks-flat-ff``)
     - FAIL, hold -0.4 ps on one endpoint, from ``scan_in[2]`` to ``u_depth_sorter.g_bank[1].g_slot[9].payload_q[29]/SI`` in the top, a register of the late depth-sorter payload clocks; every path into and out of each tile copy meets hold; skew 97.7 ps, passes
   * - Latency stages at SS and FF
     - FAIL at SS on the same stall stage into ``u_tile_r3_c3``; every other stage passes
   * - Tile position ties
     - PASS, every copy's ``tile_col`` and ``tile_row`` pins driven by tie cells alone
   * - SLVT share
     - PASS, 3.2% of the tile's cells (1,293 of 39,856) and 0.2% of the top's (120 of 53,571)
   * - Final floorplan, tile
     - PASS, final utilization 57.6% against 58%, die 96.12 um square
   * - Final floorplan, top, with the routed M7 keep-out
     - PASS, 57 items, no routed wire on a kept M7 track (0 of 3,873 M7 shapes)
   * - Scan shift, tile and flat top
     - PASS, 4 tile chains of 913 and 914 flops; 16 top chains of 4,365 and 4,366 flops, 69,850 flops, all 5,232,104 clock-gate edges passing
   * - Four-state reset (Icarus, RTL)
     - PASS, no control output unknown after reset
   * - Hand-off views against their sources
     - PASS, abstracts against the routed databases, every Liberty model's arcs within 3 ps of the timing run, stand-alone SDCs against the project's
