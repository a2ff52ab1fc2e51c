# Flat timing of bp_cluster on sign-off's final netlists and parasitics of both levels, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set spef_corner [dict get {slow SS fast FF} $corner]
# Setup is judged at the slow corner only, hold at both.
set sides [dict get {slow {max min} fast {min}} $corner]
set tile_out $::env(TILE_SIGNOFF)
set cluster_out $::env(CLUSTER_SIGNOFF)
proc need {path} {
  if {![file exists $path]} {
    error "flat_timing: $path is missing"
  }
  return $path
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog [need $tile_out/layout/final.v]
read_verilog [need $cluster_out/layout/final.v]
link_design bp_cluster

# Parasitics before constraints, since the port budgets count from the register that the SDC picks
# by its clock arrival when it is read (flow/common/eco.tcl).
read_spef [need $cluster_out/parasitics/$spef_corner.spef]
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bp_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "flat_timing: expected 8 bp_tile instances, found [llength $tiles]"
}
foreach tile $tiles {
  read_spef -path $tile [need $tile_out/parasitics/$spef_corner.spef]
}

set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
# The SRAMs have only a typical view; the tile's constraints derate them 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Paths by class: inside one tile, cluster to tile, tile to cluster, the cluster alone, and paths
# from or to a cluster port. Port budgets count from the mean clock arrival at all registers of the
# flat netlist, the tiles' too, so port paths here are not the cluster's own figures.
proc path_class {path_end} {
  set start_path [[$path_end path] start_path]
  set start [get_full_name [$start_path pin]]
  set end [get_full_name [$path_end pin]]
  if {![string match */* $start] || ![string match */* $end]} { return [list port $start $end] }
  set from [expr {[regexp {^(u_tile_[0-9]+)/} $start -> a] ? $a : "cluster"}]
  set to [expr {[regexp {^(u_tile_[0-9]+)/} $end -> b] ? $b : "cluster"}]
  if {$from ne "cluster" && $from eq $to} { return [list tile $start $end] }
  if {$from eq "cluster" && $to ne "cluster"} { return [list into_tile $start $end] }
  if {$from ne "cluster" && $to eq "cluster"} { return [list from_tile $start $end] }
  if {$from eq "cluster"} { return [list cluster $start $end] }
  return [list tile_to_tile $start $end]
}

set name ${mode}_$corner
set report [open $::env(FLAT_OUT)/flat_$name.rpt w]
set summary [open $::env(FLAT_OUT)/flat_$name.summary w]
foreach side $sides {
  set kind [dict get {max setup min hold} $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui 0.2e-9] -sort_by_slack]
  set worst [dict create]
  set offsets [dict create]
  foreach path_end $ends {
    lassign [path_class $path_end] class start end
    set slack [$path_end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
    if {$class in {into_tile from_tile}} {
      # launch and capture clock arrival of the boundary paths (review item R5)
      dict lappend offsets $class [expr {[$path_end target_clk_delay] - [[[$path_end path] start_path] arrival]}]
    }
  }

  puts $report "flat $kind at $corner, $mode mode: [llength $ends] endpoints within 200 ps of failing"
  foreach class {tile into_tile from_tile cluster tile_to_tile port} {
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] slack start end
      puts $report [format "  %-12s worst %s slack %+.1f ps  %s -> %s" $class $kind [expr {$slack * 1e12}] $start $end]
      puts $summary [format "%s %s %s %s %+.1f %s %s" $mode $corner $kind $class [expr {$slack * 1e12}] $start $end]
    } else {
      puts $report [format "  %-12s no path within 200 ps" $class]
      puts $summary [format "%s %s %s %s none" $mode $corner $kind $class]
    }
  }
  dict for {class values} $offsets {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "  %-12s capture less launch clock arrival over %d paths: mean %+.1f ps, from %+.1f to %+.1f ps" \
      $class [llength $values] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
  set worst_slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  puts $report [format "  worst %s slack %+.1f ps, total negative %.1f ps" $kind $worst_slack $total]
  puts $summary [format "%s %s %s all %+.1f total %.1f" $mode $corner $kind $worst_slack $total]
  puts $report ""
}
close $summary
close $report

foreach side $sides {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew capacitance} \
    >> $::env(FLAT_OUT)/flat_$name.rpt
  report_checks -path_delay $side -through [get_pins u_tile_*/*] -group_path_count 3 -format full_clock_expanded \
    >> $::env(FLAT_OUT)/flat_$name.rpt
}
puts [exec cat $::env(FLAT_OUT)/flat_$name.summary]
