Top: balanced clock tree, routed, full sign-off run
==================================================

Run ``top-balanced`` builds the top again from its RTL on the views of run
``tile-l2-repair``, with every fix that :doc:`top_signoff` called for. It is
the first top whose full sign-off reads a layout with the tiles streamed at
their places.

.. list-table:: Changes against run top-east
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - Absolute LEF paths, 16 tiles inside the die and apart
     - ``flow/gds.py``
     - Tiles streamed at their places (lvs, drc)
   * - Tile halo of the grid cut to half a row
     - ``flow/top/pdn_top.tcl``
     - M5 straps reach the rails along the tiles' edges (ir)
   * - M7 straps run to the die edge
     - ``flow/top/pdn_top.tcl``
     - End enclosure of the last via7_8 arrays (V7.M7.EN.1)
   * - Each scan output timed against its last flop's clock
     - ``flow/globeflower_hbs.sdc``
     - Output hold on ``scan_out[0]`` and ``scan_out[4]``
   * - Measured-arrival balancing after the tree
     - ``flow/top/balance_clock.tcl``
     - Skew, SI-pin hold and port skew
   * - Leaf clusters held to 35 um
     - ``flow/top/cts_top.tcl``
     - Clock-pin slew
   * - Slew repaired with a 20% margin in placement
     - ``flow/top/place_top.tcl``
     - Slew on the ``scan_en`` net

The ECO round was left out (``make final-top views-top TOP_ECO=none``). It
strips and routes every net again, which takes as long as detailed routing,
so the figures below are those of the routed database itself.

Clock tree
----------

The balancing script measured 11,032 sinks, counting each tile's clock pin
with the 222.9 ps insertion delay of its SS view. Three rounds added 223
buffers and narrowed the spread from 190.0 to 91.0 ps at SS on placement
parasitics::

   balance round 1   11032 sinks, earliest  591.9 ps, latest  781.9 ps, spread  190.0 ps, 5% to 95%  644.1 to  754.6 ps
   balance round 3   11032 sinks, earliest  695.1 ps, latest  786.1 ps, spread   91.0 ps, 5% to 95%  703.7 to  768.5 ps

Hold repair after the tree inserted 1,068 buffers, against 4,446 in run
top-cts, and global routing with repair 1,172 more. Global routing ended with
no overflow, and M4 was the busiest layer at 16.2% of its capacity.

.. list-table:: Top by stage, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Placement, estimated wires
     - -15.3
     - -15.3
     - not timed
     - 34,505 in the spine (39.0% of its rows)
   * - Clock trees, before repair
     - -142.1
     - -11,363.3
     - -88.0
     - 47,649
   * - Clock trees and repair
     - +4.0
     - 0
     - +7.5
     - 53,268
   * - Global route, before repair
     - -50.2
     - -860.8
     - -43.1
     - 53,268
   * - Global route and repair
     - -18.5
     - -154.3
     - +2.4
     - 54,719
   * - Routed, filled, extracted, one corner a session
     - -41.2
     - -372.8
     - -13.7 (-8.0 at SS)
     - 54,719

Detailed routing took 2 h 24 min on 12 threads, with a peak of 21.6 GB, and
ended with no violation after five passes. Against run top-east, the routed
top now misses hold by 13.7 ps at FF where it missed by 27.6, and by 8.0 ps
at SS where it missed by 60.7, since the balanced tree leaves less skew
between neighbouring registers. Setup is worse, -41.2 ps against -22.7. The worst path starts at
the ``drain_ready`` input and ends at ``u_drain_ctrl.stored[3]``, whose clock
now arrives at 793 ps behind the balancing buffers, while the input's budget
still counts from the earlier mean arrival and hold repair has put a buffer
on the port. The worst hold path is inside the sprite setup pipeline,
``g_carry[1].fields_q[63]`` to ``g_carry[2].fields_q[63]``::

   final_ss: setup_wns_ss_ps -41.2  setup_tns_ss_ps -372.8  hold_wns_ss_ps -8.0
   final_ff: hold_wns_ff_ps -13.7  hold_tns_ff_ps -660.4  setup_wns_ff_ps 149.3

Fill
----

The finish stage first stopped on two M1 markers of the router's checker at
x = 3.96 um beside the leaf net ``clknet_leaf_5_u_axi_cfg.u_core.live_clk``,
where no fill cell lies. It now counts only markers that touch a fill cell,
replaces those cells with fillers that carry no M1 shapes, and leaves the rest
to the sign-off decks::

   M1 markers after fill: 2, 0 at fill cells, 2 away from fill

.. figure:: ../doc/images/top_final.png

   Routed top of run top-balanced, with placement density in the spine and
   the channels around the sixteen tiles.

Sign-off
--------

.. list-table:: ``signoff run signoff/globeflower_hbs.toml --record``, run top-balanced
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, placement, design, structure, bench, coverage,
       equiv, parasitics, corners, crossings, grid, macros, gatesim, power,
       exceptions, constrained, sdc, rtl, lvs, ir, routing, mutants
     - pass (24)
   * - slack
     - open, setup -41.2 ps at SS on 30 of 27,556 endpoints; hold -13.7 ps at
       FF on 117, -10.2 ps at TT and -8.0 ps at SS
   * - clocks
     - open, port skew 51.1 ps at SS (limit 47.2) on 2 of 480 port
       registers; clock-pin slew 95.4 ps at TT (limit 60) on 213 of 11,108
       pins
   * - electrical
     - open, slew up to 370.6 ps (limit 320) on 23 to 29 pins a corner
   * - drc
     - pass, on 471 of the die's 2,352 windows that the command samples
   * - levels
     - fail in the full run, since the tile's GDS had been streamed again
       after the tile's own run; open in ``--only levels`` after the tile's
       full run was repeated on that GDS (SIGNOFF OPEN, slack alone)
   * - goals
     - pass
   * - record
     - 16 figures written to ``runs/signoff.csv``

The verdict of the full run was::

   SIGNOFF FAIL globeflower_hbs (not signed off): 26 passed; failed: levels; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

lvs, ir, equiv and drc, which failed on run top-east, now pass. The drc
check reports 212,593 markers in 14 rules that it does not judge, since stock
blocks break them too. The clock-pin
slew got worse (213 pins against 39), so the 35 um leaf clusters did not cure
it. The slew misses on signal pins remain because this run skipped the ECO
round, whose ``repair_design`` on the extracted wires cleared the same kind
of miss in the tile.

What was not run
----------------

The ECO round was not run on this layout. Its full reroute would take about
as long as detailed routing, and an ECO that routes only the changed nets
left 605,372 violations in the first pass of the detailed router on the tile
and was dropped. The drain input's budget and the sprite setup hold paths are
not yet fixed.
