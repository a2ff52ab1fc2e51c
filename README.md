# balonne-hbp: hierarchical backprojection cluster

`bp_cluster` reconstructs 32x32-pixel subimages of a CT slice by hierarchical
backprojection at 1.06 GHz in ASAP7. Eight identical hardened `bp_tile`
partitions each take a 32-view sinogram, run three decimation passes and
backproject the remaining 4x4 subimages to pixels. A shared spine receives the
sinograms, generates the view angles with a CORDIC, and merges the pixels onto
one output port. The design is written in SystemVerilog and implemented with
OpenROAD-flow-scripts and our own Tcl and Python hooks.

<img src="runs/pictures/bp_cluster_final.png" alt="bp_cluster after routing" width="480">

**Both levels are signed off in run closure-1: SIGNOFF PASS for `bp_tile`
(28 checks) and for `bp_cluster` (29 checks).** closure-1 built both levels
from an empty build, through `make signoff` and, after three fixes to the
flow's own scripts, the rest of its steps by hand in the same checkout at
commit 8748c3f, as `runs/closure-1.rst` lists. The project's own checks
pass apart from the items below, each in `signoff/pending` with its figure.
Release 1.0 (commit efb47e6, run release-1) is the last release; it signed
off the tile only, and the README of that commit names its verdicts. The
RTL was frozen at commit 8d98d8f, and changed after it only as the
specification's "RTL freeze" section lists, each change with its reason.

## Targets and results

Figures come from the runs named in `runs/index.rst`, each with its commit.
closure-1 is the last run of both levels from an empty build
(`runs/closure-1.rst`); the tile's figures equal release-1's.

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | tile PASS (28 checks), cluster PASS (29 checks) | closure-1 |
| worst setup slack, `bp_tile`, SS, extracted | 0 | +258.5 ps | closure-1 |
| worst hold slack, `bp_tile`, FF, extracted | 0, with 5 ps kept for flat timing | +4.0 ps | closure-1 |
| worst setup slack, `bp_cluster`, SS, extracted | 0 | +15.0 ps (release-1: -32.3) | closure-1 |
| worst hold slack, `bp_cluster`, FF, extracted | 0 | +3.8 ps | closure-1 |
| netlist against the RTL (sign-off `rtl`) | every output and register | proved at both levels | closure-1 |
| slew, capacitance, fanout | 320 ps slew | clean at both levels (release-1: cluster 327.6 ps) | closure-1 |
| flat timing across both levels, func and shift, setup SS, hold SS and FF | 0 | hold from tiles into the spine -0.1 ps at FF (open), +4.2 ps at SS; setup +53.8 ps in the spine; +4.0 ps hold inside a tile, +28.7 ps into tiles | closure-1 |
| clock slew on the tree, 80 ps; tile clock pins 40 ps SS / 25 ps FF | | tile 49.5 ps; cluster 69.2 ps, tile pins 27.2 / 15.4 ps | closure-1 |
| tile port registers against their spine registers, SS and FF | 10 ps (review item R5) | SS -7.9 to +0.9 ps, FF -5.9 to +7.2 ps | closure-1 |
| top clock latency, SS (sign-off's mean at its registers) | | 548 ps, skew 36 ps | closure-1 |
| subimage cycles at four lanes | 8,700/4 + 200, goal at most 2,400 | 1,819 | closure-1, tile `workload` |
| cluster cycles per 8,192 pixels | at most 2,400 | 2,048 | closure-1, cluster `workload` |
| the same after a 4,000-cycle `pix_ready` stall | at most 2,400 | 2,048 | closure-1, cluster `pixstall` |
| lane latency, bank address to child write | at most 9 cycles | 9 in passes 1 to 3 | closure-1, `make lane-latency` |
| tile cells, synthesis / placed (planned 24,000, ceiling 72,000) | | 33,857 / 36,255 | closure-1 |
| top cells of its own, synthesis / placed (planned 14,000, ceiling 42,000) | | 28,878 / 32,313 | closure-1 |
| starting tile utilization | 52% | 52.3% (55.5% routed) | tile-place-1, release-1 |
| SLVT share of instances | at most 28% at each level | tile 24.5%, top 4.7% | closure-1 |
| channels between tiles | at most 12 um | 11.958 um | cluster-place-3 |
| bounding box, notch | 1.5:1, notch 0.40 W x 0.45 H | 539.46 x 359.64 um, notch 215.8 x 161.8 um | cluster-route-1 |
| static IR drop, each SRAM at 1.5 mW | 0.6% tile, 1.4% cluster, 2% together | tile 0.36%, cluster 0.69%, together 1.06% | closure-1 |
| power, sustained workload, SS / TT / FF | | tile 58.2 / 62.0 / 70.1 mW; cluster 484.0 / 518.4 / 590.6 mW (closure-1 at TT: 62.0 and 518.5 mW) | release-1, closure-1 |
| routing layers | tile M6, top M7, power M8/M9 | as specified | closure-1 |
| DRC (the kit's deck), LVS | clean | clean at both levels | closure-1 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | tile 27 / 20, cluster 30 / 18 | closure-1 |
| coverage, lines and branches | 90% | 100% at both levels | closure-1, and in CI |
| scan chains shifted through the final netlists | every chain | tile 4 of 4, cluster 38 of 38 | closure-1 |
| longest scan chain | 1,532 flops | tile 1,532, spine 1,414 | closure-1 (`make chain-length`) |
| estimated against extracted capacitance, nets over 20 um by main layer | median within 5%, 90% within 15% | global-route estimate: median within 5% on 5 of 10 groups, at best 89.5% within 15% (open) | closure-1 |
| stage setup slack above sign-off | within each stage's margin | within at every stage of both levels (cluster clock tree 30.3 ps against 45) | closure-1 |

Open items, each in `signoff/pending` or in its run record:

- Flat timing: hold from `u_tile_7`'s `px_valid` register into the spine
  misses by 0.1 ps at FF (release-1: -11.7 ps); every other flat item
  passes. The tiles' FF views are written at a slower clock edge than the
  cluster delivers.
- Correlation: the global-route estimate's median is within 5% on 5 of 10
  main-layer groups, and no group has 90% of its nets within 15% (best
  89.5%). Every stage is within its setup margin at both levels.
- The hand-off models' clock-to-output arcs lie about 11 ps above the routed
  levels' own timing at SS (3 ps allowed), at both levels (release-1); the
  model writer's table stands 4.0 to 5.6 ps above the timer's own arrival at
  every load, and the cause in the model writer is not found.
- closure-1 is not one uninterrupted `make signoff`: its ECO stage needed
  three fixes during the run, and a second tile views' rewrite would have
  rebuilt the cluster (fixed). A run of `make signoff` from an empty build at
  the final commit has not been made.
- Release 1.0 predates this closure; no release run was made on it.

## Building and testing

The tools come with the machine image: `signoff` (the project's sign-off
command, required), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy.
`build/` holds every generated file and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench` with
coverage and the mutants at both levels, the four-state reset simulation, the tile flow
through global placement with its checks, the floorplan check, and
`signoff run --early` on both levels.

Other targets:

    make cases                  regenerate tests/cases from model/
    make bp_tile-final          tile: synthesis to GDS
    make bp_tile-handoff-views  tile LEF and Liberty per corner from the routed tile
    make bp_cluster-final       cluster top to GDS on those views
    make bp_cluster-views       cluster LEF and Liberty per corner
    make layer-rc-fit           fit the set-up's per-layer R and C to both levels' routed runs
    make correlate-faults       the correlation checks on good and bad small inputs
    make bp_cluster-eco         routed clock balance and timing ECO on the routed cluster
    make bp_tile-eco            the same for the tile, which passes it unchanged while setup is met
    make bp_cluster-slew        slew and capacitance of the cluster at every corner and mode
    make bp_cluster-grt         cluster top through global routing
    make bp_cluster-ir-estimate static drop of each rail on the placed cluster (OpenROAD's solver)
    make handoff                GDS, LEF, Liberty, netlists, SPEF, SDC and manifest of both levels, checked
    make signoff                both levels from a clean checkout to GDS, own checks, signoff
    make release-build          make signoff with --record, then make handoff (the release run)
    make release-signoff        signoff run --release for the tile, then the cluster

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
    make ir-split               IR drop of both levels against their shares, from sign-off's reports
    make bp_tile-correlate      estimated against extracted parasitics, stage slack against sign-off
    make bp_cluster-correlate   the same for the cluster
    make bp_cluster-flat        flat timing of both levels from sign-off's outputs, func and shift
    make -f tests/checks.mk checks-faults   each of them on its bad input

`signoff run` writes into `build/signoff/NAME`. A whole run took 16
minutes for the tile (`-j 4`) and 33 for the cluster (`-j 10`) in
closure-1, most of it DRC. The flow from an empty build took about 37 minutes for the tile
and 70 for the cluster to its final report, at 8 and 12 threads.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking testbenches of `bp_tile` and `bp_cluster` |
| `sim/` | the behavioural model of `fakeram7_128x64` |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, and the project's own checks |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | technology set-up, flow configuration and hooks of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review, accuracy |
| `runs/` | run table, run records and layout pictures |
