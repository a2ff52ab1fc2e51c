# Long spine nets on M5 to M7, with repeaters at the spacing derived for those layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Nets longer than LONG_NET_UM go up; repeaters stand at most REPEATER_UM apart. Both lengths
# and the slew margin are derived in the specification (Long wires).
set long_um $::env(LONG_NET_UM)
set repeater_um $::env(REPEATER_UM)

# repeaters
# The global route still has most long nets on M2 to M4, whose higher resistance makes this
# repair pessimistic for the nets that move up below.
estimate_parasitics -global_routing
repair_design -max_wire_length $repeater_um -slew_margin $::env(LONG_NET_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# long nets by query
# A net's length here is the Manhattan distance from its driver to its farthest load.
set long_nets {}
foreach net [$block getNets] {
  # A net with a port is left alone, because destroying it below would take the port too.
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $loads eq {}} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set farthest 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$farthest > $long_um * $dbu} {
    lappend long_nets $net
  }
}
puts "long_nets: [llength $long_nets] nets longer than $long_um um"

# reroute on M5 to M7
# The router has no layer range for one signal net, and its incremental mode reroutes only nets
# whose pins moved or that have no route. So each long net is rebuilt under its own name, and
# the signal range is narrowed to M5 to M7 while the new nets are routed.
global_route -start_incremental
set_routing_layers -signal M5-$::env(MAX_ROUTING_LAYER)
set names {}
foreach net $long_nets {
  set name [$net getName]
  # odb refuses to disconnect a dont_touch net or a pin of a dont_touch cell (the scan enable
  # tree), so those marks are lifted for the rebuild and set again on the new net.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set iterms [$net getITerms]
  set held {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch $kept
  lappend names $name
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# where the long nets lie now
# Guide boxes are one routing cell wide, so the via stacks down to the pins count a little
# length on each lower layer.
set lengths {}
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
foreach layer [lsort [dict keys $lengths]] {
  set length [dict get $lengths $layer]
  puts [format "long_nets: %-3s %9.1f um of guides, %5.1f%%" $layer [expr {double($length) / $dbu}] \
    [expr {100.0 * $length / max($total, 1)}]]
}
