# Globeflower-HBS

Globeflower-HBS renders the bokeh highlight layer of a phone camera's
portrait mode. It takes the local maxima that the statistics block found in
each 32x16-pixel bin, boosts their clipped radiance, sorts them front to back,
and splats one disc-shaped sprite for each into sixteen hardened tiles of
flop-based accumulators, fed by one operand broadcast and frozen by one
global stall. Each finished bin leaves on a 256-bit stream to the compositor.
The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with
hold at FF.

![Routed top level (run top-clock-m6): the top's cells in the spine, the channels and the east margin, around the sixteen splat_tile copies](doc/images/top_final.png)

## Status

The last pair of levels that gives **SIGNOFF PASS** at both levels is run
`top-slew-margin` (flow of commit `c11d7b9`, top models of `db522ea`). Its
tile holds 58.2% final utilization against the specification's 58%, so
that pair is not released. You rebuild it with `make signoff` at commit
`58ede30`, whose flow is that of the run.

The flow at this commit builds a tile that meets 58%. Run
`tile-three-rows` rounds the tile's core up to a whole row pair in the same
96.12 um outline and gives 57.6% final utilization, +11.7 ps of setup at SS
and +5.4 ps of hold at FF, and **SIGNOFF PASS** with 27 checks. Its release
bars (`signoff run --release`) also give **SIGNOFF PASS**, with 28 checks.

The top on that tile (run `top-clock-m6`) is not signed off. Its clock nets
now route on M4 to M6, since a clock wire with double spacing cannot sit on
M7 beside the kept image-bus tracks, which stopped the first top on the new
tile with three markers. The top then routed with no violation, but its
depth-sorter clock roots became slower, and its `clk_core` tree lost its
balance. The sign-off's `clocks` check fails on port skew (52.0 ps against
47.15 ps at SS), and the project's flat checks read 129.6 ps of skew
against 100 ps at SS, -19.5 ps of setup on the stall path into one tile,
and -0.4 ps of hold at FF from a scan input to a depth-sorter register. The
other own checks pass on this pair: floorplans and the M7 keep-out, SLVT
share, tile position ties, scan shift through all chains, four-state reset
and the hand-off views ([runs/three_rows.rst](runs/three_rows.rst)).
`signoff/pending` lists the misses.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | Tile +2.8 ps, top +12.4 ps, routed, extracted and checked flat | `tile-eco-chain`, `top-slew-margin` in [runs](runs/index.rst) |
| Hold at FF | no violation | Tile +3.5 ps, top +1.5 ps after the swap ECO | `tile-eco-chain`, `top-slew-margin` |
| Size | about 400,000 placed cells | 690,325 (16 x 39,760 tile, 54,165 top, without fill) | `tile-eco-chain`, `top-slew-margin` |
| Lanes per tile | 2 to 4 | 2, nearest the planned size | [lanes sizing](runs/lanes_sizing.rst) |
| Tile utilization | 58% final | 58.2% routed (5,138 um2 of cells in an 8,828 um2 core), unmet in the signed-off pair; 57.6% in run `tile-three-rows`, whose top is not signed off | `tile-eco-chain`, `tile-three-rows` |
| Tile outline | 9,300 um2 at most | 9,239 um2, 96.12 um square | `tile-eco-chain` |
| Top outline | 210,000 um2 at most | 209,792 um2, 453.3 x 462.8 um | `top-slew-margin` |
| Channels between tiles | 12 um at most | 10.15 um between columns, 11.88 um between rows | `top-slew-margin` |
| Skew on `clk_core` | 100 ps | 90.1 ps at SS, 65.8 ps at FF, flat on the final netlists; port skew within the sign-off limit at every corner | `top-slew-margin` |
| SLVT share | 25% at most | 2.2% tile, 0.2% top | `tile-eco-chain`, `top-slew-margin` |
| Static IR drop | 1.0% tile, 1.5% top | both pass sign-off's `ir` | `tile-eco-chain`, `top-slew-margin` |
| Conflict stalls, portrait workload | 15% of issue cycles at most | 0.000%; 38.4% in the directed stress case, where two lanes cap it at 50% | bench `test=workload`, `test=stress`, [stall stress](runs/stall_stress.rst) |
| Broadcast latency | 3 cycles at most, equal for all tiles | 2 register stages in all 16 tiles, slack positive at SS and FF | `top-slew-margin`, [latency stages](runs/latency_stages.rst) |
| Stall latency | 3 cycles at most after the check | edge h+3 suppressed in all 16 tiles, slack positive at SS and FF | `top-slew-margin`, [latency stages](runs/latency_stages.rst) |
| Scan chains | 4 in each tile, 16 at the top | 16 top chains of 4,365 to 4,366 flops flushed on the final flat netlist | `top-slew-margin`, [run record](runs/top_slew_margin.rst) |

## RTL freeze

The RTL was frozen at commit `c9da7b0`. Any later change needs a reason from
a report, a review finding or a failing test. One change has been made since:
`drain_ctrl` has two output registers behind a registered select, since run
`top-balanced` missed setup by 41.2 ps from `drain_ready` through the FIFO's
counters ([drain output stage](runs/drain_output_stage.rst)). At freeze the
routed tile held 5,129 um2 of standard cells, which at 58% gives the 96.2 um
tile and the top outline of about 456 x 458 um that the goals take.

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
| `make final-top views-top` | The top's scan chains, clock trees, routing, threshold-swap ECO, fill, GDS, extracted timing and timing models |
| `make final-top TOP_ECO=repair` | The same with the repair ECO, which routes again after its repair and takes over an hour at the top |
| `make views` | The hand-off folder `build/handoff`: GDS, abstracts, timing models, netlists, SPEF and stand-alone SDCs of both levels, with a manifest |
| `make signoff` | Both levels to GDS, `signoff run` on the tile and then the top, the hand-off views, and the project's own checks on them |
| `make checks` | The own checks on the final views: flat timing and skew, the broadcast hold promise, latency stages and their slack, tile position ties, SLVT share, final floorplans and M7 keep-out, scan shift through every chain, four-state reset, and each hand-off view against its source |
| `make checks-selftest` | Each own check run on a planted fault, which it must fail |
| `make images` | The final pictures of both levels, 600 pixels wide, into `doc/images` |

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

The top on the 58% tile needs its clock skew back. A global-route trial
shows that clock rules with M7's own spacing on M7, with the clocks on M4 to
M7 again, take the top's register spread from 131.8 to 110.2 ps at SS, which
is still over 100 ps. The depth sorter's long gated clock roots also need
shortening or balancing on the routed layers. Neither change has been run
to a detailed route. `signoff/pending` lists each check that has not
passed, with its figure. The mutants that survive the bench, and the logic that no input
reaches with two lanes, are in [runs/mutants.rst](runs/mutants.rst).

## History

No release has been tagged. Both levels gave SIGNOFF PASS with the release
bars on commit `ce52c9e` (run `top-early-lead`), whose flat skew at SS was
128.6 ps. Run `top-trim-leaves` (commit `7041212`) brought the skew within
the limit and left the top's `electrical` check open. Run `top-slew-margin`
(commits `c11d7b9` and `db522ea`) closes that check and the top's timing
model, and its release bars pass on both levels. Run `tile-three-rows`
(commit `4c06791`) brings the tile to 57.6% with its release bars passing,
and release 1.0 now waits for a top on that tile.
