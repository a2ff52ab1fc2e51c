# balonne-hbp: hierarchical backprojection cluster

`bp_cluster` reconstructs 32x32-pixel subimages of a CT slice by hierarchical
backprojection at 1.06 GHz in ASAP7. Eight identical hardened `bp_tile`
partitions each take a 32-view sinogram, run three decimation passes and
backproject the remaining 4x4 subimages to pixels. A shared spine receives the
sinograms, generates the view angles with a CORDIC, and merges the pixels onto
one output port. The design is written in SystemVerilog and implemented with
OpenROAD-flow-scripts and our own Tcl and Python hooks.

<img src="runs/pictures/bp_cluster_final.png" alt="bp_cluster after routing" width="480">

**Release 1.1 (commit 59b3bca, run release-2) is the current release: both
levels are signed off.** release-2 built both levels from an empty build in a
clean clone of commit 2477c47 with one uninterrupted `make release-build`, and
`signoff run --release` on the release commit gave SIGNOFF PASS for `bp_tile`
and `bp_cluster` (`runs/release-2.rst`). Release 1.0 (commit efb47e6, run
release-1) signed off the tile only.

Since release 1.1 the block has taken a functional ECO and three flow fixes,
toward release 1.2, which has not been made yet:

- `SUBIMAGES` is widened from 16 to 32 bits by a functional ECO on the routed
  cluster (`doc/eco.rst`). The RTL in `rtl/` stays as released; the change is
  a patch in `eco/` that `make bp_cluster_eco` applies to a copy, and its
  result is signed off as `bp_cluster_eco` (`signoff/bp_cluster_eco.toml`).
  The tiles are not touched.
- The timing ECO reads the route's results and writes its own
  (`eco/results/7_timing_eco.*`), and is redone only when what it reads
  changes (`runs/eco-stage-1.rst`).
- `scan_en` is a buffer tree at both levels, 3 levels in the tile and 4 at
  the cluster (`runs/scan-enable-1.rst`).
- CI runs its independent steps in parallel (`runs/ci-time-1.rst`).

The figures of the current design come from integration-1
(`runs/integration-1.rst`), which ran these stages in a build seeded from
scan-enable-1's routed levels, from eco-repair-1 (`runs/eco-repair-1.rst`),
which repaired both ECOs' misses on that build, and from dry-run-1
(`runs/dry-run-1.rst`), a rehearsal of the release run: one `make signoff
SIGNOFF_RECORD=--record` from an empty build, restarted twice on the way as
its record says. In dry-run-1 the tile signed off (SIGNOFF PASS, 28 checks)
and every own layout check passed; the cluster failed `slack` by 4.8 ps on
one output, which the timing ECO missed because it read its constraints
before its parasitics (fixed in 6906ebb: on a copy of that cluster the
fixed ECO took the path to +22.4 ps in its final report; not yet in a whole run). The release run of 1.2, one `make release-build`
from an empty build, is the next step.

## Targets and results

Figures come from the runs named in `runs/index.rst`, each with its commit.
release-2 is the release run of 1.1 (`runs/release-2.rst`). integration-1
(`runs/integration-1.rst`) gives the current design's figures where it ran;
the last rows are the functional ECO's.

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | tile PASS (28 checks), cluster PASS (29 checks); PASS at the release bars | release-2 |
| sign-off verdict, current design | SIGNOFF PASS | tile PASS (28 checks); cluster FAIL on `slack` only (-4.8 ps, one output; fixed since, not rerun) | dry-run-1 |
| worst setup slack, `bp_tile`, SS, extracted | 0 | +258.5 ps | release-2 |
| worst hold slack, `bp_tile`, FF, extracted | 0, with 5 ps kept for flat timing | +4.0 ps | release-2 |
| worst setup slack, `bp_cluster`, SS, extracted | 0 | +15.0 ps (release-1: -32.3); +7.2 ps with the `scan_en` tree | release-2, integration-1 |
| worst hold slack, `bp_cluster`, FF, extracted | 0 | +6.0 ps; +5.3 ps with the tree | release-2, integration-1 |
| netlist against the RTL (sign-off `rtl`) | every output and register | proved at both levels | release-2 |
| slew, capacitance, fanout | 320 ps slew | clean at both levels (release-1: cluster 327.6 ps) | release-2 |
| flat timing across both levels, func and shift, setup SS, hold SS and FF | 0 | hold from tiles into the spine +12.5 ps at FF, +24.9 ps at SS (closure-1: -0.1 ps at FF); setup +15.0 ps in the spine; +4.0 ps hold inside a tile, +28.7 ps into tiles | release-2 |
| clock slew on the tree, 80 ps; tile clock pins 40 ps SS / 25 ps FF | | tile 71.1 ps; cluster 59.5 ps, tile pins 26.5 / 14.6 ps | release-2 (the cluster's check at abb0f34) |
| tile port registers against their spine registers, SS and FF | 10 ps (review item R5) | SS -4.0 to +2.4 ps, FF -5.4 to +5.6 ps | release-2 |
| top clock latency, SS (sign-off's mean at its registers) | | 555 ps, skew 34 ps | release-2 |
| subimage cycles at four lanes | 8,700/4 + 200, goal at most 2,400 | 1,819 | release-2, tile `workload` |
| cluster cycles per 8,192 pixels | at most 2,400 | 2,048 | release-2, cluster `workload` |
| the same after a 4,000-cycle `pix_ready` stall | at most 2,400 | 2,048 | release-2, cluster `pixstall` |
| lane latency, bank address to child write | at most 9 cycles | 9 in passes 1 to 3 | release-2, `make lane-latency` |
| tile cells, synthesis / placed (planned 24,000, ceiling 72,000) | | 33,857 / 36,255 | release-2 |
| top cells of its own, synthesis / placed (planned 14,000, ceiling 42,000) | | 28,878 / 33,183 | release-2 |
| starting tile utilization | 52% | 52.3% (53.1% placed) | release-2 |
| SLVT share of instances | at most 28% at each level | tile 24.5%, top 4.6% | release-2 |
| channels between tiles | at most 12 um | 11.958 um | release-2 |
| bounding box, notch | 1.5:1, notch 0.40 W x 0.45 H | 539.46 x 359.64 um, notch 215.8 x 161.8 um | release-2 |
| static IR drop, each SRAM at 1.5 mW | 0.6% tile, 1.4% cluster, 2% together | tile 0.36%, cluster 0.69%, together 1.056% | release-2 |
| power, sustained workload, SS / TT / FF | | tile 58.2 / 62.0 / 70.1 mW; cluster 484.0 / 518.4 / 590.6 mW (release-2 at TT: 62.0 and 518.5 mW) | release-1, release-2 |
| routing layers | tile M6, top M7, power M8/M9 | as specified | release-2 |
| `scan_en` tree depth, tile / cluster | ceil(log_F N): 3 / 4 | 3 / 4 (release 1.1: chains 6 and 61 deep) | scan-enable-1 |
| `scan_en` arrival spread at SE pins, SS, tile / cluster | | 90.6 / 126.9 ps (release 1.1: 276.1 ps / 7.2 ns) | scan-enable-1 |
| `bp_cluster_eco` against the patched RTL (sign-off `equiv`, `rtl`) | every output and register | proved | integration-1 |
| `bp_cluster_eco` frozen: cells moved / added / removed, nets rerouted | 0 / at most 184 / at most 40, at most 400 | 0 / 156 / 29, 327 (integration-1: 0 / 151 / 29, 321) | eco-repair-1 |
| `bp_cluster_eco` worst setup slack, SS / hold, FF | 0 | +7.7 / +5.4 ps (integration-1, before the ECO's repair: -67.9 / +5.3 ps) | eco-repair-1 |
| `bp_cluster_eco` scan chains, longest | 1,532 flops | 1,436 (chain 32, 30 new flops in chains 32 and 37) | integration-1 |
| `bp_cluster_eco` function: coverage, mutants | as `bp_cluster` | 100% lines and branches; 30 of 30, 19 of 20 | CI at 98289a3 |
| DRC (the kit's deck), LVS | clean | clean at both levels | release-2 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | tile 27 / 20, cluster 30 / 18 | release-2 |
| coverage, lines and branches | 90% | 100% at both levels | release-2, and in CI |
| scan chains shifted through the final netlists | every chain | tile 4 of 4, cluster 38 of 38 | release-2 |
| longest scan chain | 1,532 flops | tile 1,532, spine 1,414 | release-2 (`make chain-length`) |
| hand-off models against the routed levels' own port timing | 3 ps, plus the net's delay on outputs | tile 1.64 ps, cluster 7.35 ps on outputs with nets up to 33.55 ps; check passes (release-1: failed, 12.1 ps) | release-2, `make handoff` |
| estimated against extracted capacitance, nets over 20 um by main layer | median within 5%, 90% within 15% | global-route estimate: median within 5% on 6 of 11 groups, at best 89.5% within 15% (open) | release-2 |
| stage setup slack above sign-off | within each stage's margin | within at every stage of both levels (cluster clock tree 34.0 ps against 45) | release-2 |

Open items, each in `signoff/pending` or in its run record:

- Release 1.2 is not made. dry-run-1 ran `make signoff` from an empty
  build with the changes since release 1.1, restarted twice (its record
  says where); the cluster failed `slack` by 4.8 ps on one output,
  `u_tile_4/scan_out[0]` to `scan_out[16]`. The timing ECO had judged the
  output budget from another reference register, since it read the SDC
  before the SPEF. 6906ebb reads the SPEF first (also in the ECO's timing
  report and flat timing); on a copy of dry-run-1's cluster the ECO then saw
  the miss and repaired it by sizing (the final report then gave +22.4 ps at SS; sign-off did not run on that copy). No whole run has shown
  the fix, and the functional ECO has not run on a base with it.
- From dry-run-1's parts, `make release-build` takes about five hours and
  `make release-signoff` about 65 minutes more, so the two do not fit in one
  six-hour stretch; the release commit, with the records that
  `release-build` writes, comes between them.
- The tile's one scan input over the slew limit in integration-1 (332.9 ps
  against 320 ps at SS) and the functional ECO's setup miss (-67.9 ps) are
  repaired by the ECO stages themselves since eco-repair-1
  (`runs/eco-repair-1.rst`): the timing ECO repairs slew on the extracted
  wires, and the functional ECO buffers its own long nets before its route.
  `bp_cluster_eco` then gave +7.7 ps setup and +5.4 ps hold in sign-off's
  timing checks on integration-1's cluster.
- An ECO's detailed route can stop on a pin without access point (DRT-1231)
  on a net that it did not touch; the stage then runs again in a new session
  with that net rerouted too. The tile's timing ECO needed this once in
  eco-repair-1, which costs it a second route.
- The timing ECO writes its router DRC report (`6_eco_drc.rpt`) into the
  route's reports folder rather than its own.
- `runs/signoff.csv` holds release-2's rows and none yet for
  `bp_cluster_eco`; the release run's `--record` writes them.
- The frozen check of `bp_cluster_eco` needs an exception for every base
  cell that the ECO's sweep removes, since sign-off counts a removed cell as a
  moved one. The ECO writes that list (`signoff/bp_cluster_eco.frozen.toml`),
  and the goal on `cells_removed` bounds it.
- The carry of `SUBIMAGES` from bit 15 into bit 16 and its wrap at 2^32 are
  tested by presetting the counter (`make -f tests/checks.mk subimages-eco`),
  outside sign-off's bench, because sign-off's design check refuses a bench
  that reaches inside the design. Sign-off's bench checks all 32 bits through
  the register port.
- Correlation: the global-route estimate's median is within 5% on 6 of 11
  main-layer groups, and no group has 90% of its nets within 15% (best
  89.5%, release-2). Three fits were tried (the platform's values, the fit on
  tile-route-3 and cluster-route-1, a refit on closure-1 judged on its own
  nets: 7 of 10 groups, best 88.2%); one R and C per layer cannot follow a
  net's detours, vias and neighbours. Both correlation checks fail `make
  signoff`. Every stage is within its setup margin at both levels.
- The cluster's `scan_en` tree reaches 298.8 ps of slew at its root's input
  after the 246 um trunk from the port: under the 320 ps limit, over the
  256 ps that the flow's repairs aim for (scan-enable-1).

## Building and testing

The tools come with the machine image: `signoff` (the project's sign-off
command, required), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy.
`build/` holds every generated file and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench` with
coverage and the mutants at both levels and on the ECO's patched design, the
`SUBIMAGES` preset test, the four-state reset simulation, the tile flow
through global placement with its checks, the floorplan check, and `signoff
run --early` on both levels and on the patched design's synthesis. Independent
steps run side by side; `build/ci/steps.txt` gives each step's wall and CPU
time.

Other targets:

    make cases                  regenerate tests/cases from model/
    make bp_tile-final          tile: synthesis to GDS
    make bp_tile-handoff-views  tile LEF and Liberty per corner from the routed tile
    make bp_cluster-final       cluster top to GDS on those views
    make bp_cluster-views       cluster LEF and Liberty per corner
    make layer-rc-fit           fit the set-up's per-layer R and C to both levels' routed runs
    make correlate-faults       the correlation checks on good and bad small inputs
    make bp_cluster-eco         routed clock balance and timing ECO on the routed cluster (eco/results/7_timing_eco.*)
    make bp_tile-eco            the same for the tile; either level passes unchanged while it meets timing,
                                slew and capacitance on its extracted wires
    make bp_cluster_eco         functional ECO of the cluster from eco/*.patch (build/bp_cluster_eco, doc/eco.rst)
    make bp_cluster-slew        slew and capacitance of the cluster at every corner and mode
    make bp_cluster-grt         cluster top through global routing
    make bp_cluster-ir-estimate static drop of each rail on the placed cluster (OpenROAD's solver)
    make handoff                GDS, LEF, Liberty, netlists, SPEF, SDC and manifest of the tile and the ECO'd cluster, checked
    make signoff                both levels and the functional ECO from a clean checkout to GDS, own checks,
                                signoff of all three; independent parts side by side (SIGNOFF_JOBS, default 6),
                                each part's exit status, start and wall time in build/signoff_steps.txt
    make release-build          make signoff with --record, then make handoff (the release run)
    make release-signoff        signoff run --release for the tile, then the cluster and bp_cluster_eco side by side

Power at another corner, by sign-off's own power check:

    signoff run signoff/bp_tile_power.toml --only power -D power_corner=SS --out build/signoff/power_tile_SS
    signoff run signoff/bp_cluster_power.toml --only power -D power_corner=FF --out build/signoff/power_cluster_FF

Checks of our own, each run by `make signoff` (doc/verification.rst, "Layout
checks of our own"):

    make bp_tile-check          tile floorplan, starting utilization, scan and SLVT, placed
    make bp_cluster-checks      cluster floorplan, notch and channels, placed
    make notch                  nothing of ours in the notch of the routed cluster
    make vt-share               SLVT share of each routed level
    make chain-length           no scan chain longer than 1,532 flops
    make clock-offset           tile port registers against their spine registers, SS and FF
    make lane-latency           lane latency in RTL simulation
    make scan-shift             shift through every chain of the tile (scan-shift-cluster: the cluster)
    make -f tests/checks.mk tile-scan-inputs   the tile's scan inputs reach only SI pins, SE on scan_en
    make xcheck                 four-state reset simulation
    make scan-enable-tree       scan_en tree of each routed level: depth, sinks and slew in shift mode
    make ir-split               IR drop of both levels against their shares, from sign-off's reports
    make bp_tile-correlate      estimated against extracted parasitics, stage slack against sign-off
    make bp_cluster-correlate   the same for the cluster
    make bp_cluster-flat        flat timing of both levels from sign-off's outputs, func and shift
    make -f tests/checks.mk checks-faults   each of them on its bad input

The same checks run again on the functional ECO's layout and sign-off
(`ECO_LAYOUT_CHECKS` and `ECO_SIGNOFF_CHECKS` in `tests/checks.mk`): notch,
SLVT share, chain length, clock offset, clock slew, the scan enable tree,
scan shift through its database, the four-state reset simulation of its
netlist, the `SUBIMAGES` preset test, the IR split and flat timing.
`make -f tests/checks.mk eco-faults` shows the ECO's own checks failing on
bad inputs.

`signoff run` writes into `build/signoff/NAME`. A whole run took 16
minutes for the tile (`-j 4`) and 33 for the cluster (`-j 10`) in
closure-1, most of it DRC. The flow from an empty build took about 37 minutes for the tile
and 70 for the cluster to its final report, at 8 and 12 threads. In dry-run-1, `make signoff` from an empty build at 10, 12 and 12
threads (tile, cluster, functional ECO) took about 83 minutes for the tile
with its timing ECO, 70 for the cluster, 57 for the functional ECO and 52
for its sign-off, with the other parts beside them: about five hours in all
(`runs/dry-run-1.rst`, which also gives each part).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design as released in 1.1, one module per file |
| `eco/` | the functional ECO's patches and the patched design's description |
| `tb/` | the self-checking testbenches of `bp_tile` and `bp_cluster` |
| `sim/` | the behavioural model of `fakeram7_128x64` |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, and the project's own checks |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | technology set-up, flow configuration and hooks of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, functional ECO, review, accuracy |
| `runs/` | run table, run records and layout pictures |
