integration-1: the changes since release 1.1, stage by stage
============================================================

This run put the changes since release 1.1 together on one build: the timing
ECO with results of its own, the ``scan_en`` trees, and the functional ECO of
``SUBIMAGES``. It is not a release run. The build was seeded with
scan-enable-1's routed levels (both flows from placement on, with the trees),
and the later stages ran one by one at commits 0782c75 to f174846, each
through its make target, with the other jobs of the session beside it. The
flows were not rerun from an empty build.

Timing ECOs
-----------

::

    bp_tile     eco: before, worst setup slack 98.5 ps, worst hold slack 3.0 ps (mode flow)
                eco: setup is met, nothing to repair
    bp_cluster  eco: before, worst setup slack 6.1 ps, worst hold slack 2.7 ps (mode func)
                eco: setup is met; 19 cells swapped in Vt, every wire kept

Sign-off of the two levels
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-2
     - integration-1
   * - ``bp_tile`` verdict
     - PASS
     - FAIL: electrical, faults
   * - ``bp_cluster`` verdict
     - PASS
     - FAIL: levels (the tile's run failed)
   * - ``bp_cluster`` setup at SS / hold at FF
     - +15.0 / +6.0 ps
     - +7.2 / +5.3 ps
   * - ``bp_cluster`` placed cells
     - 33,183
     - 33,240
   * - ``bp_cluster`` clock latency, skew
     - 555 ps, 34 ps
     - 553 ps, 51 ps

The tile failed two checks. One SI pin, ``u_angles/even_table[1][357]``, had
332.9 ps of slew at SS against 320 ps: the scan reorder of the tree's build
left a long hop, which the flow's repair saw only as an estimate. We tried a
slew repair in the timing ECO (f174846): it counted the violations on the
extracted wires and ran ``repair_design``. On a copy of this tile it found the
pin and upsized its driver::

    eco: 1 pins over their slew limit, 0 over their capacitance limit
    eco: after repair_design, 0 pins over their slew limit
    eco: 1 cells resized, 0 swapped in Vt

Two attempts to route it were killed by the machine's memory limit, with
other jobs running, and the third stopped in the ECO's detailed route with
DRT-1231, a pin without access point, which would stop ``make signoff``. The
repair was taken out again (d5eaaa4), and the miss stands in
``signoff/pending``. The second failure was the SLVT fault's build, which
could not swap the tree's ``dont_touch`` buffers. The fault now lifts the
mark first (f174846).

The cluster passed every check but ``levels``, which wants a passing run of
the tile on the same GDS. Its power (22.6 mW) and IR drop (0.23%) leave out
the tiles for the same reason, so they are not comparable with release-2's
and were not recorded. ``runs/signoff.csv`` keeps release-2's figures.

Own checks on the two levels
----------------------------

Every check of ``LAYOUT_CHECKS`` passed: floorplans, notch, SLVT share, chain
lengths, clock offset, clock slew at both levels, lane latency, reset copies,
scan shift (tile 4 of 4, cluster 38 of 38), tile scan inputs, the scan enable
trees and the reset simulation. The cluster's scan shift first failed on
its own naming: both levels' layouts are ``7_timing_eco.odb``, so the tile's
netlist was read twice. The check now names a netlist by its level.

Functional ECO
--------------

``make bp_cluster_eco`` at 6 threads took 57 min, most of it the incremental
detailed route. From its reports (``build/bp_cluster_eco/reports/``)::

    function_eco: 151 cells added, 29 removed, 212 nets rerouted
    drc_markers: 0 markers in .../8_function_eco_drc.rpt
    scan: chain 32 (clk) has 1436 flops
    scan: chain 37 (reg_clk) has 67 flops

The 151 cells are the 140 of the patch (30 flops and 110 gates) and 11
buffers on base nets that feed several new cells. The 29 removed cells are
the six ties of the constant ``reg_rdata`` bits, the old read logic of the
nine changed ``rdata_hold`` bits, and repeaters of a net whose only loads were
in that logic. The new flops lie on the spine beside ``u_regs``, and their
clock arrivals are within -0.8 to +11.7 ps of their neighbours' mean at SS and
within +9.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - timing, setup at SS / hold at FF
     - base (the cluster's timing ECO)
     - after the functional ECO
   * - func
     - +6.1 / +5.3 ps
     - -67.9 / +5.3 ps
   * - shift
     - +742.9 / +5.3 ps
     - +713.4 / +5.3 ps

The setup miss is one endpoint, and the slew report names its cause: the
copied gate ``eco_30805`` sees 915 ps of slew at its input from a base net
that now runs to it across the spine. The ECO has no timing repair of its own
cells yet.

.. image:: pictures/bp_cluster_eco_final.png
   :width: 600
   :alt: bp_cluster after the functional ECO, drawn from 8_function_eco.odb

Sign-off of ``bp_cluster_eco``
------------------------------

``signoff run signoff/bp_cluster_eco.toml -j 10`` ended in SIGNOFF FAIL: 27
checks passed, and slack, electrical, levels and record failed.

* equiv and rtl passed: the ECO's netlist equals the patched synthesis and
  the patched RTL.
* frozen passed on ports, pins, pin order, outline and placement, with the
  29 swept cells as its exceptions (``0 frozen.except names that match no
  change``).
* The goals passed: ``cells_moved`` 0 (at most 0), ``cells_added`` 151 (30 to
  184), ``cells_removed`` 29 (at most 40), ``nets_rerouted`` 321 (at most 400).
* DRC (2,294 s), LVS, routing, placement, grid, IR, power, gatesim, bench,
  coverage and mutants passed.
* slack: -67.9 ps at SS in func, the flow's own figure; hold +5.3 ps at FF.
* electrical: ``eco_30805/B2`` 915 ps, ``eco_30806/B2`` 428 ps, ``eco_30805/Y``
  426 ps against 320 ps at SS.
* levels failed because the tile's own run failed, and record because
  ``runs/signoff.csv`` has no rows for ``bp_cluster_eco`` yet.

Every check of ``ECO_LAYOUT_CHECKS`` passed on the ECO's layout: notch, SLVT
share, chain lengths (1,436 and 67 the longest of each clock), clock offset,
clock slew, the scan enable tree, scan shift through the ECO's database (38 of
38 chains), the four-state reset simulation of its gate-level netlist with the
tiles' (59 of 59 outputs known) and the ``SUBIMAGES`` preset test.

A repair of the ECO's own cells was tried on release-2's base in a separate
build: every base cell and untouched base net set ``dont_touch``, seven new
gates swapped to SLVT (-42.5 to -14.8 ps), then ``repair_design`` and
``repair_timing`` on placement estimates, which put three buffers on the far
base net and reached +7.3 ps with no slew violation. Its detailed route, in
the same session after an extraction, diverged (107,000 violations at 10% of
the first pass, 353,000 at 20%, where the edit's own route had 147) and was
stopped. That repair is not in the flow. The next attempt runs it before the
incremental route, in the edit's own session.

Flat timing
-----------

``make bp_cluster-flat`` on the two sign-off runs passed in func and shift::

    PASS  func  fast hold  from_tile        +9.2 ps  u_tile_4/u_out/px_data[8]$_DFFE_PP_/QN -> u_output.rx_data[264]$_DFF_P_/D
    PASS  func  fast hold  tile             +3.0 ps  u_tile_0/u_banks/bank_wdata[8]$_DFF_P_/QN -> u_tile_0/u_banks/u_bank_a00/u_ram/wd_in[8]
    PASS  func  fast hold  into_tile       +27.8 ps  u_input.in_data[482]$_DFF_P_/QN -> u_tile_3/u_load/write_data[98]$_DFF_P_/D
    PASS  func  slow setup tile           +186.4 ps  u_tile_0/u_ctrl/engine_start$_SDFF_PP0_/QN -> u_tile_0/u_agen/u_gate/u_icg/ENA

The fault targets ran on these layouts and each check failed on its bad
input: ``make -f tests/checks.mk checks-faults`` (the layout checks, at their
new paths), ``eco-faults`` (scan shift, reset simulation and the preset test
of the ECO) and ``make scan-enable-tree-faults``.

What was not run
----------------

No ``make signoff`` ran from an empty build, and the hand-off set was not
built. The IR split and flat timing were not run on the functional ECO's
sign-off, whose cluster power leaves out the tiles like the base's.
