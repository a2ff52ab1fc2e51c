# Abstract of a level for the level above: LEF, and Liberty at ABSTRACT_CORNER only (ss, ff or tt)

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES tt TYPICAL_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The flow's mode times scan_en too, so every port gets its arcs. No drivers: write_timing_model
# would fold the one on the clock port into every arc.
set source $::env(ABSTRACT_SOURCE)
set built [regexp {^[4-8]_} $source]
if {$built} {
  # With the tree built, port budgets count from the registers' mean clock arrival.
  set ::clock_tree_built 1
}
set ::env(MODE) flow
# TIMING_MODEL names the corner, whose clock pin budget the SDC sets.
set ::env(TIMING_MODEL) $corner
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[regexp {^[6-8]_} $source]} {
  # The routed level: its extracted parasitics, which the final report wrote.
  read_spef $::env(RESULTS_DIR)/$source.spef
} elseif {[[ord::get_db_block] getRows] ne "" && [regexp {^[3-5]_} $source]} {
  estimate_parasitics -placement
}
if {$built} {
  # The views then carry the tile's own clock tree: its latency is in every arc and in
  # max_clock_tree_path, which the cluster's tree builder balances against.
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set views $::env(ABSTRACT_DIR)
file mkdir $views
# The model is written before anything else is timed. Written after a timing query, its
# clock-to-output tables stood 2.5 to 3.2% above the timer's own arrivals (closure-1's tile at FF:
# px_valid into 1.44 fF 192.3 ps against 186.8 ps); written first, they equal them.
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
# Before the tree is built the port registers' arrival is the ideal clock's, zero.
set port_clock_file $views/$::env(DESIGN_NAME)_${corner}_port_clock.txt
source $::env(COMMON_FLOW)/port_clock.tcl
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  set stamp [open $views/$::env(DESIGN_NAME).source w]
  puts $stamp "$::env(ABSTRACT_SOURCE).odb"
  close $stamp
}
