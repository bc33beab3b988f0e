Top: outlying clock leaves trimmed into a window about the tiles' registers
============================================================================

Run ``top-trim-leaves`` (flow of commit ``85b5d34``) builds the top from the
placement of run ``top-split-leaves``, on the views of run
``tile-eco-chain``, which has SIGNOFF PASS. Floorplan, placement and the
tile are unchanged from run ``top-early-lead`` (:doc:`top_early_lead`). It
takes the flat ``clk_core`` skew at SS, which that run left at 128.6 ps
against the specification's 100 ps.

.. list-table:: Change against run top-early-lead
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - Register leaves outside a window of 30 ps about the tiles' mean at SS are trimmed: a late leaf moves one level up its own tree, an early one gets delay buffers
     - ``flow/top/clock_trunk.tcl`` (``trim_clock_leaves``), ``flow/top/cts_top.tcl``
     - The flat skew at SS

Cause
-----

The flat check reads the clock arrival at all 69,758 registers of the
block on the final netlists and SPEF. In run top-early-lead the tiles'
registers lay between 541.4 and 602.7 ps at SS and the top's between 521.9
and 650.5 ps. A probe grouped every top register by its trunk load and its
clock gate on the tree stage's database and on the routed one (SS, placement
estimate and final SPEF)::

   probe: clktrunk_leaf_3 -                          1   551.3   551.3   551.3
   probe: clktrunk_leaf_2 -                         15   562.4   562.7   562.8
   probe: clktrunk_bundle_2 u_depth_sorter.g_bank[*].g_slot[*].u_payload_gate.u_icg   2112   587.5   607.9   658.5

The columns are the count and the earliest, mean and latest arrival in ps.
Two causes stand out.

* The ladders of taps 2 and 3 end short. Each level of a ladder gives about
  16 ps where the stage assumed 20 ps, so the loads that need the top level
  stop 40 to 55 ps before the target. ``u_sprite_setup.valid_q[0]`` hangs
  alone on ``clktrunk_leaf_3`` at level 11, and
  ``u_axi_cfg.u_core.pipeline_idle_q`` with 14 other registers on
  ``clktrunk_leaf_2`` at level 9.
* The depth sorter's payload registers of slots 4 to 7 lie in the channel
  at x 111 um, up to y 303 um, while their clock gates stand in the spine.
  The builder's tree below each gate has four levels, and the leaves that
  reach the channel get one more from the split step, so they arrive 45 ps
  after their neighbours. Routing took these leaves only 8 ps earlier than
  the estimate, where the compact leaves moved 30 to 39 ps.

The ladders balance each tap load's mean, so neither shows in the load's
own figure.

Fix
---

After the ladders, the drain group and the early branch are set, the tree
stage groups the top's registers by the driver of their clock pin and
judges each group against a window of 30 ps either side of the tiles' mean
at SS on the estimate (576.2 to 636.2 ps). The repeaters' registers keep
their offset for the broadcast hold promise and stay out.

* A group later than the window moves its driver's input one level up its
  own tree, behind the same clock gates. A parent left without loads is
  removed, which takes one buffer out of the path.
* A group earlier than the window gets one to three BUFx4 ahead of its
  driver, or ahead of its clock gate when the gate drives registers alone.

Four rounds ran, each on a fresh estimate::

   trunk: trim round 1, registers 550.5 to 660.8 ps at SS against 576.2 to 636.2, lifted 63 leaves, delayed 7
   trunk: trim round 2, registers 573.7 to 644.9 ps at SS against 576.2 to 636.2, lifted 17 leaves, delayed 0
   trunk: trim round 3, registers 573.7 to 646.4 ps at SS against 576.2 to 636.2, lifted 8 leaves, delayed 0
   trunk: trim round 4, registers 573.7 to 642.2 ps at SS against 576.2 to 636.2, lifted 1 leaves, delayed 0

A first trial lifted only leaves whose parent kept other loads. The
channel leaves' parents drive them alone, so they stayed, and their
parents' parents took the lifted siblings' load: the latest register went
from 660.8 to 672.4 ps. Removing the lone parent fixed that.

The probe is ``runs/probes/clock_groups.tcl``. It reads a top database with
the stages' environment, and a slow-corner SPEF when the wires are routed.

Clock tree
----------

.. list-table:: Tree stage, placement estimate at SS
   :header-rows: 1

   * - Figure
     - top-early-lead
     - top-trim-leaves
   * - Top registers, earliest and latest, repeaters aside
     - 551.3 and 658.5 ps
     - 571.9 and 638.3 ps
   * - Repeater gates' registers, latest
     - 654.5 ps
     - 654.5 ps
   * - Setup at SS and hold at FF after repair
     - +11.5 and +7.8 ps
     - +11.4 and +8.1 ps
   * - Hold buffers of the stage
     - 5,294
     - 5,099
   * - Top cells after the stage
     - 53,403
     - 53,180

The repeaters stay 17 ps past their aim of 636.2 ps, as in the last run, so
they set the latest arrival on the estimate. The lifted leaves removed more
buffers than the early leaves gained.

Global route
------------

Global routing has no overflow after 12 extra iterations (8 in the last
run, counted the same way). Setup at SS and hold at FF read -59.7 and
-18.4 ps before repair and +10.7 and +10.0 ps after the two locked rounds
(-60.4 / -11.1 and +11.3 / +10.0 ps in the last run).

Detailed routing
----------------

Detailed routing on 12 threads ended with no violation after seven passes
(18,148, 2,405, 1,490, 54, 3, 3 and 0 markers), in 1 h 52 min at a peak of
20.8 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:59:11, elapsed time = 01:52:24, memory = 15949.43 (MB), peak = 20822.48 (MB)

Swap ECO and slew
-----------------

The extracted wires read setup -35.4 ps at SS and hold -3.6 ps at FF. The
threshold swaps took them to +9.1 and +0.5 ps::

   eco_swap: 4 drivers of 5 slow nets swapped to SLVT, 15 slew misses left
   eco_swap: 4 clock buffers and gates swapped to SLVT ahead of hold misses, hold 0.5 ps
   eco_swap: 39 threshold swaps

The slew misses are new in this run. They sit at the far pins of three
nets of the depth sorter and the broadcast, whose routed wires are about as
long as in the last run (net6187 144.1 um against 138.6 um, net6132 167.7
against 156.2 um, net6809 182.7 against 182.3 um) but read far slower. The
driver of net6187 gives a 12 to 38 ps edge at its own pin, while its far
pins see 300 to 340 ps, and a BUFx10 of either threshold gives the same::

   place6187/Y ^ 11.88:38.18 v 11.25:23.88
   place6184/A ^ 300.81:339.65 v 292.98:337.60

So the wire sets these edges, and only a buffer on the net or a new route
repairs them. The swap ECO can do neither. Global routing repairs slew
with a margin of 20% on its estimate, and its report showed no miss.

The sign-off's ``electrical`` check, run alone on the final database, gives::

   fail slew/func/SS: 8 pins over; worst gen_quadrant[2].repeater_data[64]/D 0.3337 ns (at most 0.32), gen_quadrant[0].repeater_data[64]/D 0.3256 ns (at most 0.32)
   fail slew/func/TT: 5 pins over; worst place6184/A 0.3264 ns (at most 0.32), place6182/A 0.326 ns (at most 0.32)
   fail slew/func/FF: 11 pins over; worst place6184/A 0.3381 ns (at most 0.32), place6182/A 0.3377 ns (at most 0.32)

``place6184/A`` read 281.8 ps at TT in the last run's sign-off, which passed.
``signoff/pending`` lists the check with these figures.

Repair ECO
----------

The flow's repair ECO (``flow/eco.tcl``, ``make final-top TOP_ECO=repair``)
buffers such nets on the extracted wires and routes only the changed nets
again. It ran on a copy of this run's routed database, with the rule's
environment and 12 threads::

   ECO 00:50: 16 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO 01:27: legalizing 10 new and 1 resized cells (0 removed), 54025 cells locked
   ECO 01:33: wires of 364 neighbouring nets destroyed within 0.6 um of 11 edited cells
   ECO 01:36: detailed route, attempt 1, 385 nets to route

The router's first pass over the kept wires took 27 min and counted 2,593
markers, as the tile's incremental route did (:doc:`eco_incremental`).
The second pass was at 80% of the die with 1,500 markers when the stage was
stopped, 1 h 36 min after it started, with the sign-off below running beside
it on the same machine. Its database was not finished, so this run's top
keeps the swap ECO alone, and the slew misses stand. The time does show
that the repair ECO at the top takes well over an hour, against the aim of
30 minutes.

Flat skew
---------

The flat check on the final netlists and SPEF reads, at SS::

   Level          Registers  Earliest ps    Latest ps    Spread ps
   top                11310        543.6        624.0         80.4
   u_tile_r0_c3        3653        534.7        580.9         46.2
   u_tile_r1_c0        3653        559.7        605.9         46.2

   Earliest 534.7 ps at u_tile_r0_c3/mask_t4[2]/CLK
   Latest   624.0 ps at gen_quadrant[3].repeater_data[120]/CLK
   Global skew 89.3 ps, related skew 254.3 ps on clk_core

.. list-table:: Flat clk_core skew on the final netlists and SPEF
   :header-rows: 1

   * - Figure
     - top-early-lead
     - top-trim-leaves
   * - Global skew at SS, against 100 ps
     - 128.6 ps
     - 89.3 ps
   * - Global skew at FF
     - 83.2 ps
     - 66.7 ps
   * - Top registers at SS, earliest and latest
     - 521.9 and 650.5 ps
     - 543.6 and 624.0 ps
   * - Earliest register at SS
     - ``u_sprite_setup.valid_q[0]``
     - ``u_tile_r0_c3/mask_t4[2]``
   * - Latest register at SS
     - ``u_depth_sorter.g_bank[1].g_slot[6].payload_q[17]``
     - ``gen_quadrant[3].repeater_data[120]``

Both ends now lie at the tiles' registers and the broadcast repeaters,
whose late clock the hold promise asks for. Routing moved both ends of the
top's registers about 30 ps earlier than the tree stage's estimate (571.9 to
543.6 ps and 654.5 to 624.0 ps), and the channel leaves no longer stand
out.

Sign-off
--------

One ``make -j2 signoff RECORD=--record SIGNOFF_JOBS=8`` in a clean
checkout of commit ``7041212``, whose build folder is the link to the stage
databases, rebuilt nothing and took 69 min. The tile gives::

   SIGNOFF PASS splat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

and the top::

   SIGNOFF OPEN globeflower_hbs (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, faults, record

Port skew passes at every corner, 38.3, 27.5 and 26.0 ps at SS, TT and FF
against 47.2 ps (38.2, 27.3 and 25.5 ps in the last run). The deck ran on
433 of the die's 2,162 windows, as in the last runs, and passed.
runs/signoff.csv holds the figures of this run. The release bars were not
run, since an open item fails them.

Own checks
----------

``make -k checks`` ran inside the same ``make signoff``, after ``make
views``.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup at SS, all 16 tiles by path
     - Pass, +9.1 ps
   * - Flat hold at FF
     - Pass, +0.5 ps
   * - Broadcast hold promise, 14 ps at FF
     - Pass in all 16 tiles, 18.6 ps or more (``u_tile_r1_c0``)
   * - Flat skew of ``clk_core``
     - Pass, 89.3 ps at SS and 66.7 ps at FF
   * - Latency stages
     - Pass, 2 and 3 stages, every slack positive (:doc:`latency_stages`)
   * - SLVT share
     - Pass, 0.3% of the top's cells (151 of 54,026)
   * - Floorplans and M7 keep-out
     - Pass at the top; the tile's final utilization stays at 58.2% against 58%
   * - Scan shift, tile and all 16 top chains
     - Pass
   * - Four-state reset
     - Pass
   * - Abstracts of both levels
     - Pass
   * - Timing models
     - Fail for the top at SS and TT on ``min_clock_tree_path`` of ``clk_core``; every other arc of every model passes
   * - Stand-alone SDCs
     - Pass

The model check reads::

   FAIL liberty_model min_clock_tree: 4 arcs within 3 ps of the timing run, largest difference -240.57 ps at clk_core fall (model 309.37 ps, run 549.94 ps)
   FAIL liberty_model min_clock_tree: 4 arcs within 3 ps of the timing run, largest difference -171.68 ps at clk_core fall (model 246.83 ps, run 418.51 ps)

The rising edge of the same arc misses too (293.7 ps in the model at SS),
and the check reports the larger difference. The check takes the earliest
arrival over every register clock pin, with each tile's own insertion added
at its clock pin. A session set up as the view stage sets it up (slow
libraries, the tile's slow model, the SDC and the slow SPEF) lists the tile
clock pins first, at 289.8 ps and later at SS, without that insertion::

   probe: rise u_tile_r1_c3/clk_core 289.773895
   probe: rise u_tile_r2_c3/clk_core 291.426361

So the model's figure matches a tile pin taken without the tile's insertion.
The last run's model gave 505.2 ps, a top register, on the same tile model.
Why ``write_timing_model`` takes the tile pin on this run was not traced.

What is open
------------

* The top's ``electrical`` check: slew over 320 ps at the far pins of
  net6187, net6132 and net6809, up to 338.1 ps at FF. The repair ECO that
  buffers them did not finish in this run.
* The top's timing model, whose earliest ``clk_core`` insertion delay at SS
  and TT matches a tile clock pin without the tile's own insertion.
* The tile's final utilization, 58.2% against 58%, unchanged since run
  ``tile-eco-chain``.
* Hold at FF passes by 0.5 ps after four clock cells were swapped to SLVT.
* After fill, the router's checker finds 4 M1 markers away from the fill
  cells, as in the last run. They were not traced, and the deck's sampled
  windows pass.
* doc/integration.rst still gives the insertion delays and port margins of
  run ``top-early-lead``.
