# Timing ECO on a routed level, from RESULTS_DIR into ECO_RESULTS as 6_1_fill.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
file mkdir $::env(ECO_RESULTS)

# constraints and parasitics as at sign-off
# The parasitics come first: the port budgets count from the register of mean clock arrival, which
# the SDC picks when it is read. Read before the SPEF, it picked another register than sign-off's,
# and the cluster's ECO saw +5.8 ps where sign-off and the final report read -4.8 ps on one output
# (a dry run of make signoff at 18a7884: u_tile_4/scan_out[0] to scan_out[16], func, SS).
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# ECO_MODE names the mode that the repair meets, where it is not the flow's own.
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} {
  set ::env(MODE) $::env(ECO_MODE)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# clock balance by Vt swaps, which keep every wire (ECO_CLOCK_TCL sets ::clock_swaps)
set ::clock_swaps 0
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, worst setup slack %.1f ps, worst hold slack %.1f ps (mode %s)" $setup_before \
  $hold_before $::env(MODE)]

# setup by Vt swaps on the worst paths
# A faster flavour keeps the cell's footprint and pins, so no wire changes. The swaps are made on
# the database directly: the resizer's own swaps dropped the wires of the nets they touched
# (seven opens in closure-1), and crashed the router once it was set up. Cells on clock nets and
# dont_touch cells are left alone.
set db [ord::get_db]
set vt_swaps {}
for {set round 0} {$round < 40 && $setup_before < $::env(ECO_SETUP_MARGIN)} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set made 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} continue
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL"} continue
    lappend vt_swaps [list $inst [$inst getMaster]]
    $inst swapMaster $faster
    incr made
  }
  if {$made == 0} break
  sta::find_timing_cmd 0
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %d cells swapped to SLVT on the worst paths, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [llength $vt_swaps] $setup_before $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  # A swap that breaks hold is no repair: all are undone, and the repair below takes over.
  foreach swap $vt_swaps {
    lassign $swap inst master
    $inst swapMaster $master
  }
  set vt_swaps {}
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "eco: the swaps broke hold and were undone"
}
incr ::clock_swaps [llength $vt_swaps]

# hold with the level's allowance
# ECO_HOLD_TCL adds what the level keeps on hold beyond its sign-off timing (the cluster: the
# flow's further early derate on the tiles' views). A miss there is repaired by the resizer's hold
# buffers below, which need the route.
set hold_misses 0
if {[info exists ::env(ECO_HOLD_TCL)] && $::env(ECO_HOLD_TCL) ne ""} {
  source $::env(ECO_HOLD_TCL)
  sta::find_timing_cmd 0
  set hold_allowed [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  if {$hold_allowed >= 0} {
    set hold_ends 0
  }
  set hold_misses [expr {$hold_ends > 0}]
  puts [format "eco: with the hold allowance, worst hold slack %.1f ps, %d endpoints below 0" $hold_allowed $hold_ends]
}

# slew and capacitance on the extracted wires, which the flow's repairs saw only as estimates
# (integration-1's tile: one SI pin at 332.9 ps against 320 at SS, on a scan hop)
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses pins over their slew limit, $cap_misses over their capacitance limit"
# Pins that an earlier attempt's router found without access point: their nets are routed again.
source $::env(COMMON_FLOW)/eco_route.tcl
set access [access_nets $::env(ECO_ACCESS)]

# A level that meets setup, hold, slew and capacitance keeps its wires: it is written again only if
# a cell changed.
if {$setup_before >= 0 && !$hold_misses && $slew_misses == 0 && $cap_misses == 0} {
  if {$::clock_swaps == 0} {
    puts "eco: setup is met, nothing to repair"
    close [open $::env(ECO_RESULTS)/unchanged w]
    exit
  }
  puts "eco: setup is met; $::clock_swaps cells swapped in Vt, every wire kept"
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
  exit
}
# The balanced database stands should the repaired one not route clean.
if {$::clock_swaps > 0} {
  write_db $::env(ECO_RESULTS)/6_eco_balanced.odb
}

# repair
remove_fillers
set db [ord::get_db]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# Sizing and Vt swaps only: buffering would need global routes, which the routed database lacks.
# Pin swaps are left out as well, since a net's wire does not follow its pin. Every net of a
# changed cell is routed again below.
if {$slew_misses > 0 || $cap_misses > 0} {
  # Buffers and sizes from this repair are new or changed cells, legalized and routed below.
  repair_design -verbose
  puts "eco: after repair_design, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
}
if {$setup_before < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -skip_pin_swap -verbose
}
if {$hold_misses} {
  # Hold buffers are new cells: they are legalized and their nets routed with the resized cells.
  repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
  set hold_repaired [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: after hold repair, worst hold slack %.1f ps with the allowance, worst setup slack %.1f ps" \
    $hold_repaired [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
source $::env(COMMON_FLOW)/vt_cap.tcl

# changed cells
# A cell that changed width must be legalized, and its own nets routed again. The router routes
# again what the resizer's Vt swaps marked.
set resized {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [$inst getMaster]
  if {![dict exists $masters $name]} {
    lappend resized $inst
    continue
  }
  set old [$db findMaster [dict get $masters $name]]
  if {[$new getName] eq [$old getName]} continue
  if {[$new getWidth] != [$old getWidth]} {
    lappend resized $inst
  } else {
    lappend swapped $inst
  }
}
puts "eco: [llength $resized] cells resized, [llength $swapped] swapped in Vt"

# legalize the resized cells only
# Every other cell is locked first. Repair must not run with them locked, because a sized-up cell
# then stays where it was, over its neighbours' pins, and the router stops on one of those pins
# with DRT-1231.
set overlaps [catch {check_placement} message]
puts "eco: placement check before legalization: [expr {$overlaps ? $message : "legal"}]"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute the nets of resized cells
set rerouted 0
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach net $access {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed for rerouting"
global_route -end_incremental

# detailed route and fill
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
eco_detailed_route $drc_report $::env(ECO_ACCESS) eco
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set ::env(DRC_REPORT) $drc_report
if {[catch {source $::env(COMMON_FLOW)/drc_markers.tcl} message]} {
  write_db $::env(ECO_RESULTS)/6_eco_failed.odb
  if {$::clock_swaps == 0} {
    error $message
  }
  # The repair is dropped, and the clock swaps, which changed no wire, go on alone.
  puts "eco: the repaired route is not clean ($message); its repair is dropped, and the database with $::clock_swaps clock swaps alone is written"
  file rename -force $::env(ECO_RESULTS)/6_eco_balanced.odb $::env(ECO_RESULTS)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
  exit
}

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
