Top: narrowed trunk rule, incremental ECO and threshold swaps
=============================================================

Run ``top-narrow-trunk`` builds the top from its RTL on the views of run
``tile-eco-chain`` (:doc:`splat_tile_eco_chain`), which has SIGNOFF PASS.

.. list-table:: Changes against run top-trunk
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - ``clock_trunk`` rule at the layers' own width on M4 and M5
     - ``flow/top/clock_trunk.tcl``
     - Detailed routing free of Rect Only markers (:doc:`top_rect_only`)
   * - No rule on the last hop into each tile clock pin
     - ``flow/top/clock_trunk.tcl``
     - Pin access at the tiles' clock pins
   * - East margin of 28 um, against 30
     - ``flow/top.mk``
     - The 210,000 um2 outline goal
   * - ECO on the extracted wires that routes only the changed nets, then threshold swaps
     - ``flow/eco.tcl``, ``flow/eco_swap.tcl``
     - Slew, setup and hold after routing

Floorplan
---------

The outline is 453.33 x 464.94 um, 210,771 um2, with the spine 35.64 um
tall::

   Top cells 6416 um2, scan swap +831 um2, final estimate 8334 um2
   Spine 33.75 um tall for 55% final utilization
   Outline 453.330 x 464.940 um, aspect 1.026, spine 214.920 to 250.560 um

The narrower east margin shortened the width by 2 um, so the spine's
estimate rose from under 33.48 um to 33.75 um. Rows 1 and 2 then snap the
spine to the next height that keeps the tiles' pins on track, 35.64 um, two
rows of tiles' snapping steps above run ``top-trunk``'s 33.48 um. The outline
thus grew by 55 um2 against run ``top-trunk`` and still misses the goal by
771 um2. The spine holds 5,690 um2 of cells after placement, 37% of its
rows, so the 55% estimate is not what binds it.

Clock tree
----------

The trunk took the same structure as in run ``top-trunk``::

   trunk: 4 repeaters over 216.8 um from (3.08, 230.65)
   trunk: clock_trunk rule on 26 nets
   trunk: tiles' registers at 607.9 ps, latest tap load's registers at 553.2 ps at SS
   trunk: 48 ladder buffers over 9 taps, target 606.8 ps at SS

Detailed routing
----------------

Detailed routing on 12 threads ended with no violation after eight passes,
in 1 h 48 min (19,520, 2,367, 1,581, 80, 7, 1, 1 and 0 markers). The first
pass of run ``top-trunk`` had Rect Only markers on M4 and M5 that no later
pass removed; this run had none::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:10:08, elapsed time = 01:47:43, memory = 17041.38 (MB), peak = 21304.93 (MB)

Slew on the extracted wires
---------------------------

The routed wires gave 87 slew misses against the 320 ps limit, up to
576.9 ps at ``place6127/A``. All of them sit on a net that a BUFx10
placement buffer drives across the spine to 58 loads, which global routing
already read at 458.3 ps and its repair left. The swap ECO, the default at
the time of this run, repairs nothing but setup by threshold swaps, so this
run takes the repair ECO (``TOP_ECO=repair``), which repairs slew, setup and
hold on the extracted wires and routes only the nets that it changed::

   ECO 00:52: before slack at ss: setup -47.6 ps, hold 13.3 ps
   ECO 00:52: before slack at ff: setup 161.7 ps, hold -4.6 ps
   ECO 00:52: 87 slew and 0 capacitance misses
   ECO 01:33: legalizing 115 new and 2 resized cells (0 removed), 53184 cells locked
   ECO 01:37: 233 nets changed, wires of 118 destroyed
   ECO 27:26: DRT-1231 on net net6175, wires destroyed

The router's first attempt stopped on a pin without an access point
(``u_depth_sorter.g_bank[0].g_slot[12].payload_q[13]/D``), and the stage
destroyed that net's wires and routed again, as it was written to.

The repair ECO's second attempt left 2,170 markers after its first pass over
the whole die, and about 1,930 after 80% of its second pass, each pass 25
min on 12 threads. It was stopped there, since it would not have finished
within the session, and the top was signed off on its threshold-swap ECO
alone (``TOP_ECO=swap``, the default), whose final database was already
written. The cause of the ECO's markers was not read.

Sign-off
--------

.. list-table:: Top after routing, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - WNS / hold (ps)
   * - Clock tree and repair
     - +12.3 / +7.1
   * - Global route and repair
     - -1.1 / +2.8
   * - Routed, extracted
     - -47.6 / -4.6
   * - After the threshold swaps (36 cells)
     - +8.9 / -4.6
   * - Sign-off
     - +8.9 / -4.6

``signoff run signoff/globeflower_hbs.toml -j 8 --record`` gives::

   SIGNOFF FAIL globeflower_hbs (not signed off): 24 passed; failed: drc, levels; open: slack, clocks, electrical, goals

.. list-table:: Checks that did not pass
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``slack``
     - hold -4.6 ps at FF, 2 endpoints
     - Scan path from the sprite setup into the depth sorter, left by the missing repair ECO
   * - ``electrical``
     - slew 576.9 ps at FF on 80 pins, 87 at SS
     - One placement buffer's net across the spine, left by the missing repair ECO
   * - ``clocks``
     - port skew 54.1 ps against 47.2 ps, clock-pin slew 91.0 ps at TT on 155 pins
     - Drain FIFO leaves below tap 7, one sprite setup port register
   * - ``drc``
     - 6 markers of M6.W.3
     - Double-width trunk wires on M6, now at their own width
   * - ``goals``
     - 210,771 um2 against 210,000 um2
     - Spine snapped to 35.64 um
   * - ``levels``
     - Only the stale pending row, since the tile's run passes
     - Row removed

Setup, LVS, routing, IR, power, crossings, gate-level simulation, equivalence
and mutants pass. The own checks on the same netlists pass the top scan shift through all 16 chains, the broadcast and
stall latencies and their slack at SS and FF (``checks/latency.tcl``), the
broadcast hold promise in all 16 copies (at least 14.1 ps), the tile ties,
SLVT share and M7 keep-out. They fail on the flat skew at SS (136.7 ps
against 100 ps), flat hold at FF (-4.6 ps) and the tile's final utilization
(58.2% against at most 58%).

What was not run
----------------

The repair ECO did not finish. The views (``make views``), their checks and the integration figures were not run on this top, and
the deck checked 433 of the die's 2,162 windows.
