Top: spine on the nearest row, split clock leaves, locked repair rounds
=======================================================================

Run ``top-split-leaves`` builds the top from its RTL on the views of run
``tile-eco-chain`` (:doc:`splat_tile_eco_chain`), which has SIGNOFF PASS. It
takes the causes that run ``top-narrow-trunk`` (:doc:`top_narrow_trunk`) left
open one by one.

.. list-table:: Changes against run top-narrow-trunk
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - Spine on the valid row nearest its estimate
     - ``flow/top/floorplan_top.py``
     - The 210,000 um2 outline goal
   * - ``clock_trunk`` rule at each layer's own width with double spacing
     - ``flow/top/clock_trunk.tcl``
     - No M6.W.3 marker on the trunk
   * - Wide and far-driven clock leaves split by k-means groups
     - ``flow/top/clock_trunk.tcl``, ``flow/top/cts_top.tcl``
     - Clock-pin slew under 60 ps at TT
   * - Slew repair at global route where routes miss the limit
     - ``flow/route_global.tcl``
     - The 320 ps slew limit on net6128
   * - Two incremental repair rounds at global route, only new and resized cells legalized
     - ``flow/route_global.tcl``
     - Repair that survives the route of its own cells
   * - Drivers of slow nets swapped to SLVT in the swap ECO
     - ``flow/eco_swap.tcl``
     - Slew misses left by detailed routing

Floorplan
---------

Valid rows for the north tile rows repeat every 2.16 um. The spine's
estimate stayed at 33.75 um, and the row nearest it gives a 33.48 um spine
where the last run took the next row above, 35.64 um::

   Spine 33.75 um tall for 55% final utilization
   Outline 453.330 x 462.780 um, aspect 1.021, spine 214.920 to 248.400 um

The outline is 453.33 x 462.78 um, 209,792 um2, under the 210,000 um2 goal.
After placement the spine holds 5,417 um2 of cells in 14,256 um2 of rows,
38.0%, and placement timing is -32.8 ps at SS on estimated wires (-49.7 ps
in the last run).

Clock tree
----------

The last run's 155 clock pins over 60 ps at TT sat on drain FIFO leaves of
30 sinks over 72 um. On the last run's placed tree the same pins read 73 to
78 ps at SS on estimated wires, and 105 ps on extracted ones, 1.44 times
more, while TT read 1/1.155 of SS. The stage now holds 55 ps at SS on the
estimate, where it held 75.

Two trials on the placed top found why the builder's leaves stay long:

.. list-table:: Clock-pin slew at SS on estimated wires after the tree stage
   :header-rows: 1

   * - Tree
     - Pins over 60 ps
     - Worst
     - Cause
   * - Clusters of 10 sinks within 25 um (trial)
     - 96
     - 182.3 ps
     - One H-tree leaf drives 13 sinks over 193 um in ``live_clk``
   * - Clusters of 20 within 35 um, split by sink spread (trial)
     - 72
     - 72.0 ps
     - Leaf buffers legalized 50 to 69 um from compact sink groups in the channels
   * - Clusters of 20 within 35 um, split by spread and by driver distance (this run)
     - 0
     - under 55 ps
     -

The split runs on every clock net whose sinks read over 45 ps at SS. A net
whose sinks span more than 40 um gets one BUFx8 for each k-means group, and
a net whose driver stands more than 20 um from its sinks' centre gets one
at that centre. The split adds 242 buffers on 126 nets; after balancing, no
driver stays over 55 ps::

   trunk: split 126 clock nets over 45.0 ps at SS with 242 buffers
   trunk: tiles' registers at 607.2 ps, latest tap load's registers at 559.1 ps at SS
   trunk: split 0 clock nets over 55.0 ps at SS with 0 buffers

After its repair the stage gives setup +12.0 ps at SS and hold +7.5 ps at
FF.

Global route
------------

The first route has no overflow. Its estimate reads setup -46.2 ps, hold
-25.9 ps and 35 slew misses on scan-enable pins, and repair then meets its
10 ps margins. What the stage does next decides what is left:

.. list-table:: Global route after repair, SS setup and FF hold
   :header-rows: 1

   * - After repair
     - WNS (ps)
     - Hold (ps)
     - Slew misses
     - Cause
   * - Free legalization, fresh route (first attempt)
     - -18.5
     - -14.9
     - 43
     - The fresh route moved the clock wires, and the tree's spread rose from 365.7 to 382.0 ps
   * - Free legalization, incremental route (trial)
     - -40.7
     - -3.7
     - not read
     - Legalization moved old cells, clock buffers among them
   * - Two incremental rounds, old cells locked (this run)
     - +11.0
     - +10.0
     - 1 (320.02 ps)
     -

Each round notes every cell's master, opens the incremental route, repairs,
locks every cell that kept its master, legalizes, and closes the route. The
first round ends at +2.8 and +9.8 ps, and the second repairs 7 setup and 2
hold endpoints. The tree's spread stays at 365.7 ps.

Repair ECO on the last run's database
-------------------------------------

The repair ECO of the last run stopped on DRT-1231 at
``u_depth_sorter.g_bank[0].g_slot[12].payload_q[13]/D``. A trial on that
database with the wires of every net within 0.6 um of a new cell destroyed
(1,246 nets, 1,479 routed in all) stopped on the same pin after 46 min::

   ECO 02:13: wires of 1246 neighbouring nets destroyed within 0.6 um of 117 edited cells
   [ERROR DRT-1231] Pin u_depth_sorter.g_bank\[0\].g_slot\[12\].payload_q\[13\]/D does not have access point
   ECO 46:23: DRT-1231 on net net6175, wires destroyed

So the pin's own access, not its neighbours' wires, is what the new cell
takes. The trial was stopped there. This run repairs at global route with
margin instead, and keeps the swap ECO.

Detailed routing
----------------

Detailed routing on 12 threads ended with no violation after seven passes,
in 2 h 11 min (18,061, 2,337, 1,594, 47, 8, 8 and 0 markers), at a peak of
20.5 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:17:42, elapsed time = 02:11:00, memory = 16042.78 (MB), peak = 20531.10 (MB)

The router's own whole-die check after fill lists 637 markers (434
Lef58EolKeepOut, 107 Metal Spacing, 44 Corner Spacing, 38
Lef58SpacingEndOfLine, 12 Min Width, 2 Short), none of them on M1 at a fill
cell. The sign-off deck judges the GDS.

Swap ECO
--------

The extracted wires read setup -49.4 ps at SS, hold -0.3 ps at FF on one
endpoint and 29 slew misses. The swap ECO took setup to +6.1 ps with 53
threshold swaps, 6 of them on the drivers of slow nets::

   eco_swap: 6 drivers of 7 slow nets swapped to SLVT, 25 slew misses left
   eco_swap: 53 threshold swaps

.. list-table:: Top through the flow, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Slew misses
   * - Placement, estimated wires
     - -32.8
     - not timed
     - 0
   * - Clock tree and repair
     - +12.0
     - +7.5
     - 0
   * - Global route, before repair
     - -46.2
     - -25.9
     - 35
   * - Global route, first round
     - +2.8
     - +9.8
     - not read
   * - Global route, second round
     - +11.0
     - +10.0
     - 1
   * - Routed, extracted
     - -49.4
     - -0.3
     - 29
   * - After the swap ECO (53 cells)
     - +6.1
     - -0.3
     - 25

What is left after the ECO stands on the routed wires alone. The hold miss
is a scan path into the drain FIFO (``u_drain_ctrl.gen_entry[0].entry[11]/SI``).
The slew misses sit on the scan-enable nets of the depth sorter's payload
registers, up to 358.7 ps at FF against the 320 ps limit, which global
routing read just under the limit. Both need new cells on the routed
database, which only the repair ECO makes, and its routing does not finish
at the top (see above).

Sign-off
--------

``signoff run signoff/globeflower_hbs.toml -j 8 --record`` gives::

   SIGNOFF FAIL globeflower_hbs (not signed off): 25 passed; failed: drc, goals; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

``drc`` and ``goals`` failed only on their pending rows, which nothing
failed under any more, and the rows are removed. The deck ran on 433 of the
die's 2,162 windows, as in the last run, so the other windows are not
checked by this run.

.. list-table:: Checks against run top-narrow-trunk
   :header-rows: 1

   * - Check
     - top-narrow-trunk
     - top-split-leaves
   * - ``drc``
     - 6 M6.W.3 markers on the trunk
     - no judged marker in the sampled windows
   * - ``goals``
     - 210,771 um2
     - 209,792 um2, met
   * - ``slack``
     - setup +8.9 ps, hold -4.6 ps on 2 endpoints
     - setup +6.1 ps, hold -0.3 ps on 1 endpoint
   * - ``electrical``
     - slew 576.9 ps on 87 pins of net6128
     - slew 358.7 ps at FF on 24 scan-enable pins, capacitance 23.49 fF on 1 pin
   * - ``clocks``, clock-pin slew
     - 91.0 ps at TT on 155 pins
     - passes
   * - ``clocks``, port skew
     - 54.1 ps at SS on 1 register
     - 66.0 ps at SS on 6 registers, worst ``u_drain_ctrl.full[0]``

Port skew grew on the drain branch, whose registers are clocked early for
the ``drain_ready`` input and now sit 66 ps before the mean of 589 ps. This
run did not trace why the mean moved.

Own checks
----------

``make -k checks`` on this run's final netlists and SPEF gives the flat
setup at SS positive across all 16 tiles, flat skew 96.5 ps at FF (pass)
and 135.9 ps at SS (fail, against 100 ps), and flat hold at FF -0.3 ps on
the endpoint that the sign-off lists. The broadcast hold promise of 14 ps
at the tiles' operand pins holds in 5 of 16 tiles, down to -3.7 ps in
``u_tile_r1_c1``, while the hold slack into every tile's operand register
is 54.2 ps or more. The stall stages pass in all 16 tiles. The rest of the
own checks had not finished when this record was written.

What is open
------------

* Hold, slew and capacitance on the routed database need new cells, and the
  repair ECO's routing stops on DRT-1231 at the top. Legalizing its new
  cells with a site of padding is the next change to try.
* Port skew on the drain branch, and the flat skew at SS.
* The broadcast hold promise in 11 tiles.

The view checks on this run pass every stand-alone SDC and the tile's
timing models. They fail on the top's abstract, which puts 0.001 um2 of M7
obstruction off the level's own metal, and on the top's timing models: the
``min_clock_tree`` arcs differ from the run by up to 225.5 ps at SS, and 12
``clock_to_output`` arcs of ``clk_cfg`` outputs by up to 4.41 ps against the
3 ps tolerance. An earlier version of this record said that every model arc
passed, which the logs in ``build/checks/views`` do not show. Run
``top-group-align`` (:doc:`top_group_align`) traces the first two to the
checks themselves. The tile's final
utilization stays at 58.2% against the floorplan check's 58%, as in run
``tile-eco-chain``. Scan shift passes on the final netlists of the tile and the top, with every
clock gate passing each edge (the top's 16 chains over 4,622 cycles), and the
four-state reset passes.
