Top: drain group on the port mean, later repeater clock, repair margins at global route
=======================================================================================

Run ``top-group-align`` (flow of commit ``ce87566``) builds the top from
the placement of run ``top-split-leaves`` (:doc:`top_split_leaves`), on the
views of run ``tile-eco-chain``, which has SIGNOFF PASS. Floorplan and placement are
unchanged. It takes the three sign-off classes and the broadcast promise
that the last run left open, each at its cause.

.. list-table:: Changes against run top-split-leaves
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - The ``drain_ready`` group's buffer delayed to 10 ps before the other port registers' mean
     - ``flow/top/clock_trunk.tcl`` (``align_drain_group``), ``flow/top/cts_top.tcl``
     - Port skew, and hold on the scan path that the group launches
   * - The broadcast repeaters' gates aimed 30 ps past the tiles' target on their ladder
     - ``flow/top/clock_trunk.tcl`` (``::trunk::offset``)
     - The 14 ps hold promise at the tiles' ``bc_data`` pins
   * - Slew and load repaired within 20% and 10% of their limits at global route
     - ``flow/route_global.tcl``, ``flow/top.mk``
     - Slew and load misses that detailed routing adds

Causes
------

The last run's port skew miss and its one hold miss have one cause. The
four registers that ``drain_ready`` loads (``full[0]``, ``full[1]``,
``select``, ``credit_return``) hang on one buffer beside the east pins.
That buffer took the ladder level of the tiles' target, and the other
``clk_core`` port registers sit behind leaves that the builder and the leaf
split add later. The group arrived 56.5 ps before their mean on the
estimate after the tree stage, and 62.4 ps before it after routing, which
the sign-off read as 66.0 ps of port skew at SS. The hold miss launched
from ``credit_return`` on that early clock into the drain FIFO, 110 ps
later through its clock gate. The group's own paths had room, with 73.4 ps
of setup slack to ``drain_valid`` and 143.8 ps from ``drain_ready``.

The broadcast promise compares the earliest arrival at each tile's
``bc_valid`` and ``bc_data`` pins with the tile's mean clock arrival at FF.
The repeaters sat on the tiles' target, so the margin was the repeater's
clock-to-output less the tile pin's offset from the mean, -3.7 to +18.4 ps.
Setup into the tile pins kept 457.1 ps at SS, so the repeaters can launch
later.

The slew misses sat on the depth sorter's scan-enable nets, which global
routing read just under 320 ps and detailed routing took to 358.7 ps at FF.

Clock tree
----------

``align_drain_group`` runs after the last leaf split and delays the
group's buffer with whole BUFx4 stages until the group sits within 10 ps
of the mean of the other port registers::

   trunk: drain group of 4 registers from 560.7 to 609.3 ps at SS by 2 buffers, 780 other port registers at 610.5 ps

The repeaters' gates move one level down their ladders (tap 4 from level 7
to 8, tap 3 from 9 to 11). An aim of 50 ps gave the same levels, since the
ladders of taps 3 and 4 end there. A trial that lengthened a ladder
whenever its last level was still early for a load added 17 ladder buffers,
and its global route was still removing overflow in its 28th extra
iteration after 12 minutes, where this run's needed 9, so it was stopped.

.. list-table:: Tree stage, placement estimate at SS (port registers) and FF (promise)
   :header-rows: 1

   * - Figure
     - top-split-leaves
     - top-group-align
   * - ``clk_core`` port registers about their mean
     - -56.5 to +30.4 ps
     - -30.7 to +30.1 ps
   * - Hold promise margin, quadrant of ``u_tile_r0_c0``
     - -28.9 ps
     - -18.2 ps
   * - Hold promise margin, quadrant of ``u_tile_r0_c2``
     - -39.5 ps
     - -31.5 ps
   * - Hold promise margin, quadrant of ``u_tile_r2_c0``
     - -40.0 ps
     - -21.0 ps
   * - Hold promise margin, quadrant of ``u_tile_r2_c2``
     - -36.1 ps
     - -28.1 ps
   * - Setup at SS after repair
     - +12.0 ps
     - +11.5 ps
   * - Hold at FF after repair
     - +7.5 ps
     - +7.5 ps
   * - Hold buffers of the stage
     - 4,212
     - 4,344

The promise margins on the estimate sit lower than on routed wires (the
last run's routed margins were 25 to 54 ps higher), so the table compares
the runs and does not predict the routed figure.

Global route
------------

Global routing has no overflow after 9 extra iterations. Repair now covers
every net within 20% of the slew limit and 10% of the load limit, on the
top only. Of the 465 nets in that band, the first round resizes 72 cells
and inserts 20 buffers, and the second finds 378 still in the band, all
under the limits.

.. list-table:: Global route, SS setup and FF hold
   :header-rows: 1

   * - Step
     - WNS (ps)
     - Hold (ps)
     - Slew or load misses
   * - Before repair
     - -61.2
     - -17.9
     - 51
   * - First round
     - -11.5
     - +10.0
     - not read
   * - Second round
     - +10.0
     - +10.0
     - 0

Detailed routing
----------------

Detailed routing on 12 threads ended with no violation after nine passes,
in 2 h 9 min (18,696, 2,457, 1,627, 36, 8, 7, 7, 4 and 0 markers), at a
peak of 20.6 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:06:30, elapsed time = 02:09:25, memory = 17010.70 (MB), peak = 20577.79 (MB)

Swap ECO
--------

The extracted wires read setup -38.3 ps at SS, hold -3.3 ps at FF on one
endpoint, and 4 slew misses up to 338.2 ps (the last run had 29, up to
358.7 ps). The swap ECO made 27 threshold swaps, 4 of them on the drivers
of the slow nets, and left no slew miss::

   eco_swap: 4 drivers of 4 slow nets swapped to SLVT, 0 slew misses left
   eco_swap: 27 threshold swaps

.. list-table:: Top through the flow, SS setup and FF hold, 5% derate
   :header-rows: 1

   * - Stage
     - top-split-leaves WNS / hold (ps)
     - top-group-align WNS / hold (ps)
   * - Clock tree and repair
     - +12.0 / +7.5
     - +11.5 / +7.5
   * - Global route, second round
     - +11.0 / +10.0
     - +10.0 / +10.0
   * - Routed, extracted
     - -49.4 / -0.3
     - -38.3 / -3.3
   * - After the swap ECO
     - +6.1 / -0.3
     - +14.4 / -3.3

The hold miss is the same scan path as in the last run, from
``u_drain_ctrl.credit_return`` to ``u_drain_ctrl.gen_entry[0].entry[11]/SI``.
Its launch now comes 31 ps later at FF (336.2 against 304.9 ps), but global
route's repair, which aims at 10 ps, kept one hold buffer where the last
run kept four, and the capture clock reaches the FIFO entry's clock gate
over a routed wire of 39.4 ps with 119.3 ps of slew from
``clktrunk_tap_7_level_5``::

   119.3   39.4  315.3 ^ u_drain_ctrl.gen_entry[0].u_entry_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                        -3.3   slack (VIOLATED)

A trial on this run's routed database swapped the two clock buffers nearest
the capturing register (``clktrunk_split_64`` and
``clkbuf_leaf_7_u_drain_ctrl.gen_entry[0].entry_clk``) to their SLVT twins.
The capture clock then comes 4.9 ps earlier, hold reads +1.6 ps at FF and
setup stays at +14.4 ps at SS::

   eco_swap: 2 clock buffers swapped to SLVT ahead of hold misses, hold 1.6 ps

The swap ECO takes that step after the sign-off below
(``flow/eco_swap.tcl``, commit ``df22179``), and the section "Rebuild from
the swap ECO" gives the result.

Sign-off
--------

``signoff run signoff/globeflower_hbs.toml -j 8 --record`` gives::

   SIGNOFF FAIL globeflower_hbs (not signed off): 27 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, faults, record

``electrical`` failed only on its pending row, since no pin misses the
slew or capacitance limit any more, and the row is removed. The deck ran on
433 of the die's 2,162 windows, as in the last run, so the other windows
are not checked by this run.

.. list-table:: Checks against run top-split-leaves
   :header-rows: 1

   * - Check
     - top-split-leaves
     - top-group-align
   * - ``slack``
     - setup +6.1 ps, hold -0.3 ps on 1 endpoint
     - setup +14.4 ps, hold -3.3 ps on the same endpoint
   * - ``electrical``
     - slew 358.7 ps at FF on 24 scan-enable pins, capacitance 23.49 fF on 1 pin
     - passes
   * - ``clocks``, port skew at SS
     - 66.0 ps on 6 registers, worst ``u_drain_ctrl.full[0]`` early
     - 65.0 ps on 2 registers, worst ``u_axi_cfg.u_core.coc_gain_shadow[7]`` late
   * - ``clocks``, port skew at TT
     - 54.0 ps on 4 registers
     - 50.9 ps on 2 registers
   * - ``drc``, ``goals``, ``ir``, ``lvs``, ``routing``
     - pass
     - pass

The drain group no longer sets the port skew. The two registers over the
limit are configuration shadow registers at 652.4 ps against the mean of
587.4 ps at SS. They sit behind the early branch's two clock gates and two
trees, which the tree stage delays to the tiles' target on the estimate,
and routing made them the latest registers of the top. Their branch needs
about 20 ps less delay at the tree stage, which this run did not try.

Own checks
----------

``make -k checks`` on this run's final netlists and SPEF gives:

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup at SS, all 16 tiles by path
     - Pass, +14.4 ps
   * - Flat hold at FF
     - Fail, -3.3 ps on the endpoint that the sign-off lists
   * - Broadcast hold promise, 14 ps at FF
     - Fail in 2 of 16 tiles, ``u_tile_r1_c2`` 12.6 ps and ``u_tile_r1_c3`` 13.5 ps (the last run held 5 of 16, down to -3.7 ps)
   * - Flat skew of ``clk_core``
     - Fail at SS, 133.7 ps against 100 ps; pass at FF, 88.8 ps
   * - Latency stages
     - Pass, 2 and 3 stages, every slack positive (:doc:`latency_stages`)
   * - SLVT share
     - Pass, 0.3% of the top's cells
   * - Floorplans and M7 keep-out
     - Pass at the top; the tile's final utilization stays at 58.2% against 58%
   * - Scan shift, tile and all 16 top chains
     - Pass
   * - Four-state reset
     - Pass
   * - Abstracts of both levels
     - Pass, now that the check reads the router's patches
   * - Timing models
     - Fail on the top's ``clock_to_output`` at SS (-4.67 ps) and TT (-3.32 ps) at ``axi_rdata[3]``, against 3 ps; every other group and the tile's models pass
   * - Stand-alone SDCs
     - Pass

Rebuild from the swap ECO
-------------------------

With the clock-buffer step in the swap ECO, ``make final-top`` rebuilt the
top from this run's routed database (29 swaps, 2 of them on clock buffers),
and ``make views`` rebuilt its views::

   eco_swap: 2 clock buffers swapped to SLVT ahead of hold misses, hold 1.6 ps
   eco_swap: 29 threshold swaps

.. list-table:: Final timing before and after the clock-buffer step
   :header-rows: 1

   * - Figure
     - Sign-off above
     - Rebuild
   * - Setup at SS
     - +14.4 ps
     - +14.4 ps
   * - Hold at FF
     - -3.3 ps on 1 endpoint
     - +1.6 ps
   * - SLVT cells of the top
     - 138
     - 140
   * - ``signoff run ... --only slack,electrical,clocks``
     - not run
     - ``slack`` and ``electrical`` pass, ``clocks`` open on the same port skew
   * - Flat hold at FF (``make checks-flat-ff``)
     - -3.3 ps
     - +1.6 ps, the promise still missed in the same 2 tiles

``slack`` failed in that partial run only on its pending row, which is
removed. The full sign-off run on the rebuild then gives::

   SIGNOFF OPEN globeflower_hbs (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, faults, record

``make -k checks`` on the rebuild gives the same results as above, except
that flat hold at FF passes at +1.6 ps. runs/signoff.csv holds the figures
of this full run.

What is open
------------

* Port skew on two configuration shadow registers, and the flat skew at SS,
  whose latest sinks are the same shadow registers behind the early branch.
* The broadcast promise in two tiles by up to 1.4 ps.
* The top's timing models differ from the timing run by up to 4.67 ps on
  12 ``clk_cfg`` outputs. The output paths of the run and the model use the
  same driver and the same 5 fF load, and the cause was not traced.

Run ``top-early-lead`` (:doc:`top_early_lead`) takes up these items. The
model difference there turned out to be the check's, which read the model's
table without the output pin's own capacitance.
