Top: first full sign-off
========================

Run ``top-east`` is the routed top of :doc:`top_route`, filled and streamed
without an ECO. ``signoff run signoff/globeflower_hbs.toml`` judged it in full
for the first time. The misses fell into five causes, each with a fix in the
flow or the configuration. Four fixes act on the layout and take effect from
the next run of the top, and three of them were checked again on this layout.

Causes and fixes
----------------

The stream placed the flipped tiles of rows 2 and 3 one tile height low. The
DEF reader looks for a relative LEF path beside the DEF, found no tile LEF
there, made an empty stand-in and placed each flipped copy by that empty
outline. lvs and drc both failed on it (16 cells not at their places, and
254,078 markers in 24 rules, nearly all where the misplaced tiles overlapped
the channel cells near y = 113 to 117 um).
``flow/gds.py`` now makes every LEF path absolute, stops on a missing one,
and checks that the 16 tiles lie inside the die and apart. A DEF with one
tile moved onto another stops the stream, as it should. The top's stream was
written again from the same DEF, and lvs then passed.

VSS dropped 31 mV (4.4%, limit 1.5%) on the rails along the tiles' edges, at
y = 122.58, 226.8 and 255.96 um. The grid's M5 straps stopped at the tiles'
one-row halo, short of those rails, which had no vias and were fed only along
M1 and M2 from the channels. The tile grid's halo in ``flow/top/pdn_top.tcl``
is now half a row, and the rebuilt grid has 27 VSS vias near (169.6, 226.8)
where it had none.

equiv and rtl found 64 tile inputs that differ from the synthesised netlist,
the tiles' ``scan_in`` pins, which the stitcher drives from spine flops. The
configuration now holds them at 0, as the tile reads them only with
``scan_en`` at 1. Both checks then passed on this layout, with no undecided
register.

The two ``clk_cfg`` flops that end chains 0 and 4 missed output hold at
``scan_out[0]`` and ``scan_out[4]`` by 243 ps at SS, since the budget counted
from the mean ``clk_core`` arrival, 600 ps later than theirs. The SDC now
sorts the scan outputs by the clock of their last flop and times each against
its own clock.

The clock tree was the largest cause. The builder's own balancing of the 119
top clock gates against the ungated registers and the tiles left the spine's
registers spread from 366 to 811 ps at SS, and the flat check read a global
skew of 228 ps at SS and 132 ps at FF against the 100 ps target. Hold misses
on SI pins, the port-register skew and two tile-to-tile chain paths all
follow from it. ``flow/top/balance_clock.tcl`` now measures every register's
arrival after the tree, counts each tile as its pin's arrival plus the 222 ps
insertion delay of its view, and delays the early subtrees by chains of
buffers until all fall in a 70 ps window. On the placed top of this run it
took four rounds and 142 buffers.

.. list-table:: Clock arrival of the spine's registers and the tiles at SS, placement parasitics, on the tree of this run
   :header-rows: 1

   * - Tree
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - 5% to 95% (ps)
   * - Builder alone
     - 609.7
     - 814.0
     - 204.3
     - 643.5 to 786.9
   * - Builder and balancing
     - 727.7
     - 812.6
     - 84.9
     - 742.7 to 789.8

Leaf clusters of the tree are held to 35 um, since the 104 ps clock-pin slew
at TT came from a long leaf wire. Placement repairs slew with a 20% margin,
since the routed ``scan_en`` net reached 382 ps at SE pins. Both take effect
from the next run.

Sign-off of run top-east
------------------------

.. list-table:: ``signoff run signoff/globeflower_hbs.toml``, run top-east
   :header-rows: 1

   * - Check
     - Full run
     - After the fixes, on the same layout
   * - lock, rebuilt, size, structure, design, placement, crossings, grid,
       bench, macros, parasitics, corners, coverage, exceptions,
       constrained, sdc, power, routing, gatesim, mutants, goals
     - pass (21)
     - not run again
   * - lvs
     - fail, 16 tiles not at their places
     - pass, 7 of 7
   * - drc
     - fail, 24 rules, 254,078 markers, nearly all at the misplaced tiles
     - fail, V7.M7.EN.1 only, 22 markers in 471 of 2,352 sampled windows
   * - equiv, rtl
     - fail, 64 tile inputs differ; rtl also left 20 registers undecided
     - pass, 6 of 6 and 7 of 7
   * - ir
     - fail, VSS 4.43% (limit 1.5%)
     - not run again; the grid fix needs a new layout
   * - slack
     - open, setup -22.7 ps SS, hold -60.7 ps SS and -27.6 ps FF,
       output hold -243 ps SS
     - output hold passes with the new SDC; setup and SI-pin hold need a
       new layout
   * - clocks
     - open, port skew 100.5 ps (limit 47.2), clock-pin slew 103.7 ps TT
       (limit 60)
     - needs a new layout
   * - electrical
     - open, slew 382 ps at SS (limit 320) on 33 pins of ``scan_en``
     - needs a new layout
   * - levels
     - fail, the tile's report said FAIL
     - not run again; the tile's run then had a listed miss that no longer
       failed
   * - record
     - fail, no row in ``runs/signoff.csv``
     - the next full run of the top records

The project's own checks on the routed top of this run:

.. list-table:: ``make checks`` on run top-east
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup at SS
     - fail, -22.7 ps on 15 endpoints
   * - Flat hold at FF
     - fail, -137.2 ps on 189 endpoints; -12.4 ps between tiles r3_c2 and r3_c3
   * - Skew of ``clk_core``, top and all tiles
     - fail, 227.8 ps at SS and 132.2 ps at FF (limit 100)
   * - Register stages of the broadcast and the stall
     - pass, 2 stages to all 16 tiles
   * - SLVT share
     - pass, 0.2% at the top and 1.4% in the tile
   * - Floorplan, channels and M7 keep-out on the routed database
     - pass, 57 items
   * - Scan shift through the flat netlist
     - pass, 16 chains, 69,556 flops
   * - Four-state reset simulation
     - pass

M7 end enclosure
----------------

With the tiles in place, drc found one rule left. V7.M7.EN.1 marked 22
places along the die's top edge, for example at (73.25, 480.98) and
(70.37, 478.34) um. pdngen trims each M7 strap to end at the last via7_8
array under the top M8 strap, so that VDD straps ended at y = 480.996 um,
flush with the via's top edge, and VSS straps at 478.356 um. The M7 straps
in ``flow/top/pdn_top.tcl`` now run to the die edge. This takes effect from
the next run of the top.

What was not checked
--------------------

drc on the restreamed GDS sampled 471 of its 2,352 windows, so other rules
may still fail in the windows that it did not read. ir, clocks, electrical
and levels were not run again on this layout. No full sign-off of a layout
with all the fixes has run yet, and the figures of this page come from
layouts built before them.
