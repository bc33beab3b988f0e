Top: measured delay rounds, early branch ahead of the target, repeater gate buffers
====================================================================================

Run ``top-early-lead`` (flow of commit ``8ded109``) builds the top from
the placement of run ``top-split-leaves``, on the views of run
``tile-eco-chain``, which has SIGNOFF PASS. Floorplan, placement and the
tile are unchanged. It takes the port skew that run ``top-group-align``
(:doc:`top_group_align`) left open, and the broadcast hold promise in two
tiles.

.. list-table:: Changes against run top-group-align
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - Delay buffers inserted in two measured rounds, the first at half the count
     - ``flow/top/clock_trunk.tcl`` (``::trunk::delay_until``)
     - The early branch overshooting its target
   * - The early branch aims 10 ps before the tiles' target
     - ``flow/top/clock_trunk.tcl`` (``early_lead_ps``)
     - Port skew and flat skew at SS after routing
   * - A repeater gate that its ladder leaves short of its aim gets buffers of its own
     - ``flow/top/clock_trunk.tcl`` (``balance_trunk``)
     - The 14 ps hold promise at the tiles' ``bc_data`` pins
   * - The swap ECO follows the capture clock through clock gates, up to five cells
     - ``flow/eco_swap.tcl``
     - The last hold miss on routed wires
   * - The model check reads a clock-to-output table at the port load plus the pin's own capacitance
     - ``checks/liberty_model.py``
     - The top model's 4.67 ps "miss"

Causes
------

The configuration shadow registers hang behind
``u_axi_cfg.u_core.u_shadow_gate``, which takes an early branch from the
centre of the array. The tree stage delays that branch with whole BUFx4
stages until its registers reach the tiles' target. Its first and only
round assumed 20 ps per stage and inserted 9 at once. On the 150 um branch
a stage gave 24 ps, so the registers ended at 648.5 ps against the target
of 606.2 ps on the estimate at SS, 41 ps late. A probe of every step of the
tree stage on the last run's placement gave::

   probe: after_cts            gate CLK 231.4 sinks 732 min 419.3 mean 429.9 max 454.8
   probe: balance_split55      gate CLK 449.0 sinks 732 min 636.5 mean 647.1 max 672.0

Routing then took the other port registers 26 ps earlier than the estimate
and the shadow registers only 10 ps, so the sign-off read
``coc_gain_shadow[7]`` at 652.4 ps against a mean of 587.4 ps.

The promise misses sat in the tiles behind repeater gates 1 and 3. Both
gates hang on the last level of tap 4's ladder, at 617.7 and 620.5 ps
against their aim of 636.2 ps at SS, and no longer level exists.

The top model's clock-to-output "miss" was the check. The timer counts an
output pin's own capacitance into the net it drives, so a user of the model
reads its table at 5 fF plus 1.45 fF for ``axi_rdata[3]``. OpenSTA on the
model alone, with a propagated clock and a 5 fF load, gives 259.54 ps, the
timing run 260.39 ps, and the check had read 255.73 ps at 5 fF.

Clock tree
----------

::

   trunk: repeater gate gen_quadrant\[3\].u_repeater_gate.u_icg from 620.5 to 653.4 ps at SS by 1 buffers, aim 636.2 ps
   trunk: repeater gate gen_quadrant\[1\].u_repeater_gate.u_icg from 617.7 to 650.4 ps at SS by 1 buffers, aim 636.2 ps
   trunk: 7 buffers ahead of early branch clktrunk_early_0

One BUFx4 ahead of a repeater gate gives 33 ps, so these two gates end
17 ps past their aim. Setup into the tile pins had 457 ps at SS in the last
run, so the later launch costs nothing there.

.. list-table:: Tree stage, placement estimate
   :header-rows: 1

   * - Figure
     - top-group-align
     - top-early-lead
   * - Shadow gate registers at SS, min / mean / max
     - 637.7 / 648.5 / 672.7 ps
     - 589.3 / 600.0 / 624.2 ps
   * - Other ``clk_core`` port registers' mean at SS (696 registers)
     - 611.8 ps
     - 611.8 ps
   * - Repeater gates' registers at SS, quadrants 0 to 3
     - 628.2, 618.5, 644.5, 620.1 ps
     - 628.7, 650.4, 645.3, 653.4 ps
   * - Earliest ``bc_*`` arrival less the tile's mean clock at FF, ``u_tile_r1_c2``
     - 33.6 ps
     - 50.1 ps
   * - Same, ``u_tile_r2_c2``
     - 33.6 ps
     - 50.2 ps
   * - Setup at SS / hold at FF after repair
     - +11.5 / +7.5 ps
     - +11.5 / +7.8 ps
   * - Hold buffers of the stage
     - 4,344
     - 5,294

The promise figures on the estimate read the timer's earliest arrival at
the pins and sit well above the flat check's on routed wires, so only their
change between the runs counts. The extra hold buffers repair paths that
the earlier shadow registers and repeater gates launch or capture.

Global route
------------

Global routing has no overflow after 7 extra iterations (9 in the last
run).

.. list-table:: Global route, SS setup and FF hold
   :header-rows: 1

   * - Step
     - top-group-align WNS / hold (ps)
     - top-early-lead WNS / hold (ps)
   * - Before repair
     - -61.2 / -17.9
     - -60.4 / -11.1
   * - Second round
     - +10.0 / +10.0
     - +11.3 / +10.0

Detailed routing
----------------

Detailed routing on 12 threads ended with no violation after seven passes,
in 1 h 40 min (17,788, 2,351, 1,568, 51, 4, 4 and 0 markers), at a peak of
20.4 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:18:18, elapsed time = 01:39:37, memory = 16206.96 (MB), peak = 20360.66 (MB)

Swap ECO
--------

The extracted wires read setup -26.1 ps at SS and hold -5.5 ps at FF. The
threshold swaps and the three slow-net drivers took setup to +8.3 ps, and
the clock-buffer step swapped the two SLVT buffers nearest the one hold
miss, then stopped at a clock gate and left -3.6 ps::

   eco_swap: 2 clock buffers swapped to SLVT ahead of hold misses, hold -3.6 ps

The miss is a scan path from ``u_cand_intake.intake_green[1]`` into
``u_axi_cfg.u_core.gain_shadow[17][1]/SI``, with no cell between them. Its
capture clock passes the early branch's 7 delay buffers, the shadow gate,
three tree buffers, a second clock gate (``_72981_``) and two more buffers.
The step now follows the capture clock through clock gates as well, up to
five cells, and steps over a cell that is SLVT already. The five cells it
swapped are the two buffers and the gate ``_72981_`` ahead of that register,
the shadow tree's buffer above the gate, and ``clktrunk_split_64`` in the
drain FIFO's tree, which the step swapped in the last run too::

   eco_swap: 5 clock buffers and gates swapped to SLVT ahead of hold misses, hold 0.3 ps
   eco_swap: 18 threshold swaps

.. list-table:: Top through the flow, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - top-group-align WNS / hold (ps)
     - top-early-lead WNS / hold (ps)
   * - Clock tree and repair
     - +11.5 / +7.5
     - +11.5 / +7.8
   * - Global route, second round
     - +10.0 / +10.0
     - +11.3 / +10.0
   * - Routed, extracted
     - -38.3 / -3.3
     - -26.1 / -5.5
   * - After the swap ECO
     - +14.4 / +1.6
     - +8.3 / +0.3

On the final SPEF at SS the shadow gate's 732 registers sit at 569.8 to
604.2 ps, and the 696 other ``clk_core`` port registers at 546.6 to
604.3 ps about a mean of 574.9 ps. In run top-group-align the same
registers read 625.8 to 660.8 ps against a mean of 580.9 ps.

After fill, the router's checker finds 4 M1 spacing markers away from the
fill cells, on the pins of two clock nets in the spine
(``clknet_3_0_0_u_depth_sorter.g_bank[1].g_slot[10].payload_clk`` and
``clknet_4_9__leaf_u_sprite_setup.skid_clk``). Run top-group-align had none.
Detailed routing itself ended with no marker, and the sign-off decks judge
the layout below.

Sign-off
--------

One ``make -j2 signoff RECORD=--record SIGNOFF_JOBS=8`` in a clean
checkout of commit ``8ded109``, whose build folder is the link to the
stage databases, rebuilt nothing, since every stage's inputs hashed the
same, and took 50 min. The tile then gives::

   SIGNOFF PASS splat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

and the top::

   SIGNOFF FAIL globeflower_hbs (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, faults, record
   FAIL  clocks       16 of 17 items passed, 423 s
           fail pending/*: nothing fails under the pending row globeflower_hbs:clocks: remove the row

Port skew passes at SS, TT and FF, so the ``clocks`` row is removed
(commit ``ce52c9e``). ``lock`` reads as not applicable only because the
clean checkout lies where the locked limits cannot be found; the release
runs below ran in the project's own checkout and compare them.
runs/signoff.csv holds the figures of this run.

.. list-table:: Checks against run top-group-align
   :header-rows: 1

   * - Check
     - top-group-align, rebuilt from the swap ECO
     - top-early-lead
   * - ``slack``
     - setup +14.4 ps, hold +1.6 ps
     - setup +8.3 ps, hold +0.3 ps
   * - ``clocks``, port skew at SS, TT and FF, against 47.2 ps
     - 65.0, 50.9 and 39.6 ps, worst ``u_axi_cfg.u_core.coc_gain_shadow[7]``
     - 38.2, 27.3 and 25.5 ps, worst ``gen_quadrant[2].repeater_data[0]`` at SS
   * - ``electrical``, ``drc``, ``ir``, ``lvs``, ``routing``, ``goals``
     - pass
     - pass
   * - Verdict
     - SIGNOFF OPEN, open: clocks
     - SIGNOFF FAIL on the stale row alone

The deck ran on 433 of the die's 2,162 windows, as in the last runs, so the
other windows are not checked by this run. The 4 M1 markers of the router's
checker after fill were not looked up in the deck's windows.

Release bars
------------

In the project's checkout at commit ``ce52c9e``, on the same build,
``signoff run ... --release -j 8`` with an ``--out`` of its own gives::

   SIGNOFF PASS globeflower_hbs: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS splat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``lock`` and ``record`` pass in both, the latter against runs/signoff.csv
of the clean-checkout run. The top's deck took 2,575 s on the same 433
windows.

Own checks
----------

``make -k checks`` ran inside the same ``make signoff``. It checked the
hand-off SDCs before they were written again, so its stand-alone SDC items
compared this run's timing with the last run's SDCs and failed.
``make views`` then wrote the hand-off folder, its own SDC checks passed,
and ``make checks-views`` ran again on it. ``make signoff`` now builds the
hand-off folder before its checks (``flow/signoff.mk``).

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup at SS, all 16 tiles by path
     - Pass, +8.3 ps
   * - Flat hold at FF
     - Pass, +0.3 ps
   * - Broadcast hold promise, 14 ps at FF
     - Pass in all 16 tiles, 18.3 ps or more (``u_tile_r1_c1``); the last run missed it in 2
   * - Flat skew of ``clk_core``
     - Fail at SS, 128.6 ps against 100 ps (133.7 ps in the last run); pass at FF, 83.2 ps
   * - Latency stages
     - Pass, 2 and 3 stages, every slack positive (:doc:`latency_stages`)
   * - SLVT share
     - Pass, 0.2% of the top's cells (110 of 53,893)
   * - Floorplans and M7 keep-out
     - Pass at the top; the tile's final utilization stays at 58.2% against 58%
   * - Scan shift, tile and all 16 top chains
     - Pass
   * - Four-state reset
     - Pass
   * - Abstracts of both levels
     - Pass
   * - Timing models
     - Pass at every corner of both levels, the top's clock-to-output within 0.94 ps
   * - Stand-alone SDCs
     - Pass once written from this run (``make views``)

The flat skew at SS runs from ``u_sprite_setup.valid_q[0]`` at 521.9 ps to
``u_depth_sorter.g_bank[1].g_slot[6].payload_q[17]`` at 650.5 ps. The
shadow registers no longer set it. The tiles' registers lie between 541.4
and 602.7 ps, so a top within 100 ps needs both its earliest registers and
the depth sorter's payload registers moved toward the tiles. This run did
not try that.

What is open
------------

* The flat ``clk_core`` skew at SS, 128.6 ps against 100 ps, between the
  top's earliest registers and the depth sorter's payload registers.
* The tile's final utilization, 58.2% against 58%, unchanged since run
  ``tile-eco-chain``.
* Hold at FF passes by 0.3 ps, on the scan path into the configuration
  shadow registers, after five clock cells were swapped to SLVT. Hold
  buffers on the routed database need the repair ECO, which did not run.
* The 4 M1 markers of the router's checker after fill, on two clock nets'
  pins, were not traced.
