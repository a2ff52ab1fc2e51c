# Scan enable tree of a routed level at one corner in shift mode: depth, sinks, slew and arrivals

proc fail {message} {
  puts "FAIL  $message"
  if {[info exists ::report_file]} {
    set out [open $::report_file a]
    puts $out "FAIL  $message\n"
    close $out
  }
  exit 1
}

foreach name {SCAN_ENABLE_CORNER SCAN_ENABLE_ODB SCAN_ENABLE_SPEF SCAN_ENABLE_SDC SCAN_ENABLE_PORT \
  SCAN_ENABLE_FANOUT SCAN_ENABLE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SCAN_ENABLE_CORNER)
set port_name $::env(SCAN_ENABLE_PORT)
set fanout_limit $::env(SCAN_ENABLE_FANOUT)
set ::report_file $::env(SCAN_ENABLE_REPORT)
# SCAN_ENABLE_SPEF=placement judges an unrouted stage on the flow's own estimate.
set estimated [expr {$::env(SCAN_ENABLE_SPEF) eq "placement"}]
foreach name [expr {$estimated ? {SCAN_ENABLE_ODB SCAN_ENABLE_SDC} : {SCAN_ENABLE_ODB SCAN_ENABLE_SPEF SCAN_ENABLE_SDC}}] {
  if {![file readable $::env($name)]} {
    fail "$corner: $::env($name) is missing"
  }
}

# design at this corner, sign-off's shift mode
foreach library $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(SCAN_ENABLE_ODB)
set ::env(MODE) shift
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
if {$estimated} {
  source $::env(LAYER_PARASITICS_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SCAN_ENABLE_SPEF)
}

# Shift mode holds the enable at 1, which leaves the tree without arrivals. The case analysis is
# lifted on the port alone, and its edge counts from the clock at the port.
unset_case_analysis [get_ports $port_name]
set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $port_name]
sta::worst_slack_cmd max

# sinks by query
set block [ord::get_db_block]
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^SDFH} [$master getName]]} {
    dict set kinds [$inst findITerm SE] flop
  } elseif {[regexp {^ICG} [$master getName]]} {
    dict set kinds [$inst findITerm SE] gate
  } elseif {[$master isBlock] && [$master findMTerm $port_name] ne "NULL"} {
    dict set kinds [$inst findITerm $port_name] block
  }
}
set sink_count [dict size $kinds]
if {$sink_count == 0} {
  fail "$corner: no scan flop, clock gate or block pin in [file tail $::env(SCAN_ENABLE_ODB)]"
}
set stated 1
while {pow($fanout_limit, $stated) < $sink_count} {
  incr stated
}

# tree from the port
# The port buffer that feeds the root is not a level of the tree.
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "$corner: no net on port $port_name"
}
set tree_nets [list [$port getNet]]
set pending [list [list [$port getNet] 0]]
set depth_of [dict create]
set level_buffers [dict create]
set strays {}
set single_load {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[dict exists $kinds $iterm]} {
      dict set depth_of $iterm $depth
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        lappend strays "[$inst getName] drives nothing"
        continue
      }
      set level [expr {[$inst getName] eq "port_buffer_$port_name" ? $depth : $depth + 1}]
      if {$level > $depth} {
        dict incr level_buffers $level
      } else {
        set port_buffer "[$inst getName] ([[$inst getMaster] getName])"
      }
      lappend tree_nets [$output getNet]
      lappend pending [list [$output getNet] $level]
    } else {
      lappend strays "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    }
  }
  if {$loads == 1 && $depth > 0} {
    lappend single_load [$net getName]
  }
}
set depth [tcl::mathfunc::max 0 {*}[dict values $depth_of]]
set missing [expr {$sink_count - [dict size $depth_of]}]

# slew on every pin of the tree against its limit
set worst_slew 0.0
set worst_slew_pin ""
set over {}
set unparsed {}
foreach net $tree_nets {
  set name [$net getName]
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -verbose -net [get_nets $name]
  set check [sta::redirect_string_end]
  if {![regexp {Pin (\S+).*max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)\s+-+\s+Slack\s+(-?[0-9.]+)} $check -> pin limit slew slack]} {
    lappend unparsed $name
    continue
  }
  if {$slack < 0} {
    lappend over [format "%s %.1f ps, limit %.1f ps" $pin $slew $limit]
  }
}
set limit_text [expr {[info exists limit] ? [format "%.0f ps" $limit] : "none read"}]

# arrivals at the sinks
# Latest is the late arrival of either edge, earliest the early one, both from the clock edge at
# the port.
set arrivals [dict create]
dict for {iterm kind} $kinds {
  if {![dict exists $depth_of $iterm]} continue
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  dict lappend arrivals $kind [list $late $early]
}

# report
set lines {}
lappend lines [format "%s shift, %s: %s from %s, %s" $corner [file tail $::env(SCAN_ENABLE_ODB)] $port_name \
  [file tail $::env(SCAN_ENABLE_SDC)] [file tail $::env(SCAN_ENABLE_SPEF)]]
lappend lines [format "  sinks %d, fan-out at most %d, stated depth %d, depth %d, buffers %d" $sink_count \
  $fanout_limit $stated $depth [tcl::mathop::+ 0 {*}[dict values $level_buffers]]]
if {[info exists port_buffer]} {
  lappend lines "  port buffer $port_buffer, ahead of level 1"
}
foreach level [lsort -integer [dict keys $level_buffers]] {
  lappend lines [format "  level %d: %d buffers" $level [dict get $level_buffers $level]]
}
lappend lines [format "  worst slew %.1f ps at %s, limit %s" $worst_slew $worst_slew_pin $limit_text]
foreach kind {flop gate block} {
  if {![dict exists $arrivals $kind]} continue
  set late [lmap pair [dict get $arrivals $kind] {lindex $pair 0}]
  set early [lmap pair [dict get $arrivals $kind] {lindex $pair 1}]
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  lappend lines [format "  %-5s %5d pins: latest %.1f ps, earliest %.1f ps, spread %.1f ps" \
    [dict get {flop "SE" gate "TE" block "tile"} $kind] [llength $late] $latest $earliest [expr {$latest - $earliest}]]
}
if {[llength $single_load]} {
  lappend lines "  nets with a single load: [join [lrange $single_load 0 4] {, }]"
}
set out [open $::report_file a]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# verdict
set faults {}
if {$depth > $stated} {
  lappend faults "depth $depth over the stated $stated"
}
if {$missing > 0} {
  lappend faults "$missing of $sink_count sinks are not on the tree"
}
if {[llength $strays]} {
  lappend faults "[llength $strays] loads that are no sink, first [lindex $strays 0]"
}
if {[llength $over]} {
  lappend faults "[llength $over] nets over the slew limit, first [lindex $over 0]"
}
if {[llength $unparsed]} {
  lappend faults "no slew check read on [llength $unparsed] nets, first [lindex $unparsed 0]"
}
if {[llength $faults]} {
  fail "$corner shift: [join $faults {; }]"
}
set out [open $::report_file a]
puts $out "PASS  $corner shift\n"
close $out
puts "PASS  $corner shift: depth $depth of $stated, $sink_count sinks, worst slew [format %.1f $worst_slew] ps"
