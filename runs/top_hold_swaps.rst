Top: hold closed by threshold swaps, one slew buffer routed
==========================================================

Run ``top-hold-swaps`` closes the last misses of the routed top of run
``top-commit-port`` (:doc:`commit_port`) on its routed database, with the
tile of run ``tile-scan-shift``. It starts from the same swap stage as runs
``top-corner-eco`` and ``top-marker-blocks`` (:doc:`top_marker_blocks`),
and replaces their hold buffers by threshold swaps, which need no new
wires. Only the slew buffer on ``net7253`` is routed.

.. list-table:: Changes
   :header-rows: 1

   * - Change
     - Where
     - Aim
   * - Each hold endpoint under its margin swaps the LVT buffers and inverters of its worst path to RVT, slowest first, and then the LVT clock cells above its own register to SLVT
     - ``flow/eco_plan.tcl``
     - Hold without new cells or wires
   * - Two more plan sessions, one at SS and one at FF, check the swaps of both corners together, take back any that costs setup and list what is left for buffers
     - ``flow/eco_plan.tcl``, ``flow/top.mk``
     - One plan that holds at both corners
   * - The top's stages from the ECO on read the kit's RVT LEF, Liberty and GDS, and fill beside RVT cells with RVT fill
     - ``Makefile``, ``flow/top.mk``, ``flow/finish.tcl``, ``flow/gds.py``, ``flow/views.mk``, ``flow/checks_timing.mk``, ``checks/scan_shift.py``
     - The new cells in every view and check
   * - The buffer round routes only the nets of its new cells, with no neighbours' nets (``TOP_INSERT_NEIGHBOR_HALO`` 0)
     - ``flow/top.mk``
     - Keep the drain chains' long select nets as they were routed
   * - The route's check compares the markers around every routed net, the ECO's and the kept ones, with those of the same areas before the route, and counts every marker that the route added
     - ``flow/eco_route_check.tcl``, ``flow/eco_route_held.sh``, ``flow/eco_route_held.tcl``
     - Markers on moved kept nets and on the ECO's own nets, which the former check left

Cause
-----

The hold endpoints under the margins in run ``top-commit-port`` are scan
inputs and a few data inputs of configuration and intake registers, and
most of their paths run through the LVT hold and input buffers that the
flow's repair had placed. RVT has the LVT footprint and pins
and is slower: a ``BUFx2`` takes 12.8 ps at FF where LVT takes 11.0 ps
at the smallest load. Swapping a path's buffers therefore adds delay where
a hold buffer would, with no cell to place and no net to route. Where a
path has no LVT buffer left, an earlier capture clock does the same, and
the SS session checks the setup that it costs.

The buffer ECO of run ``top-marker-blocks`` routed 466 nets for its 15 hold
buffers and one slew buffer. Most of them were the nets of the new cells'
neighbours. The former check counted only markers between the ECO's nets
and held nets, and it also missed markers that name one of the ECO's nets
alone. A probe of this run's slew buffer with the neighbours' nets routed
(``NEIGHBOR_HALO`` 0.6, 17 nets, ten held nets kept in its second attempt)
showed the second kind. The former check passed that attempt, while the new
one failed it on four markers that the route left on the drain chain's select
net ``net7411``, one of the ECO's nets::

   route check 00:21: 57 markers in the areas, written to .../eco_vt_reference_markers.txt
   route check: added Lef58EolKeepOut on M2 at (429.1790, 175.5720) - (429.1870, 175.5720): net7411
   route check: added Metal Spacing on M2 at (429.1790, 175.5720) - (429.1870, 175.5900): net7411
   route check 00:21: 4 markers added by the route, 0 of them naming 0 held nets, listed in .../t_partners.txt

That probe is this check's failing case on a bad input. The 57 markers
that stand in both layouts are the checker's markers on old wires that
sign-off did not list in run ``top-corner-eco``.

Plans
-----

The SS plan took the 49 SLVT clock swaps of run ``top-corner-eco`` for the
flat skew and then one RVT swap for the scan input of
``u_radiance_boost.result_q[12]``, whose one buffer drives a long net. The
FF plan swapped 24 more buffers and one inverter to RVT, and 4 clock
buffers and 2 clock gates to SLVT on the clock paths of two endpoints whose
paths had no LVT buffer left::

   eco_plan ss   15 s: 49 clock cells swapped to SLVT for the spread, setup 13.0 ps, hold -5.1 ps
   eco_plan ss   16 s: hold swaps pass 1: 1 endpoints under their margins, 1 data cells to RVT and 0 clock cells to SLVT so far, setup 13.0 ps, hold 9.0 ps
   eco_plan ff    2 s: setup 223.2 ps, hold -4.0 ps
   eco_plan ff   11 s: hold swaps pass 1: 14 endpoints under their margins, 24 data cells to RVT and 6 clock cells to SLVT so far, setup 223.2 ps, hold 3.4 ps
   eco_plan ss    2 s: 0 hold swaps taken back for setup, setup 13.0 ps, hold 19.2 ps
   eco_plan ff    2 s: 0 hold endpoints under 3 ps

The one endpoint left under the 8 ps port margin at FF is
``u_radiance_boost.result_q[12]/SI`` at +7.3 ps, from ``scan_in[12]``. The
check sessions list endpoints only under the 3 ps margin, so no hold buffer
was inserted. The slew miss at ``_44643_/B2`` took one ``BUFx4`` halfway
along ``net7253``, and the route laid its two nets clean in the first
attempt, with no marker in the area before or after::

   held route 00:48: 2 nets routed and 0 kept, 0 nets without wires, 0 markers left by the router
   route check 00:07: 0 markers added by the route, 0 of them naming 0 held nets, listed in build/globeflower_hbs/eco_insert_partners.txt
   eco_route_held: eco_insert routed clean in attempt 1

Results
-------

The figures are the flow's final timing on the extracted wires, one corner
a session.

.. list-table:: Top before and after the ECO
   :header-rows: 1

   * - Figure
     - ``top-commit-port``, no ECO
     - ``top-marker-blocks``, buffers
     - ``top-hold-swaps``, swaps
   * - Setup at SS (ps)
     - +13.0
     - +11.8
     - +13.0
   * - Hold at SS (ps)
     - -5.1
     - +16.4
     - +18.2
   * - Hold at FF (ps)
     - -4.0
     - -0.9
     - +3.4
   * - Slew and capacitance misses
     - 1
     - 0
     - 0
   * - Top cells, without fill
     - 52,230
     - 52,246
     - 52,231
   * - SLVT and RVT cells at the top
     - 72 and 0
     - 121 and 0
     - 127 and 25
   * - Nets that the ECO routed
     - none
     - 466
     - 2

The final timing agrees with the plans to 1 ps, since no wire moved but the
two nets of the slew buffer: +13.0 ps of setup at SS, +18.2 ps of hold at SS
where the check session read +19.2 ps, and +3.4 ps at FF.

Sign-off
--------

The first sign-off run of this top (``signoff run
signoff/globeflower_hbs.toml -j 8 --record``) passed every check but
``levels``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail splat_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL globeflower_hbs (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The stream script now merges the kit's RVT layouts too, so the tile's GDS
was written again. KLayout's ``LayoutDiff`` finds it identical to the
stream that run ``tile-scan-shift`` signed off (114 cells each), and finds
a copy with one M2 shape removed different. The tile's sign-off on the new
stream gives::

   SIGNOFF PASS splat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The final floorplan check then failed on the top: a database read from DEF
carries no routing layers, and the check stopped on a Python error where it
reads them. ``flow/def_to_db.tcl`` now sets them again, which reran the ECO
round with the same plans and the same two routed nets, and the check reports
a failure instead of stopping where they are missing::

   FAIL signals route up to M7, set to no layer

The second sign-off run, on the database with its routing layers and the
new tile stream, gives::

   PASS  electrical   13 of 13 items passed, 179 s
   PASS  slack        30 of 30 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 397 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  drc          3 of 3 items passed, 1862 s
           note: the deck ran on 433 of the die's 2162 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS globeflower_hbs: 30 passed; not applicable: frozen, antenna, faults, record

The release bars (``--release``) then gave::

   SIGNOFF PASS splat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS globeflower_hbs: 31 passed; not applicable: frozen, antenna, faults

It recorded setup +12.95 ps at SS, hold +3.39 ps at FF, 8,261.6 um2 of
top cells and 699,851 um of wire (``runs/signoff.csv``). ``routing`` ran
the router's rules over the whole die and found no marker. The deck ran on
433 of the die's 2,162 windows, the sample that sign-off draws.

Own checks
----------

Every own check passes on this pair (``make -k checks``, listed in
:doc:`own_checks`). Flat timing of both netlists reads +13.0 ps of setup at
SS and +3.4 ps of hold at FF with no violating endpoint, so the flat run's
port budgets agree with the top's here. Flat skew on ``clk_core`` is
85.9 ps at SS and 60.2 ps at FF over 69,779 registers, and the broadcast
hold promise holds in all 16 copies with 34.6 ps at least against 14 ps.
The scan shift passes all 16 chains of 4,366 and 4,367 flops, and the
final floorplan check passes its 57 items on the database with its routing
layers.

What failed or went unchecked
-----------------------------

* The sign-off runs judged the build folder, where the tile and the top up
  to its routed database come from earlier sessions' runs of the same
  stages. A ``make signoff`` from a clean clone of commit ``8dd23cd`` rebuilt
  the tile with a stream identical to this one (``LayoutDiff``) and gave
  SIGNOFF PASS with 27 checks, but its top placement differed from the
  build's under the same stage stamp (``DPL-0020`` mirrored 12,168 cells
  against 12,169), so its top is another layout. It had not reached
  detailed routing when this record was written.
* The deck ran on 433 of the top's 2,162 windows, the sample that sign-off
  draws. Whether the slew buffer's area lies in that sample was not read.
  The router's rules ran over the whole die in ``routing``, and the route's
  own check found no marker within 0.5 um of the two new nets.
* ``u_radiance_boost.result_q[12]/SI`` holds +7.3 ps at FF, under the 8 ps
  that the ECO keeps on paths from input ports for the flat run. Its one
  buffer is RVT and its clock path's cells are SLVT, so no swap was left.
  The flat run read +3.4 ps at FF overall and passed.
* The check sessions take back a swap that costs setup only where a path
  through the swapped cell falls under the floor, and stop the stage where
  setup as a whole does. No swap was taken back in this run, so the take-back
  step has not been seen to act.
* The hold-buffer insertion stays in the stage for endpoints that no swap
  mends, and listed none here.
* ``flow/gds.py`` now merges the RVT layouts, so the tile's stream was
  written again, and its sign-off ran again on the new stream.
* The probe runs of the check (``NEIGHBOR_HALO`` 0.6) were made by hand
  with the stage's scripts and are not part of the build.
