# Globeflower-HBS

Globeflower-HBS renders the bokeh highlight layer of a phone camera's
portrait mode. It takes the local maxima that the statistics block found in
each 32x16-pixel bin, boosts their clipped radiance, sorts them front to back,
and splats one disc-shaped sprite for each into sixteen hardened tiles of
flop-based accumulators, fed by one operand broadcast and frozen by one
global stall. Each finished bin leaves on a 256-bit stream to the compositor.
The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with
hold at FF.

![Routed top level (run top-hold-swaps): the top's cells in the spine, the channels and the east margin, around the sixteen splat_tile copies](doc/images/top_final.png)

## Status

The layout of this commit is the tile of run `tile-scan-shift` and the top
of run `top-hold-swaps` ([hold closed by threshold swaps](runs/top_hold_swaps.rst)),
which is the routed top of run `top-commit-port` after a scripted ECO on
its routed database.
The tile gives **SIGNOFF PASS** with 28 checks on the stream that this
flow writes. It holds 57.6% final utilization, +11.7 ps of setup at SS and
+5.4 ps of hold at FF.

The top gives **SIGNOFF PASS** with 30 checks, `slack`, `electrical`,
`routing`, `lvs`, `drc` and `levels` among them. It holds +12.95 ps of
setup at SS and +3.39 ps of hold at FF at sign-off, with 52,231 top cells
and no slew or capacitance miss. The release bars (`signoff run --release`)
give **SIGNOFF PASS** at both levels, with 28 checks for the tile and 31
for the top. `signoff/pending` is empty.

These runs judged the build folder in which each stage had been redone
when the content of its inputs changed. The tile and the top up to its
routed database come from earlier sessions' runs of the same stages. A
`make signoff` from a clean checkout has not been run on this flow, so the
design is not yet signed off by the specification's own test, and no
release is tagged.

The ECO swaps cells instead of adding them wherever it can. Every hold
endpoint under its margin swaps the LVT buffers and inverters of its path
to RVT, which has the same footprint and is slower, and then the clock
cells above its own register to SLVT. In run `top-hold-swaps` 25 RVT and 6
SLVT swaps closed hold with no hold buffer, on top of the 49 SLVT clock
swaps that keep the flat skew within its limit. Only the slew buffer on
`net7253` is a new cell, and the held-net route laid its two nets clean in
its first attempt. The route's check now compares the router's markers
around every routed net with those of the same areas before the route, so
that it fails on any marker that the route adds.

Every own check passes on this pair (`make -k checks`). Flat timing of
both netlists reads +13.0 ps of setup at SS and +3.4 ps of hold at FF, and
flat skew on `clk_core` is 85.9 ps at SS and 60.2 ps at FF against 100 ps.
The broadcast hold promise holds in all 16 copies, with the earliest
arrival 34.6 ps after each copy's mean clock arrival, against 14 ps. The
latency stages, tile position ties, SLVT share, final floorplans, M7
keep-out, the scan shift through all 16 chains, the four-state reset and
every hand-off view check pass too.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | Tile +11.7 ps, top +12.95 ps at sign-off, +13.0 ps flat | `tile-scan-shift`, `top-hold-swaps` in [runs](runs/index.rst) |
| Hold at FF | no violation | Tile +5.4 ps; top +3.39 ps at sign-off, +3.4 ps flat | `tile-scan-shift`, `top-hold-swaps` |
| Size | about 400,000 placed cells | 689,927 (16 x 39,856 tile, 52,231 top, without fill) | `tile-scan-shift`, `top-hold-swaps` |
| Lanes per tile | 2 to 4 | 2, nearest the planned size | [lanes sizing](runs/lanes_sizing.rst) |
| Tile utilization | 58% final | 57.6% routed | `tile-scan-shift` |
| Tile outline | 9,300 um2 at most | 9,239 um2, 96.12 um square | `tile-scan-shift` |
| Top outline | 210,000 um2 at most | 209,792 um2, 453.3 x 462.8 um | `top-hold-swaps` |
| Channels between tiles | 12 um at most | 10.15 um between columns, 11.88 um between rows | `top-hold-swaps` |
| Skew on `clk_core` | 100 ps | 85.9 ps at SS and 60.2 ps at FF flat on the final netlists; sign-off's `clocks` passes | `top-hold-swaps` |
| SLVT share | 25% at most | 3.2% tile, 0.2% top (127 cells) | `tile-scan-shift`, `top-hold-swaps` |
| Static IR drop | 1.0% tile, 1.5% top | both pass sign-off's `ir` | `tile-scan-shift`, `top-hold-swaps` |
| Conflict stalls, portrait workload | 15% of issue cycles at most | 0.000%; 38.4% in the directed stress case, where two lanes cap it at 50% | bench `test=workload`, `test=stress`, [stall stress](runs/stall_stress.rst) |
| Broadcast latency | 3 cycles at most, equal for all tiles | 2 register stages in all 16 tiles, slack positive at SS and FF | `top-hold-swaps`, [latency stages](runs/latency_stages.rst) |
| Stall latency | 3 cycles at most after the check | edge h+3 suppressed in all 16 tiles, slack positive at SS and FF | `top-hold-swaps`, [latency stages](runs/latency_stages.rst) |
| Scan chains | 4 in each tile, 16 at the top | 16 top chains of 4,366 to 4,367 flops flushed on the final flat netlist | `top-hold-swaps`, [run record](runs/top_hold_swaps.rst) |

## RTL freeze

The RTL was frozen at commit `c9da7b0`. Any later change needs a reason from
a report, a review finding or a failing test. Two changes have been made
since. `drain_ctrl` has two output registers behind a registered select,
since run `top-balanced` missed setup by 41.2 ps from `drain_ready` through
the FIFO's counters ([drain output stage](runs/drain_output_stage.rst)).
`cand_intake` judges the commit boundary at the candidate port, since bench
cases `commit_backlog` and `commit_idle` showed a bin taken before a commit
rendered with the new settings and `STATUS.idle` set while taken words
waited ([commit boundary and scan enable](runs/commit_port.rst)). At freeze the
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
| `make final-top views-top` | The top's scan chains, clock trees, routing, threshold-swap ECO, an ECO round planned one corner a session that swaps hold paths to RVT and capture clocks to SLVT and buffers what is left, its new nets routed with the other nets held and checked against the layout before the route (`TOP_ECO_ROUNDS=2` adds a second round), fill, GDS, extracted timing and timing models |
| `make final-top TOP_ECO=repair` | The same with the repair ECO, which routes again after its repair and takes over an hour at the top |
| `make views` | The hand-off folder `build/handoff`: GDS, abstracts, timing models, netlists, SPEF, stand-alone SDCs and the `scan_en` shift reports of both levels, with a manifest |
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

The next step is `make signoff` from a clean checkout on this flow, which
rebuilds both levels to GDS with their ECOs and takes several hours. One
was started on commit `8dd23cd`. Its tile came out with the same figures
and a stream that KLayout's `LayoutDiff` finds identical to the signed-off
one, and gave **SIGNOFF PASS** with 27 checks (`lock` not applicable
outside the project folder). Its top did not repeat the build's placement,
though every stage stamp up to placement matched: the detailed placer's
mirroring step turned 12,168 cells where the build's run turned 12,169,
and the clock tree stage then read -5.4 ps of setup where the build read
-6.3 ps. So the top's placement does not repeat exactly at the pinned thread
count, and that rebuild's top must close on its own layout.
Sign-off's deck (`drc`) ran on 433 of the top's 2,162 windows, the sample
that it draws, and its routing check covered the whole die. The flat netlist
counts the port budgets from a reference register of its own, which can lie
some ps from the top's, so the ECO keeps 8 ps of hold on paths from input
ports where a swap can give it. One endpoint, `u_radiance_boost.result_q[12]/SI`
from `scan_in[12]`, holds +7.3 ps at FF.
The mutants that survive the bench, and the logic that no input reaches
with two lanes, are in [runs/mutants.rst](runs/mutants.rst).

## History

No release has been tagged. Both levels gave SIGNOFF PASS with the release
bars on commit `ce52c9e` (run `top-early-lead`), whose flat skew at SS was
128.6 ps. Run `top-trim-leaves` (commit `7041212`) brought the skew within
the limit and left the top's `electrical` check open. Run `top-slew-margin`
(commits `c11d7b9` and `db522ea`) closes that check and the top's timing
model, and its release bars pass on both levels. Run `tile-three-rows`
(commit `4c06791`) brings the tile to 57.6% with its release bars passing,
and release 1.0 now waits for a top on that tile. Run `top-clock-m6` routed
that top with its clocks on M4 to M6 and lost its skew. Runs
`tile-scan-shift` and `top-commit-port` (commit `77940c0`) carry the
intake's port boundary and time `scan_en` in mode `shift`, with the top's
clocks on M4 to M7 again. Run `top-corner-eco` (commit `0d419f5`) adds
the buffer ECO on that routed top, which closes its hold, slew and skew.
Run `top-marker-blocks` (commit `b822757`) checks the ECO's held route for
markers against held nets, which takes them from 118 to 1, and fails
sign-off on two shorts that the route let through.
Run `top-hold-swaps` (commit `912cc51`) closes hold on that routed top by
threshold swaps, routes only the slew buffer's two nets, and gives SIGNOFF
PASS at the top on the tile of run `tile-scan-shift`, with the release bars
passing at both levels. Release 1.0 waits for a `make signoff` from a clean
checkout on this flow.
