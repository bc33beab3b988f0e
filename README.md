# Globeflower-HBS

Globeflower-HBS renders the bokeh highlight layer of a phone camera's
portrait mode. It takes the local maxima that the statistics block found in
each 32x16-pixel bin, boosts their clipped radiance, sorts them front to back,
and splats one disc-shaped sprite for each into sixteen hardened tiles of
flop-based accumulators, fed by one operand broadcast and frozen by one
global stall. Each finished bin leaves on a 256-bit stream to the compositor.
The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with
hold at FF.

![Routed top level (run top-commit-port): the top's cells in the spine, the channels and the east margin, around the sixteen splat_tile copies](doc/images/top_final.png)

## Status

The layout of this commit is the tile of run `tile-scan-shift` and the top
of run `top-commit-port` ([commit boundary and scan enable](runs/commit_port.rst)).
The tile gives **SIGNOFF PASS** with 27 checks, and its release bars
(`signoff run --release`) give **SIGNOFF PASS** with 28. It holds 57.6%
final utilization, +11.7 ps of setup at SS and +5.4 ps of hold at FF.

The top is not signed off. Its sign-off gives SIGNOFF FAIL on three checks.
`slack` finds four hold misses on paths from scan inputs, by 5.1 ps at SS
and 4.0 ps at FF at worst, in both modes. `electrical` finds one pin with a
slew of 321.9 ps against 320 ps at SS. `clocks` fails only because
`signoff/pending` still held a row for a port-skew miss of an earlier run,
which this top does not have, and the row is now removed.
The other 27 checks pass, `drc` and `lvs` among them.
`signoff/pending` lists each miss with its figure. No hold or repair ECO
has been run on the routed top.

The project's own checks on this pair pass flat setup at SS (+13.0 ps),
flat skew at FF (71.1 ps), the broadcast hold promise in all 16 copies,
every latency stage at SS and FF, the scan flush through all 4 tile chains
and 16 top chains, the four-state reset run, the floorplans and M7 keep-out,
the SLVT share, the tile position ties, the abstracts and the stand-alone
SDCs. They fail flat skew at SS (119.0 ps against 100 ps), flat hold at FF
(-7.7 ps on the four scan-input endpoints), and the top's timing models,
whose setup arcs from `scan_en` to `clk_cfg` registers differ from the
timing run by exactly one `clk_core` period (943 ps) at every corner. The
cause of that difference, in the model or in the check's reading of an arc
between the two clocks, has not been found.

The last pair that gave **SIGNOFF PASS** at both levels is run
`top-slew-margin` (flow of commit `c11d7b9`, top models of `db522ea`). Its
tile holds 58.2% final utilization against the specification's 58%, so that
pair is not released. You rebuild it with `make signoff` at commit
`58ede30`, whose flow is that of the run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | Tile +11.7 ps, top +13.0 ps, routed, extracted and checked flat | `tile-scan-shift`, `top-commit-port` in [runs](runs/index.rst) |
| Hold at FF | no violation | Tile +5.4 ps; top misses by 4.0 ps at FF and 5.1 ps at SS on four scan-input paths | `tile-scan-shift`, `top-commit-port` |
| Size | about 400,000 placed cells | 689,926 (16 x 39,856 tile, 52,230 top, without fill) | `tile-scan-shift`, `top-commit-port` |
| Lanes per tile | 2 to 4 | 2, nearest the planned size | [lanes sizing](runs/lanes_sizing.rst) |
| Tile utilization | 58% final | 57.6% routed | `tile-scan-shift` |
| Tile outline | 9,300 um2 at most | 9,239 um2, 96.12 um square | `tile-scan-shift` |
| Top outline | 210,000 um2 at most | 209,792 um2, 453.3 x 462.8 um | `top-commit-port` |
| Channels between tiles | 12 um at most | 10.15 um between columns, 11.88 um between rows | `top-commit-port` |
| Skew on `clk_core` | 100 ps | 119.0 ps at SS flat on the final netlists, unmet; port skew within the sign-off limit at every corner. Run `top-slew-margin` read 90.1 ps | `top-commit-port`, `top-slew-margin` |
| SLVT share | 25% at most | 3.2% tile, 0.1% top | `tile-scan-shift`, `top-commit-port` |
| Static IR drop | 1.0% tile, 1.5% top | both pass sign-off's `ir` | `tile-scan-shift`, `top-commit-port` |
| Conflict stalls, portrait workload | 15% of issue cycles at most | 0.000%; 38.4% in the directed stress case, where two lanes cap it at 50% | bench `test=workload`, `test=stress`, [stall stress](runs/stall_stress.rst) |
| Broadcast latency | 3 cycles at most, equal for all tiles | 2 register stages in all 16 tiles, slack positive at SS and FF | `top-slew-margin`, [latency stages](runs/latency_stages.rst) |
| Stall latency | 3 cycles at most after the check | edge h+3 suppressed in all 16 tiles, slack positive at SS and FF | `top-slew-margin`, [latency stages](runs/latency_stages.rst) |
| Scan chains | 4 in each tile, 16 at the top | 16 top chains of 4,365 to 4,366 flops flushed on the final flat netlist | `top-slew-margin`, [run record](runs/top_slew_margin.rst) |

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
| `make final-top views-top` | The top's scan chains, clock trees, routing, threshold-swap ECO, fill, GDS, extracted timing and timing models |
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

The top of run `top-commit-port` needs a hold and repair ECO on its routed
database for its four scan-input hold misses and its one slew miss. Its
flat `clk_core` skew reads 119.0 ps at SS against 100 ps. A clock gate with
far-flung registers now takes a ladder level of its own, which brought the
top's own registers from 116.8 to 102.6 ps on the global route, and the
broadcast repeaters' registers now set the late end, since one delay buffer
of 34 ps took three of their gates 18 to 23 ps past their aim. The
broadcast hold promise that their aim protects holds with 36.2 to 48.0 ps
at FF against the 14 ps that it needs, so the aim has room to come down.
`signoff/pending` lists each check that has not passed, with its figure.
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
clocks on M4 to M7 again.
