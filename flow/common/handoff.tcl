# Netlists and the resolved SDC of HANDOFF_MODE, from the routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT).odb
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# netlists
if {$mode eq "func"} {
  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
}

# resolved constraints
# The port budgets name the register nearest the routed tree's mean arrival, so the
# constraints are read on the extracted database with the tree propagated.
read_spef $::env(LAYOUT).spef
set ::clock_tree_built 1
set ::env(MODE) $mode
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $out/${design}_$mode.sdc

# notch
# A placement blockage at the die's upper right corner is the notch, which the abstract must leave free.
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set notch [open $::env(HANDOFF_LOGS)/${design}_notch.txt w]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      puts $notch [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
      }]]
    }
  }
  close $notch
}
