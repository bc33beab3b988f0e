Runs
====

Each row is a run that decided something. Timing is at SS (setup) and FF
(hold) with the project's SDC, 5% derate and the specification's
uncertainties. Before the clock tree the clocks are ideal and the wires are
estimated from placement. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-l4-booth
     - ``splat_tile``, 4 lanes
     - Placement
     - -324
     - -22,500
     - not timed
     - not routed
     - not routed
     - 7,916 (synthesis)
     - :doc:`splat_tile_synthesis`
   * - tile-l4
     - ``splat_tile``, 4 lanes
     - Placement
     - -45.8
     - -1,238
     - not timed
     - not routed
     - not routed
     - 7,037 (synthesis)
     - :doc:`splat_tile_synthesis`, :doc:`lanes_sizing`
   * - tile-l2
     - ``splat_tile``, 2 lanes
     - Placement
     - -29.6
     - -186.2
     - not timed
     - not routed
     - not routed
     - 4,348 (synthesis)
     - :doc:`lanes_sizing`
   * - tile-l2-cts
     - ``splat_tile``, 2 lanes
     - Clock tree and repair
     - -58.2
     - -275.5
     - -3.9
     - not routed
     - not routed
     - see the record
     - :doc:`splat_tile_backend`
   * - tile-l2-route
     - ``splat_tile``, 2 lanes
     - Routed, GDS
     - -52.0
     - -281.6
     - -10.8
     - 0
     - 0
     - 5,138 (routed)
     - :doc:`splat_tile_backend`
   * - top-place
     - ``globeflower_hbs``
     - Placement
     - +20.3
     - 0
     - not timed
     - not routed
     - not routed
     - 6,269 (synthesis)
     - :doc:`top_placement`
   * - tile-l2-eco
     - ``splat_tile``, 2 lanes, stall split 340 ps
     - Routed, ECO, GDS, full sign-off
     - -1.6
     - -1.9
     - -7.8
     - 0
     - 0
     - 5,129 (routed)
     - :doc:`splat_tile_eco`
   * - tile-l2-repair
     - ``splat_tile``, 2 lanes, slew repair in the ECO
     - Routed, ECO, GDS, full sign-off
     - -4.9
     - -11.4
     - -7.6
     - 0
     - 0
     - 5,129 (routed)
     - :doc:`splat_tile_eco`
   * - top-trial-1
     - ``globeflower_hbs``, first chain order
     - Clock tree, stopped in repair
     - -390.8 (before repair)
     - -9,706.7
     - -97.8
     - not routed
     - not routed
     - see the record
     - :doc:`top_trial_cts`
   * - top-trial-2
     - ``globeflower_hbs``, chains through spine flops
     - Clock tree, stopped by RSZ-0060
     - -178.8
     - -14,097.5
     - -91.4
     - not routed
     - not routed
     - see the record
     - :doc:`top_trial_cts`
   * - top-cts
     - ``globeflower_hbs``, ``make final-top``
     - Clock trees and repair; global routing
     - -1.5
     - -1.5
     - +6.8
     - 213 at two passes; 0 after 34
     - not routed
     - see the record
     - :doc:`top_route`
   * - top-east
     - ``globeflower_hbs``, 30 um east margin
     - Routed, fill, GDS, extracted (no ECO)
     - -22.7
     - -134.2
     - -27.6
     - 0 after 3 extra passes
     - 0
     - 175,665 (with the tiles)
     - :doc:`top_route`, :doc:`top_signoff`
   * - top-balanced
     - ``globeflower_hbs``, measured-arrival clock balancing
     - Routed, fill, GDS, extracted, full sign-off (no ECO)
     - -41.2
     - -372.8
     - -13.7
     - 0
     - 0 (router)
     - 175,504 (with the tiles)
     - :doc:`top_balanced`
   * - tile-58
     - ``splat_tile``, 58% utilization, broadcast pins held
     - Routed, ECO, GDS, full sign-off
     - -1.3
     - -2.7
     - -0.8
     - 0
     - 0
     - 5,138 (routed)
     - :doc:`splat_tile_58`
   * - tile-eco-chain
     - ``splat_tile``, 58% utilization, incremental ECO and threshold swaps
     - Routed, ECO, swaps, GDS, full sign-off: SIGNOFF PASS
     - +2.8
     - 0
     - +3.5
     - 0
     - 0
     - 5,138 (routed)
     - :doc:`splat_tile_eco_chain`
   * - top-trunk
     - ``globeflower_hbs``, designed ``clk_core`` trunk, new drain stage
     - Global routing; detailed routing stalled near 290 markers
     - +2.6 (global route)
     - 0
     - -0.5
     - 0
     - 283 after 11 passes
     - see the record
     - :doc:`top_trunk`, :doc:`top_clock_tree`
   * - top-narrow-trunk
     - ``globeflower_hbs``, trunk rule at own width on M4 and M5, threshold-swap ECO
     - Routed, GDS, full sign-off: SIGNOFF FAIL (drc, slack, clocks, electrical, goals)
     - +8.9
     - 0
     - -4.6
     - 0
     - 0 in routing, 6 M6.W.3 at sign-off
     - 8,297 (top cells)
     - :doc:`top_narrow_trunk`
   * - top-group-align
     - ``globeflower_hbs``, drain group on the port registers' mean, repeaters' clock 30 ps later, repair within margins at global route
     - Routed, GDS, full sign-off: SIGNOFF FAIL (open: slack, clocks); rebuilt from the clock-buffer swap ECO: SIGNOFF OPEN (open: clocks)
     - +14.4
     - 0
     - -3.3, +1.6 after the rebuild
     - 0
     - 0 in routing, none judged in the deck's 433 sampled windows
     - 8,322 (top cells)
     - :doc:`top_group_align`
   * - top-early-lead
     - ``globeflower_hbs``, delay rounds measured, early branch ahead of the target, repeater gates buffered
     - Routed, GDS, sign-off from a clean checkout: SIGNOFF FAIL only on the stale ``clocks`` pending row; with the row removed, the release run of the record
     - +8.3
     - 0
     - +0.3
     - 0
     - 0 in routing, none judged in the deck's 433 sampled windows
     - 8,391 (top cells)
     - :doc:`top_early_lead`
   * - top-trim-leaves
     - ``globeflower_hbs``, outlying clock leaves trimmed into a window about the tiles' registers
     - Routed, GDS, sign-off from a clean checkout: tile SIGNOFF PASS, top SIGNOFF OPEN (open: electrical)
     - +9.1
     - 0
     - +0.5
     - 0
     - 0 in routing, none judged in the deck's 433 sampled windows
     - 8,396 (top cells)
     - :doc:`top_trim_leaves`
   * - top-slew-margin
     - ``globeflower_hbs``, global routing repairs slew within 35% of the limit, rebuilt from an empty build folder
     - Routed, GDS, sign-off: tile SIGNOFF PASS, top SIGNOFF PASS
     - +12.4
     - 0
     - +1.5
     - 0
     - 0 in routing
     - 8,426 (top cells)
     - :doc:`top_slew_margin`
   * - tile-three-rows
     - ``splat_tile``, core rounded up to a whole row pair, three rows of margin
     - Routed, GDS, sign-off: SIGNOFF PASS
     - +11.7
     - 0
     - +5.4
     - 0
     - 0 in routing
     - 5,145 (57.6% of the core)
     - :doc:`three_rows`
   * - top-three-rows
     - ``globeflower_hbs`` on the tile of run tile-three-rows, clocks on M4 to M7
     - Detailed routing, stopped on 3 markers after 64 passes
     - +11.7 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 3 (M7 spacing, clock to kept track)
     - not recorded (53,255 cells)
     - :doc:`three_rows`
   * - top-clock-m6
     - ``globeflower_hbs`` on the tile of run tile-three-rows, clocks on M4 to M6
     - Routed, GDS, sign-off: SIGNOFF FAIL (clocks, port skew 52.0 ps); flat skew 129.6 ps
     - +7.8 (models), -19.5 (flat)
     - 0
     - +2.1
     - 0
     - 0 in routing
     - not recorded (53,587 cells)
     - :doc:`three_rows`
   * - top-scale-trial
     - ``globeflower_hbs`` on trial tile views without extraction, clocks on M4 to M7 with M7 at its own spacing, three clock wire scales
     - Global route: spread of the top and the tiles' means 101.2, 91.2 and 127.5 ps at scales 1.0, 1.3 and 1.6
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
     - :doc:`commit_port`
   * - tile-scan-shift
     - ``splat_tile``, the layout of run tile-three-rows, ``scan_en`` free in mode shift
     - Routed, GDS, sign-off: SIGNOFF PASS (27), release bars SIGNOFF PASS (28)
     - +11.7
     - 0
     - +5.4
     - 0
     - 0
     - 5,109.6 (39,856 cells)
     - :doc:`commit_port`
   * - top-commit-port
     - ``globeflower_hbs`` with the intake's port boundary on the tile of run tile-scan-shift, clocks on M4 to M7, repeater window, bounded lifts, wide clock gates on their own ladder levels
     - Routed, GDS, sign-off: SIGNOFF FAIL (slack: four scan-input hold misses; electrical: one slew pin; clocks: a stale pending row); flat skew 119.0 ps
     - +13.0
     - 0
     - -4.0 (FF), -5.1 (SS)
     - 0
     - 0 in routing
     - 8,261.5 (top cells)
     - :doc:`commit_port`
   * - top-corner-eco
     - ``globeflower_hbs`` of run top-commit-port after two buffer ECO rounds planned one corner a session, SLVT swaps on the repeaters' clock branches, the changed nets routed with every other net held
     - Routed, GDS, sign-off: SIGNOFF FAIL (routing: 139 markers, drc: 104 markers, all at the ECO's nets); flat skew 86.8 ps
     - +11.65
     - 0
     - +1.7
     - 0
     - 139 router markers, 104 deck markers
     - 8,262.5 (top cells)
     - :doc:`top_corner_eco`
   * - top-marker-blocks
     - ``globeflower_hbs`` of run top-commit-port after one buffer ECO round, the held route checked for markers against held nets and those nets kept as routed nets, input-port hold endpoints buffered below 8 ps
     - Routed, GDS, sign-off: SIGNOFF FAIL (routing: 44 markers, drc: 21, lvs: 2 shorts, slack: hold -0.9 ps at FF); flat skew 86.5 ps
     - +11.8
     - 0
     - -0.9 (FF)
     - 0
     - 44 router markers, 21 deck markers
     - 8,262.7 (top cells)
     - :doc:`top_marker_blocks`
   * - top-hold-swaps
     - ``globeflower_hbs`` of run top-commit-port after an ECO round that swaps hold paths to RVT and capture clocks to SLVT, one slew buffer routed with every other net held, the route checked against the layout before it
     - Routed, GDS, sign-off: tile SIGNOFF PASS on its new stream, top SIGNOFF PASS; flat skew 85.9 ps
     - +12.95
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 8,261.6 (top cells)
     - :doc:`top_hold_swaps`
   * - top-split-leaves
     - ``globeflower_hbs``, spine on the nearest row, split clock leaves, locked repair rounds at global route
     - Routed, GDS, full sign-off: SIGNOFF FAIL (open: slack, clocks, electrical)
     - +6.1
     - 0
     - -0.3
     - 0
     - 0 in routing, none judged in the deck's 433 sampled windows
     - 8,295 (top cells)
     - :doc:`top_split_leaves`
   * - clock-only-a, clock-only-b
     - ``globeflower_hbs``, the 440 ruled clock nets of run top-trunk alone
     - First detailed-routing pass
     - not timed
     - not timed
     - not timed
     - 0
     - 1,542 and 1,086 (Rect Only 319 and 0 on M4 and M5)
     - not placed anew
     - :doc:`top_rect_only`

The bench runs under ``signoff run signoff/globeflower_hbs.toml --only
lock,design,bench,mutants,coverage``. On the RTL with the two-register drain
output stage, every one of the twelve runs passed, with these figures
(:doc:`drain_output_stage`, :doc:`stall_stress`, :doc:`mutants`).

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
``bench_stall_pct`` (workload)         0.000, 9,236 passes, 0 stalled cycles
``stall_pct_stress`` (stress case)     38.393, 258 of 672 passes stalled
Line coverage                          99.4%, 867 of 872
Branch coverage                        99.4%, 344 of 346
Mutants, all modules                   28 of 30 caught (bar 85%)
Mutants, control logic                 19 of 20 caught (bar 70%)
Bench simulation, design's own runs    16.6 s, and 0.39 s for the stress case
=====================================  =========================================

The survivors of an earlier draw were read against the RTL, and none of them
can change a port (:doc:`mutants` gives the current draw):

* ``splat_hazard``, the reset value of the history column. The row masks
  reset to zero, and a wrongly cleared column pairs only with a pass three or
  more stages ahead, which the stall rule never looks at.
* ``splat_profile_table``, pair 15 loaded on every cfg write. The profile
  reaches the tiles only as a full load from pair 0 to pair 15 during a
  commit, so pair 15 ends right.
* ``splat_lane``, bit 5 of the alpha product stuck at 1. Alpha is bits 15:8 of
  the product plus 128, and that sum never carries out of bits 6:0.
* ``axi_cfg_slave``, the acknowledge condition of the SLVERR response. The
  response register it samples is loaded at the edge where the acknowledge
  rises and holds until the next access, so both samples are equal.

A second draw (``--seed 2``) caught 25 of 30, under the 85% bar. Its survivors
are likewise invisible at the ports: the same hazard column reset, a divider
bit that is 0 wherever it is used, a lost reset of an intake register that
clears itself within the minimum reset length, offset bit 1 of the main disc
in y, which is always 0 since the centre is in quarter pixels, and a conflict
of tile (2, 2), which cannot arise since single-column sprites exist only at
bin columns 0 and 31. These are RTL sites that can be simplified. They stay
listed as a miss of that draw.

With two lanes, consecutive passes always alternate row groups, so a pass
never overlaps the pass one ahead in sequence. ``overlap_1`` is therefore
always 0 in operation, and mutants of its logic cannot be caught at the ports.
Hazards arise only in tile columns 0 and 3, since only sprites clipped at the
bin's edge cover a single column. The stress case checks ``PERF_STALLED``
against the model's exact count of back-to-back stalls after each section.
