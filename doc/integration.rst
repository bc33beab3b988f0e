Integration notes
=================

Globeflower-HBS is delivered as one hard block, ``globeflower_hbs``, with
sixteen copies of the hardened ``splat_tile`` inside it. The block renders
the bokeh highlight layer for the compositor of the camera ISP. It takes
candidates from the statistics block on its west edge and sends finished
bins to the compositor from its east edge. This page gives what you need to
place, power, clock, constrain and test it in the chip. Ports and their
protocols are in :doc:`interface`, and the function in :doc:`specification`.

Some figures exist only once the final run has been made. Their rows say
so, and ``checks/integration_figures.py`` prints them from that run's views
and reports::

    python3 checks/integration_figures.py --build build

Hand-off views
--------------

``make views`` collects every view of both levels into ``build/handoff``,
one folder a level, and writes ``build/handoff/MANIFEST`` with the SHA-256
and size of each file. It takes each file from the flow's own targets and
fails when any of them is missing or empty.

==================================  ==================================================
File                                Content
==================================  ==================================================
``LEVEL.gds``                       Layout, the top with the tile's own layout placed
                                    sixteen times
``LEVEL.lef``                       Abstract
``LEVEL_ss.lib``, ``_tt``, ``_ff``  Timing model at each corner
``LEVEL.v``                         Netlist without taps, fill and decap
``LEVEL_ss.spef``, ``_ff``          Extracted parasitics
``LEVEL_MODE_CORNER.sdc``           Stand-alone constraints, modes ``func`` and
                                    ``shift``, corners SS and FF
==================================  ==================================================

The kit has one set of extraction rules, so the SS and FF files hold the
same parasitics. The typical models are written on them too.

Both levels are built from the kit's LVT cells, with SLVT cells where timing
repair and the clock trees need them. The top also holds 25 RVT buffers and
inverters on hold paths. The GDS carries the layouts of all three, and
the netlist names them, so a chip-level timer or netlist check needs the
kit's RVT Liberty and LEF besides the LVT and SLVT ones.

Each timing model is written by a run of the timer with one corner loaded,
from the level's SDC without its driving cells, since
``write_timing_model`` would otherwise count the clock port's driver into
every arc. The writer also sets the SDC's derates, port delays and loads
aside, so the arcs are plain delays at zero input slew. Apply the chip's own
5% derate to the block. Note that in OpenSTA a cell-delay derate scales the
block's clock-to-output and clock tree arcs but not its setup and hold
constraints. A model also carries one clock-to-output table, the latest, so
hold at the block's outputs taken from the model is optimistic. Time those
paths on the netlist and parasitics with the stand-alone SDC when you close
hold.

The stand-alone SDCs are written by ``flow/handoff_sdc.tcl`` from the
project SDCs, on the final database and parasitics of their corner. They read
nothing from outside, and each one gives the same worst setup and hold slack,
and the same slack at every port, as the project SDC within 1 ps.

``make checks-views`` compares each view with its source. The abstract's
pins and obstructions are compared with the final database. Each model's
setup, hold, clock-to-output and clock tree arcs are compared with a timing
run of its level at that corner, within 3 ps. Each stand-alone SDC is timed
again against the project figures. ``make checks-selftest-views`` plants one
fault in each view and requires its check to fail. The GDS is judged by the
sign-off's own DRC and LVS.

Placement and routing layers
----------------------------

====================  ==========================================================
Item                  Value
====================  ==========================================================
Outline               453.330 x 462.780 um in run ``top-hold-swaps``, from
                      the abstract's size
West edge, M4         ``cand_*``, ``axi_*``, ``clk_core``, ``clk_cfg``,
                      ``rst_core_n``, ``rst_cfg_n``, ``scan_en``, ``scan_in``
East edge, M4         ``drain_*``, ``scan_out``
Pin placement         Centred on the spine, between the second and third rows
                      of tiles, at least two M4 tracks apart
M1 to M6              Used by the block, blocked over the whole outline in the
                      abstract
M7                    Signal routing of the block and supply straps, one every
                      45 tracks with the rails alternating. One track in three
                      is kept free
M8, M9                Supply straps over the whole block
====================  ==========================================================

The candidate input should abut the statistics block, since its 380 ps
budget leaves little for a wire. The drain output faces the compositor.

The kept M7 tracks are every third track of the M7 grid, counted from the
first, over the whole outline. The block has no wire, strap or via on them,
so that the chip can route its ISP image bus over the block. The abstract
shows the block's own M7, M8 and M9 shapes as obstructions and must leave
every other track open. ``make checks-views-abstract`` fails where an
obstruction of the abstract covers a kept track.

Inside the block each tile has its pins on its south edge on M5, facing the
spine, with ``clk_core``, ``rst_n``, ``stall`` and ``conflict`` at the centre.
The drain chain enters on the west edge and leaves on the east edge on M4, at
the same heights. The tile's supply pins are M6 straps.

Power
-----

``VDD`` and ``VSS`` run as M9 straps, 1.6 um wide at a 5.2 um pitch, over
the whole block, with M8 below them and M7 straps that drop onto the tiles'
M6 pins. The abstract gives the strap ends at the outline as the supply pins.
The block is fed from bump pads 16 um square on M9. Each rail's bumps are
50 um apart, and the ``VSS`` bumps are offset from the ``VDD`` bumps by half
a pitch in both axes.

Static IR drop is held to 2.5% of the supply on each rail, counted from the
bumps. The drop above the bumps is not part of this budget.

===========================  ============
Level                        Share
===========================  ============
``globeflower_hbs`` (top)    1.5%
``splat_tile``, each copy    1.0%
===========================  ============

Clocks
------

``clk_core`` has a period of 943 ps (1.06 GHz) and ``clk_cfg`` of 1886 ps
(530 MHz). The two are asynchronous. The constraints add 28 ps of setup
uncertainty on ``clk_core``, 55 ps on ``clk_cfg`` and 8 ps of hold
uncertainty on both, with a 5% derate early and late on cells and nets.

``clk_cfg`` may be stopped while no AXI access is in progress, as
:doc:`interface` defines it. The core renders without it.

The block balances its own tree. The chip's tree must balance the block's
insertion delay, from its clock pin to its registers, against the chip's
registers that talk to the block. The timing models give it as their
``min_clock_tree_path`` and ``max_clock_tree_path``, without derate. The
top's models carry the figures that the timer reports with the tiles' own
insertion included, since ``write_timing_model`` left that insertion out at
SS and TT (:doc:`../runs/top_slew_margin`).

The table gives them from the views of run ``top-hold-swaps``, which
gives SIGNOFF PASS at both levels. ``checks/integration_figures.py`` prints
them again on any later run.

===================  ======  ==============  ============
Clock                Corner  Earliest (ps)   Latest (ps)
===================  ======  ==============  ============
``clk_core``         SS      499.5           611.5
``clk_core``         TT      387.8           475.2
``clk_core``         FF      324.1           398.6
``clk_cfg``          SS      58.7            121.2
``clk_cfg``          TT      43.9            89.8
``clk_cfg``          FF      35.3            72.1
===================  ======  ==============  ============

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port
registers. The project SDC takes, for each clock, the register whose clock
arrival lies nearest the mean over all registers of that clock, and counts
each port delay from that register's clock pin. An input budget of 380 ps
means that the data reaches the pin 380 ps after the clock edge reaches
that register. The stand-alone SDCs give the same budgets as numbers from
the clock edge at the block's clock pin. Each adds the register's measured
arrival at its corner, the late one to a ``-max`` delay and the early one to
a ``-min`` delay, and its header names the register and both arrivals.

==========================  ==========  ===========  =============  ===========
Ports                       Clock       Direction    ``-max`` (ps)  ``-min`` (ps)
==========================  ==========  ===========  =============  ===========
``cand_valid``,             clk_core    in           380            0
``cand_data``
``cand_ready``              clk_core    out          380            0
``drain_valid``,            clk_core    out          425            0
``drain_data``,
``drain_last``
``drain_ready``             clk_core    in           425            0
``axi_*`` inputs            clk_cfg     in           945            0
``axi_*`` outputs           clk_cfg     out          945            0
``scan_in``                 clk_core    in           283            0
``scan_en``                 clk_core    in           3000 in shift  0
``scan_out``                clk_core    out          283            0
``scan_out`` of a chain     clk_cfg     out          566            0
that ends on clk_cfg
``rst_core_n``              clk_core    in           283            0
``rst_cfg_n``               clk_cfg     in           566            0
==========================  ==========  ===========  =============  ===========

In mode ``shift`` every port takes 3000 ps each way, 30% of the 10 ns shift
period. Mode ``func`` holds ``scan_en`` low by case analysis, so its budget
applies in mode ``shift`` alone, where the sign-off times it into every scan
flop's ``SE`` pin and every clock gate's test pin. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF. The reset pins are asynchronous. Each is bounded to one
``clk_core`` period after its domain's mean clock arrival, and has no hold
check.

The margin that the block leaves within these budgets is printed per
interface by ``checks/integration_figures.py``, setup at SS and hold at FF.
Inputs that the function never reads have no timed path and are left out.
The scan ports are read in mode ``shift``, since ``scan_en`` holds them
still in mode ``func``. On run ``top-hold-swaps`` the drain output keeps
61.4 ps of setup and 39.7 ps of hold within its budget.

=================  =====  =====  ======  ===========  ==========
Interface          Mode   Ports  Unread  Setup at SS  Hold at FF
=================  =====  =====  ======  ===========  ==========
Candidate input    func   97     9       57.3         8.7
Candidate ready    func   1      0       208.4        62.5
Drain output       func   258    0       61.4         39.7
Drain ready        func   1      0       169.2        20.1
AXI4-Lite inputs   func   65     3       542.6        9.0
AXI4-Lite outputs  func   41     0       597.8        23.4
Scan inputs        shift  16     0       6558.7       7.4
Scan outputs       shift  16     0       6590.1       26.9
Resets             func   2      0       320.3        untimed
=================  =====  =====  ======  ===========  ==========

The scan inputs are timed in mode ``shift``, since ``scan_en`` is free
there.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted and
released asynchronously. Each is synchronized inside the block by its own
domain's two-flop synchronizer, and the core reset then passes one spine
register and one tile register on its way into the tiles.

Hold each reset low for at least 16 cycles of ``clk_core`` and 8 cycles of
``clk_cfg``, with both clocks running. That covers both domains'
synchronizers, the two reset registers of the tiles and the return of the
clock crossing to idle. No order is required. Either reset may be asserted
alone or both together, and they may be released in either order.

=====================  =======================================================
Reset                  Effect
=====================  =======================================================
``rst_core_n`` alone   Rendering, settings, tables, tiles and counters return
                       to their reset values. Data in flight is lost. An AXI
                       access whose acknowledge had not returned is answered
                       SLVERR
``rst_cfg_n`` alone    The AXI slave returns to idle and drops an access in
                       flight without a response. Rendering is unaffected
=====================  =======================================================

The Resets section of :doc:`specification` gives the edges at which a port
can still complete a transfer after its reset pin falls, and how the
AXI4-Lite slave answers an access that it takes while the core enters reset.

Scan
----

Every flop is a scan flop (``SDFH``), and every clock gate takes ``scan_en``
on its test pin. The block has sixteen chains. Chain ``k`` enters on
``scan_in[k]``, passes a share of the spine's flops, the four chains of tile
``u_tile_rR_cC`` with ``k = 4R + C`` and a second share of the spine, and
leaves on ``scan_out[k]``. A chain that holds ``clk_cfg`` flops has them
last, so its ``scan_out`` is timed against ``clk_cfg``.

In mode ``shift`` you drive ``scan_en`` high and both clocks from the tester
at 10 ns, on the same edges, since the chains pass from ``clk_core`` flops
into ``clk_cfg`` flops. The sign-off times ``scan_en`` in mode ``shift`` into
every ``SE`` pin and every clock gate's test pin, and the hand-off folder
holds its figures for each level and corner
(``LEVEL_scan_enable_CORNER.rpt``). Arrivals count from the clock edge at
the register nearest the mean clock arrival and include the 3000 ps
budget, so a worst setup slack of S ps lets ``scan_en`` settle up to
3000 + S ps after that edge.

=====================  ======  ======  ============  ===========  ==========
Level                  Corner  Pins    Latest pin    Setup slack  Hold slack
                                       arrival (ps)  (ps)         (ps)
=====================  ======  ======  ============  ===========  ==========
``splat_tile``         SS      3,712   4510.6        5611.6       28.9
``splat_tile``         FF      3,712   4032.5        6020.3       12.5
``globeflower_hbs``    SS      11,628  7866.9        2541.1       22.3
``globeflower_hbs``    FF      11,628  6298.1        3951.0       12.2
=====================  ======  ======  ============  ===========  ==========

The figures are those of runs ``tile-scan-shift`` and ``top-hold-swaps``.
Capture is timed in mode ``func``. The chain lengths are printed by
``checks/integration_figures.py`` on the release run, from the stitchers'
reports.

Clock-domain crossings
----------------------

Every port belongs to one clock, as the budget table gives it, so the chip
needs no synchronizer at the block's ports. The crossings inside the block
are those of the AXI4-Lite slave and of the resets.

========================================  =======================================
Crossing                                  Scheme
========================================  =======================================
Request, ``clk_cfg`` to ``clk_core``      Two-flop synchronizer, four-phase
                                          handshake
Acknowledge, ``clk_core`` to ``clk_cfg``  Two-flop synchronizer
Address, write flag, data and strobes     Held by the slave until the
                                          acknowledge, captured on the
                                          synchronized request
Response and read data                    Held by the core until the next
                                          request, captured on the synchronized
                                          acknowledge
Each domain's reset into the other        Reset synchronizer of the receiving
                                          domain
========================================  =======================================

One access crosses at a time. The SDC bounds every path between the clocks
to one ``clk_core`` period, 943 ps, with clock latency ignored, and checks no
hold between them.

Size
----

``LANES`` is 2 in ``globeflower_pkg`` and is fixed in the delivered netlist.
A pass makes up to 32 pixel updates, a sprite that covers a whole bin takes
16 passes, and the peak rate is 32 pixel updates per cycle.
