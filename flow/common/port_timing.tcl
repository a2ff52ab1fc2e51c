# Port timing of the routed level at PORT_TIMING_CORNER, as the timing model states it: setup
# and hold of each input and clock to output of each output, against each clock

set corner $::env(PORT_TIMING_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES tt TYPICAL_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(LAYOUT).odb
read_spef $::env(LAYOUT).spef

# Same constraints as abstract.tcl, less the budgets, the uncertainty and the derates, which
# write_timing_model leaves to the level above. The SDC is read before the tree is propagated, so
# that its budgets carry no reference pin and can be replaced below.
set ::clock_tree_built 0
set ::env(MODE) flow
set ::env(TIMING_MODEL) $corner
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0
  set_timing_derate $side -net_delay 1.0
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set load 4.0
set_load $load $outputs
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

set out [open $::env(HANDOFF_LOGS)/$::env(DESIGN_NAME)_port_timing_$corner.txt w]
# Each port is timed against one clock at a time, launched and captured by it alone.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    foreach side {max min} {
      set paths [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      if {$side eq "max"} {
        puts $out [format "setup %s %s %.4f" [get_name $port] $name [expr {$period - $slack}]]
      } else {
        puts $out [format "hold %s %s %.4f" [get_name $port] $name [expr {-$slack}]]
      }
    }
  }
  foreach port $outputs {
    set paths [find_timing_paths -from $clock -to $port -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    # The model lumps the port's net into the pin capacitance, so the net's own delay from its
    # driver goes with the figure.
    set points [get_property [lindex $paths 0] points]
    set arrival [get_property [lindex $points end] arrival]
    set wire [expr {$arrival - [get_property [lindex $points end-1] arrival]}]
    puts $out [format "output %s %s %.4f %.2f %.4f" [get_name $port] $name $arrival $load $wire]
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
close $out
