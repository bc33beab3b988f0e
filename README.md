# Globeflower-HBS

Globeflower-HBS renders the bokeh highlight layer of a phone camera's
portrait mode. It takes the local maxima that the statistics block found in
each 32x16-pixel bin, boosts their clipped radiance, sorts them front to back,
and splats one disc-shaped sprite for each into sixteen hardened tiles of
flop-based accumulators, fed by one operand broadcast and frozen by one
global stall. Each finished bin leaves on a 256-bit stream to the compositor.
The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with
hold at FF.

![Routed top level (run top-balanced): placement density of the top's cells in the spine, the channels and the 30 um east margin, around the sixteen splat_tile copies](doc/images/top_final.png)

![Routed splat_tile (run tile-l2-repair), 102.06 um square](doc/images/tile_final.png)

The block is **not signed off**. The tile is routed, streamed to GDS and
taken through the full sign-off run (run `tile-l2-repair`), which passes
every check but slack: setup misses by 4.9 ps at SS and hold by 7.6 ps at FF,
all at the `bc_data` pins. The top is scan-stitched into sixteen chains, has
both clock trees balanced against the tiles, and is routed with no router
violation, filled and streamed to GDS with the tile's layout (run
`top-balanced`, without the ECO round). Its full sign-off passes 26 checks,
lvs, drc and ir among them, and leaves slack, clock-pin slew, port skew and
signal slew open: setup misses by 41.2 ps at SS and hold by 13.7 ps at FF.
`signoff/pending` lists every miss with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | Tile WNS -4.9 ps at the `bc_data` pins; top WNS -41.2 ps from the `drain_ready` input, both routed and extracted | `tile-l2-repair`, `top-balanced` in [runs](runs/index.rst) |
| Hold at FF | no violation | Tile -7.6 ps, on the `bc_data` pins only; top -13.7 ps in the sprite setup pipeline, both routed and extracted | `tile-l2-repair`, `top-balanced` |
| Size | about 400,000 placed cells | 690,607 routed (16 x 39,743 tile, 54,719 top, without fill) | `tile-l2-repair`, `top-balanced` |
| Lanes per tile | 2 to 4 | 2, nearest the planned size | [lanes sizing](runs/lanes_sizing.rst) |
| Tile utilization | 58% final | 51.5% routed | `tile-l2-repair` |
| Channels between tiles | 12 um at most | 10.26 um | `top-place`, `top-balanced` |
| Skew on `clk_core` | 100 ps | 104.8 ps at SS and 79.0 ps at FF over 69,464 registers of the top and all tiles, flat on the final netlists | `top-balanced`, [own checks](runs/own_checks.rst) |
| SLVT share | 25% at most | 1.4% tile, 0.2% top, both on the final databases | `tile-l2-repair`, `top-balanced` |
| Static IR drop | 1.0% tile, 1.5% top | both pass sign-off's `ir` | `tile-l2-repair`, `top-balanced` |
| Conflict stalls, portrait workload | 15% of issue cycles at most | 0.000% | bench `test=workload` |
| Broadcast latency | 3 cycles at most, equal for all tiles | 2 register stages in all 16 tiles, counted on the final top netlist | [own checks](runs/own_checks.rst) |
| Stall latency | 3 cycles at most after the check | edge h+3 suppressed in all 16 tiles, counted on the final top netlist | [own checks](runs/own_checks.rst) |
| Scan chains | 4 in each tile, 16 at the top | tile flushed on its final netlist; 16 top chains of 4,347 and 4,348 flops flushed on the final flat netlist | [own checks](runs/own_checks.rst) |

## RTL freeze

The RTL is frozen at commit `c9da7b0` ("Keep drain_ready off the drain
clock-gate enables"). Any later RTL change needs a reason from a report, a
review finding or a failing test. At freeze, the routed tile (run
`tile-l2-eco`) holds 5,129 um2 of standard cells. At the specification's 58%
utilization that gives a core of 94.0 um square and a tile of 96.2 um with
its 1.08 um margins, and with the same channels and spine a top outline of
about 456 x 458 um. The tile built here is 102.06 um square at 51.5%, and the
top 479.4 x 481.7 um with its 30 um east margin.

## Using the repository

You need the tools installed on this machine type: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, and
the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs a level off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` at run time.

| Command | Result |
|---|---|
| `bash .ci/run` | The test command: `make ci` |
| `make ci` | Bench, mutants and coverage under `signoff`; both levels through placement; early sign-off of both levels; the floorplan and scan checks |
| `make place-tile` | `splat_tile` from RTL to a placed database in `build/splat_tile/` |
| `make place-top` | `globeflower_hbs` from RTL to a placed database in `build/globeflower_hbs/` |
| `make final-tile` | The tile's clock tree, routing, ECO, fill, GDS and extracted timing |
| `make final-top views-top` | The top's scan chains, clock trees, routing, ECO, fill, GDS, extracted timing and hand-off views |
| `make final-top views-top TOP_ECO=none` | The same without the ECO round, whose full reroute takes as long as detailed routing (run `top-balanced`) |
| `make signoff` | Both levels to GDS, `signoff run` on the tile and then the top, and the project's own checks |
| `make checks` | The own checks on the final views: flat timing and skew, latency stages, SLVT share, final floorplans and M7 keep-out, scan shift through every chain, four-state reset |
| `make checks-selftest` | Each own check run on a planted fault, which it must fail |

Each stage saves its database and reruns only when the content of its
inputs changes. `NUM_THREADS` (default 4) is pinned, since placement results
depend on it.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The function, number formats, pipeline, stall rule, drain and resets |
| [doc/interface.rst](doc/interface.rst) | Ports, register map and requests that meet |
| [doc/plan.rst](doc/plan.rst) | Units, floorplan, clocking, timing split and power |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | What chip integration needs to know |
| [runs/index.rst](runs/index.rst) | Every run that decided something |
| [runs/own_checks.rst](runs/own_checks.rst) | The project's own checks, their results and self-tests |

## Open items

`signoff/pending` lists each check that has not passed, with its figure. The
mutants that survive the bench, and what the bench does not reach, are in
[runs/index.rst](runs/index.rst).
