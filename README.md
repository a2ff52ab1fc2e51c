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

Since release 1.1 the cluster has taken one functional ECO on its routed
database, in three parts, and the flow and CI the changes below. Release 1.2
has not been made yet.

- The ECO (`doc/eco.rst`) widens `SUBIMAGES` from 16 to 32 bits, takes
  `ANGLE_STEP` as a signed angle so that a clockwise step (0x8000 and above)
  no longer puts every level 1 to 3 view half a turn from the views it merges,
  and keeps the register port's acknowledge level through a core reset so
  that a read that meets `rst_n` is not made twice while its data crosses.
  The RTL in `rtl/` stays as released; each part is a pair of patches in
  `eco/` that `make bp_cluster_eco` applies to a copy, and the result is
  signed off as `bp_cluster_eco` (`signoff/bp_cluster_eco.toml`). It adds no
  flop for the two repairs, and the tiles are not touched. `bp_cluster` is
  the released RTL laid out again, the database that the ECO starts from;
  its crossing reason says where the released register port breaks it.
- The timing ECO reads the route's results and writes its own
  (`eco/results/7_timing_eco.*`), and is redone only when what it reads
  changes (`runs/eco-stage-1.rst`). It reads the parasitics before the SDC.
- `scan_en` is a buffer tree at both levels, 3 levels in the tile and 4 at
  the cluster (`runs/scan-enable-1.rst`).
- CI runs its independent steps in parallel (`runs/ci-time-1.rst`).

**The cluster as handed over, `bp_cluster_eco`, is signed off: SIGNOFF PASS
(30 checks), with `bp_tile` (29) and `bp_cluster` (30) in the same run**,
integration-3 (`runs/integration-3.rst`): one `make signoff` with
`SIGNOFF_RECORD=--record` at 98a7ff9, on integration-2's build, in which both
levels were up to date and the functional ECO ran again. Setup is +21.9 ps at
SS and hold +3.7 ps at FF; equiv, rtl, frozen, goals, levels, DRC and LVS
passed. Every own check of both levels and of the ECO's layout passed, flat
timing and the IR split of both clusters among them, bar the listed
correlation item. Release 1.2 has not been made.

The levels themselves were built from an empty build in integration-2
(`runs/integration-2.rst`), whose ECO, before the comparison's fix of
933ffc4, failed `slack` by 8.2 ps; its record gives the cause.

## Targets and results

Figures come from the runs named in `runs/index.rst`, each with its commit.
release-2 is the release run of 1.1 (`runs/release-2.rst`). integration-3
(`runs/integration-3.rst`) gives the current design's figures where it ran;
its levels are integration-2's. The last rows are the functional ECO's.

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | tile PASS (28 checks), cluster PASS (29 checks); PASS at the release bars | release-2 |
| sign-off verdict, current design | SIGNOFF PASS | tile PASS (29 checks), cluster PASS (30 checks), `bp_cluster_eco` PASS (30 checks) | integration-3 |
| worst setup slack, `bp_tile`, SS, extracted | 0 | +258.5 ps | release-2 |
| worst hold slack, `bp_tile`, FF, extracted | 0, with 5 ps kept for flat timing | +4.0 ps | release-2 |
| worst setup slack, `bp_cluster`, SS, extracted | 0 | +15.0 ps (release-1: -32.3); +22.4 ps with the `scan_en` tree | release-2, integration-3 |
| worst hold slack, `bp_cluster`, FF, extracted | 0 | +6.0 ps; +3.7 ps with the tree | release-2, integration-3 |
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
| `bp_cluster_eco` against the patched RTL (sign-off `equiv`, `rtl`) | every output and register | proved | integration-3 |
| `bp_cluster_eco` frozen: cells moved / added / removed, nets routed (sign-off's count) | 0 / 30 to 191 / at most 46, at most 440 | 0 / 160 / 27, 336 (the ECO's own count 248) | integration-3 |
| `bp_cluster_eco` worst setup slack, SS / hold, FF | 0 | +21.9 / +3.7 ps (integration-2, before the comparison's fix: -8.2 ps) | integration-3 |
| `bp_cluster_eco` flat timing with the tiles, hold from tiles / inside a tile, FF | 0 | +6.6 / +3.0 ps; setup +21.9 ps in the spine | integration-3 |
| `bp_cluster_eco` scan chains, longest | 1,532 flops | 1,436 (chain 32; 30 new flops in chains 32 and 37) | integration-3 |
| `bp_cluster_eco` function: coverage, mutants | as `bp_cluster` | 100% lines and branches; 30 of 30, control 19 of 20 | integration-3 |
| `bp_cluster_eco` read across a minimum-length core reset, 800 starts | no second access, `rdata_hold` stable while sampled | 0 and 0 (released RTL: 207 reads made twice, 123 starts with the hold register rewritten) | integration-3 (released RTL: integration-2), `make -f tests/checks.mk read-reset-eco` |
| clockwise `ANGLE_STEP` (0xFC00 from 0xBE39), total error against the direct image | as the same views counter-clockwise | 0.948% RMS of range, equal to the mirror's (unsigned step: 52.2%) | `python3 model/accuracy.py --check` |
| DRC (the kit's deck), LVS | clean | clean at both levels | release-2 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | tile 27 / 20, cluster 30 / 18 | release-2 |
| coverage, lines and branches | 90% | 100% at both levels | release-2, and in CI |
| scan chains shifted through the final netlists | every chain | tile 4 of 4, cluster 38 of 38 | release-2 |
| longest scan chain | 1,532 flops | tile 1,532, spine 1,414 | release-2 (`make chain-length`) |
| hand-off models against the routed levels' own port timing | 3 ps, plus the net's delay on outputs | tile 1.64 ps, cluster 7.35 ps on outputs with nets up to 33.55 ps; check passes (release-1: failed, 12.1 ps) | release-2, `make handoff` |
| estimated against extracted capacitance, nets over 20 um by main layer | median within 5%, 90% within 15% | global-route estimate: median within 5% on 6 of 11 groups, at best 89.5% within 15% (open) | release-2 |
| stage setup slack above sign-off | within each stage's margin | within at every stage of both levels (cluster clock tree 34.0 ps against 45) | release-2 |

Open items, each in `signoff/pending` or in its run record:

- Release 1.2 is not made. From dry-run-1's and integration-2's parts,
  `make release-build` takes about five hours and `make release-signoff`
  about 65 minutes more, so the two do not fit in one six-hour stretch; the
  release commit, with the records that `release-build` writes, comes
  between them.
- integration-3 reused integration-2's levels: no single run has built all
  three from an empty build with the comparison's fix of 933ffc4. The
  routed ECO of integration-3 equals, byte for byte, the one that the same
  comparison gave on a copy of integration-2's build at 8 threads.
- An ECO's detailed route can stop on a pin without access point (DRT-1231)
  on a net that it did not touch; the stage then runs again in a new session
  with that net rerouted too. In integration-2 the tile's and the cluster's
  timing ECOs each needed this once, which costs a second route of 10 to 25
  minutes.
- The timing ECO writes its router DRC report (`6_eco_drc.rpt`) into the
  route's reports folder rather than its own.
- The frozen check of `bp_cluster_eco` needs an exception for every base
  cell that the ECO's sweep removes, since sign-off counts a removed cell as a
  moved one. The ECO writes that list (`signoff/bp_cluster_eco.frozen.toml`),
  and the goal on `cells_removed` bounds it.
- The carry of `SUBIMAGES` from bit 15 into bit 16, its wrap at 2^32, and the
  hold register's watch during a read across a core reset reach inside the
  design, so they run outside sign-off's bench
  (`make -f tests/checks.mk subimages-eco read-reset-eco`), because sign-off's
  design check refuses a bench that reaches inside the design. Sign-off's
  bench checks all 32 bits of `SUBIMAGES` through the register port and the
  clockwise angle set bit-exact.
- The read test moves only `rst_n` across a read. `reg_rst_n`, both resets
  together, and the effect of a write that meets `rst_n` have no hold watch.
- The clockwise set reaches the unrepaired angle unit only through subimages
  that `test=commit` draws at random; seeds 3 and 4 both draw sinograms that
  show it, but a draw of only the two constant sinograms would not.
- `bp_cluster`, the released RTL laid out again as the ECO's starting
  database, still has both defects; its crossing reason says so. Only
  `bp_cluster_eco` is handed over.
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

It runs the model's self-checks with the clockwise accuracy check, `signoff
run --only lock,design,bench` with coverage and the mutants at both levels and
on the ECO's patched design, the `SUBIMAGES` preset test, the read across a
core reset on the ECO's RTL, the four-state reset simulation, the tile flow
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
netlist, the `SUBIMAGES` preset test, the read across a core reset, the IR
split and flat timing.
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
