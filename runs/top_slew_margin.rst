Top: global-route slew margin for long resistive nets
=====================================================

Run ``top-slew-margin`` (flow of commit ``c11d7b9``, views of ``db522ea``) builds both levels
from an empty build folder on a new machine. The tile and the top's stages
up to the clock tree repeat runs ``tile-eco-chain`` and ``top-trim-leaves``
exactly, since the thread counts are pinned. It takes the top's
``electrical`` check, which run ``top-trim-leaves``
(:doc:`top_trim_leaves`) left open on three routed nets.

.. list-table:: Change against run top-trim-leaves
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - Global routing repairs slew within 35% of the limit, not 20%
     - ``flow/top.mk`` (``TOP_REPAIR_SLEW_MARGIN``)
     - Slew at the far pins of long nets after detailed routing
   * - The top's models get their clock tree paths from ``report_clock_latency -include_internal_latency``
     - ``flow/top/model_clock_tree.tcl``, ``flow/top.mk``
     - The model's earliest ``clk_core`` insertion delay

Rebuild
-------

The tile's stages gave the same figures as before at every stage, -11.0 ps
setup and -12.3 ps hold at global routing and, after the ECO and the swaps,
+2.8 ps setup at SS and +3.5 ps hold at FF in the sign-off's own timing.
A sign-off run of the rebuilt tile gives::

   SIGNOFF PASS splat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's tree stage ends at +11.4 ps setup and +8.1 ps hold, and its
global routing with the old margin at +10.7 and +10.0 ps, both as in run
``top-trim-leaves``.

Cause
-----

Global routing repairs every net whose estimated slew lies within a margin
of the 320 ps limit. With a margin of 20% the three nets that later failed
stood below 256 ps. A probe routed the repaired database of the old margin
again and read the estimated slew at their far pins (SS or FF, whichever is
slower)::

   probe: net6187 worst load slew 227.0 at place6184/A
   probe: net6132 worst load slew 206.6 at _50679_/B
   probe: net6809 worst load slew 204.4 at gen_quadrant[2].repeater_data[64]/D

Once routed and extracted, the same pins read 338.1 ps and 333.7 ps
(``place6184/A`` at FF and ``gen_quadrant[2].repeater_data[64]/D`` at SS
in run ``top-trim-leaves``), 1.5 to 1.6 times the estimate. Their drivers
give edges of 12 to 38 ps at their own pins, so the wire sets the far
edge. The estimate reads short on such long, lightly driven nets, while it
reads long on short nets behind weak gates: the same probe found 2,904
pins over 220 ps at SS, most of them gate outputs and tile inputs, none of
which the sign-off of run ``top-trim-leaves`` found over the limit.

Fix
---

The margin goes from 20% to 35%, so that global routing repairs every net
that reads over 208 ps. The two lower nets stood just under that figure on
the old estimate, but the new round buffers all three: a probe on the
repaired database reads their drivers' nets at::

   probe: net6187 worst load slew 28.0 at wire13524/A
   probe: net6132 worst load slew 56.6 at wire13519/A
   probe: net6809 worst load slew 15.7 at gen_quadrant[3].repeater_data[64]/D

and none of the pins that failed in run ``top-trim-leaves``, nor the new
buffers' inputs, stands among the 1,689 pins that read over 220 ps at SS
(2,904 with the old margin).

The stage's database came from the stage's own command, run with the new
margin into a folder of its own beside the old margin's run. It was copied
into the build folder after the stage's stamp had been written for the new
settings, so ``make`` took it as up to date and went on from it.

.. list-table:: Global routing of the top, same tree
   :header-rows: 1

   * - Figure
     - Margin 20% (top-trim-leaves)
     - Margin 35% (top-slew-margin)
   * - Slew misses found within the margin, first round
     - 462
     - 620
   * - Buffers inserted by slew repair, first round
     - 16
     - 121
   * - Cells resized by slew repair, first round
     - 78
     - 528
   * - Top cells after the stage
     - 54,042
     - 54,165
   * - Setup at SS
     - +10.7 ps
     - +11.4 ps
   * - Hold at FF
     - +10.0 ps
     - +10.0 ps
   * - Overflow
     - 0
     - 0

A global route with a margin of 40% was started beside the detailed
route, since the old estimates of net6132 and net6809 lay under 208 ps. It
was stopped after 23 minutes, before its repair had reported, to give the
detailed route its cores. The probe above then showed that 35% had
buffered all three nets.

Detailed routing and swap ECO
-----------------------------

Detailed routing ended with no violation after seven passes (18,271,
2,328, 1,550, 61, 2, 2 and 0 markers), in 1 h 46 min on 12 threads at a
peak of 20.3 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:12:15, elapsed time = 01:45:49, memory = 15371.38 (MB), peak = 20308.25 (MB)

The extracted wires read setup -19.2 ps at SS and hold -0.6 ps at FF. The
threshold swaps took them to +12.4 and +1.5 ps, and left no slew or
capacitance miss on the extracted wires (15 in the last run)::

   eco_swap: 1 clock buffers and gates swapped to SLVT ahead of hold misses, hold 1.5 ps
   eco_swap: 30 threshold swaps

.. list-table:: Final top, against run top-trim-leaves
   :header-rows: 1

   * - Figure
     - top-trim-leaves
     - top-slew-margin
   * - Setup at SS, flat on the final netlists and SPEF
     - +9.1 ps
     - +12.4 ps
   * - Hold at FF, flat
     - +0.5 ps
     - +1.5 ps
   * - Flat ``clk_core`` skew at SS and FF, against 100 ps
     - 89.3 and 66.7 ps
     - 90.1 and 65.8 ps
   * - Slew misses on the extracted wires after the swaps
     - 15
     - 0
   * - Threshold swaps, of them clock cells
     - 39, 4
     - 30, 1
   * - Top cells after global routing
     - 54,042
     - 54,165

Sign-off
--------

``make -j2 signoff RECORD=--record SIGNOFF_JOBS=8`` ran on the stage
databases above. The tile gave::

   SIGNOFF PASS splat_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run failed its ``electrical`` check only on the stale pending
row::

   FAIL  electrical   13 of 14 items passed, 201 s
           fail pending/*: nothing fails under the pending row globeflower_hbs:electrical: remove the row

The row was removed, that run was stopped, and ``signoff run
signoff/globeflower_hbs.toml -j 8 --record`` on the top alone gave::

   PASS  electrical   13 of 13 items passed, 355 s
   PASS  drc          3 of 3 items passed, 3048 s
           note: the deck ran on 433 of the die's 2162 windows; --seed draws others
   SIGNOFF PASS globeflower_hbs: 30 passed; not applicable: frozen, antenna, faults, record

Its clocks check, port skew among its items, passed at every corner. The
deck ran on the same 433 sampled windows as in the last runs. Both runs
renewed runs/signoff.csv. The make target's own summary lists the top's
step as failed, since its first run was stopped.

The release bars then ran on both levels, each with an output folder of
its own (``signoff run ... --release --out build/signoff-release/NAME``)::

   SIGNOFF PASS splat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS globeflower_hbs: 31 passed; not applicable: frozen, antenna, faults

Own checks
----------

``make -k checks`` ran inside the same ``make signoff``. Flat setup at SS
is +12.4 ps and flat hold at FF +1.5 ps, with every tile's inputs and
outputs positive. The flat ``clk_core`` skew is 90.1 ps at SS and 65.8 ps
at FF::

   PASS clk_core global skew at ss 90.1 ps over 69758 registers, related 255.0 ps on clk_core from u_axi_cfg.u_core.access_error_q/CLK to u_axi_cfg.u_core.u_shadow_gate.u_icg/CLK (limit 100 ps)

The tile's final utilization stays at 58.2% against 58%::

   FAIL  final utilization 58.2% is at most 58%

Top timing model
----------------

The model check of run ``top-trim-leaves`` found the top model's
``min_clock_tree_path`` on ``clk_core`` far below the earliest register. A
probe on this run's final database, set up as the view stage sets it up at
SS (slow libraries, the tile's slow model, the SDC without driving cells,
the slow SPEF), wrote the model and read the latencies in the same session::

   model min_clock_tree_path  rise 294.19 ps  fall 309.88 ps
   report_clock_latency -include_internal_latency  min 497.71 ps at u_axi_cfg.u_core.focus_depth[6]/CLK
   earliest tile clock pin  u_tile_r0_c3/clk_core 279.48 ps (derated)

Without the derates, which ``write_timing_model`` sets aside, the tile pin
arrives at 279.48 / 0.95 = 294.19 ps, the model's figure. With the tile's
own insertion (218.64 ps in its slow model) it is 512.8 ps, the earliest
sink. So on the extracted wires ``write_timing_model`` takes the tile's
clock pin without the tile's insertion delay, while
``report_clock_latency -include_internal_latency`` in the same session
adds it. The same probe with placement estimates in place of the SPEF gave
552.78 ps, the earliest register without derates (525.14 / 0.95), and took
no tile pin. The tool's reason for the difference was not traced further.

The view stage of the top now writes each model's clock tree paths again
from that report, with the derates removed, in a session of the model's
own corner (``flow/top/model_clock_tree.tcl``). It prints the value that
the writer gave and the one it measured::

   model_clock_tree: clk_core min_clock_tree_path rise written 294.19 ps, measured 512.83 ps
   model_clock_tree: clk_core min_clock_tree_path fall written 309.88 ps, measured 550.45 ps
   model_clock_tree: clk_core max_clock_tree_path rise written 630.18 ps, measured 630.18 ps

At FF and for ``clk_cfg`` at every corner the two agree to the hundredth
of a ps. The model check reads register arrivals and the tile model's own
insertion on its own, and now passes at every corner::

   PASS liberty_model min_clock_tree: 4 arcs within 3 ps of the timing run, largest difference -0.00 ps at clk_core fall (model 550.45 ps, run 550.45 ps)

.. list-table:: Top model, earliest clk_core insertion delay (ps)
   :header-rows: 1

   * - Corner and edge
     - Written by write_timing_model
     - After the rewrite
     - Timing run of the model check
   * - SS rise
     - 294.19
     - 512.83
     - 512.83
   * - SS fall
     - 309.88
     - 550.45
     - 550.45
   * - TT rise
     - 232.65
     - 395.19
     - 395.19
   * - TT fall
     - 247.23
     - 418.92
     - 418.92
   * - FF rise
     - 328.15
     - 328.15
     - 328.15

What is open
------------

* ``write_timing_model`` leaves out the tiles' insertion on the extracted
  wires at SS and TT, for a reason not traced. The view stage rewrites the
  clock tree paths from the timer's own report.
* The tile's final utilization, 58.2% against 58%, unchanged since run
  ``tile-eco-chain``.
* Hold at FF passes by 1.5 ps after one clock cell was swapped to SLVT.
* No release is tagged, since the tile's utilization check fails.
* The stand-alone SDCs, abstracts and models were checked again after the
  model rewrite (``make -k checks-views``, every check passing), and
  ``make views`` wrote the hand-off folder with 24 files. The other own
  checks ran once, inside ``make signoff``, before the rewrite, which
  touches only the top's models.
* The SDC reading without driving cells now stands in three scripts
  (``flow/views.tcl``, ``checks/liberty_model.tcl``,
  ``flow/top/model_clock_tree.tcl``). It was not merged, since a change to
  ``flow/views.tcl`` writes the tile's views again.
