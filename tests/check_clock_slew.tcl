# Slew at every pin of the clock tree of a routed level, at one corner and mode

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {CLOCK_SLEW_CORNER CLOCK_SLEW_MODE CLOCK_SLEW_ODB CLOCK_SLEW_SPEF CLOCK_SLEW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set scale [expr {[info exists ::env(CLOCK_SLEW_SCALE)] ? $::env(CLOCK_SLEW_SCALE) : 1.0}]
foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_SPEF CLOCK_SLEW_SDC} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) is missing"
  }
}

# limits from the constraints
# The level's SDC gives the clock-path limit, and for a level with tiles the tile's SDC gives the
# transition budget of the tile clock pin at this corner.
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} [read_text $::env(CLOCK_SLEW_SDC)] -> limit]} {
  fail "no set_max_transition -clock_path in $::env(CLOCK_SLEW_SDC)"
}
set limit [expr {$limit * $scale}]
set tile_budget ""
if {[info exists ::env(CLOCK_SLEW_TILE_SDC)] && $::env(CLOCK_SLEW_TILE_SDC) ne ""} {
  if {![file readable $::env(CLOCK_SLEW_TILE_SDC)]} {
    fail "$::env(CLOCK_SLEW_TILE_SDC) is missing"
  }
  # The tile's constraints give the budget of each corner as a dict keyed by the view's corner.
  set pattern {^\s*set_input_transition\s+\[dict get \{([^\}]*)\}\s+\$::env\(TIMING_MODEL\)\]\s+\[get_ports clk\]}
  if {![regexp -line $pattern [read_text $::env(CLOCK_SLEW_TILE_SDC)] -> budgets]} {
    fail "no set_input_transition on clk by corner in $::env(CLOCK_SLEW_TILE_SDC)"
  }
  if {[catch {dict get $budgets $corner} tile_budget] || ![string is double -strict $tile_budget]} {
    fail "no clk transition budget for $corner in $::env(CLOCK_SLEW_TILE_SDC): $budgets"
  }
  set tile_budget [expr {$tile_budget * $scale}]
}

# design at this corner
set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(CLOCK_SLEW_ODB)
set ::env(MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SLEW_SPEF)
sta::worst_slack_cmd max

# clock tree pins
# From each clock's source through every buffer, inverter and clock gate to the register and
# block clock pins.
set tree_pins {}
set leaf_pins {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock source [get_full_name $source] is not connected"
    }
    lappend pending [get_nets [[$bterm getNet] getName]]
    lappend tree_pins $source
  }
}
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} continue
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    lappend tree_pins $pin
    if {[get_property $pin is_register_clock]} {
      lappend leaf_pins $pin
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      lappend tree_pins $output
      lappend pending [get_nets -quiet -of_objects $output]
    }
  }
}
if {[llength $leaf_pins] == 0} {
  fail "no register clock pins reached from the clock sources"
}

# slew against the limits
set over 0
set worst 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    puts [format "over  %-60s %7.1f ps, limit %.1f ps" [get_full_name $pin] $slew $limit]
    incr over
  }
}
set tile_worst 0.0
set tile_count 0
if {$tile_budget ne ""} {
  foreach pin $leaf_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    incr tile_count
    set slew [get_property $pin slew_max]
    set tile_worst [expr {max($tile_worst, $slew)}]
    if {$slew > $tile_budget} {
      puts [format "over  %-60s %7.1f ps, tile budget %.1f ps" [get_full_name $pin] $slew $tile_budget]
      incr over
    }
  }
  if {$tile_count == 0} {
    fail "no tile clock pins among the clock tree's leaves"
  }
}

set summary [format "%s %s: %d clock tree pins, worst %.1f ps at %s, limit %.1f ps" $corner $mode \
  [llength $tree_pins] $worst $worst_pin $limit]
if {$tile_budget ne ""} {
  append summary [format "; %d tile clock pins, worst %.1f ps, budget %.1f ps" $tile_count $tile_worst $tile_budget]
}
if {$over > 0} {
  fail "$summary; $over pins over"
}
puts "PASS  $summary"
