# Scan enable as a buffer tree, for both levels: SCAN_ENABLE_PORT, SCAN_ENABLE_FANOUT, SCAN_ENABLE_BUFFER

set block [ord::get_db_block]
set db [ord::get_db]
set port_name $::env(SCAN_ENABLE_PORT)
set fanout_limit $::env(SCAN_ENABLE_FANOUT)
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "scan_enable_tree: no cell $::env(SCAN_ENABLE_BUFFER)"
}
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_enable_tree: no net on port $port_name"
}
set port_net [$port getNet]

# sinks by query
# SE of every scan flop and clock gate, and the enable pin of every hardened block that has one.
set sinks {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^SDFH} [$master getName]]} {
    lappend sinks [$inst findITerm SE]
  } elseif {[regexp {^ICG} [$master getName]]} {
    lappend gates [$inst findITerm SE]
  } elseif {[$master isBlock] && [$master findMTerm $port_name] ne "NULL"} {
    lappend sinks [$inst findITerm $port_name]
  }
}
if {[llength $sinks] == 0} {
  error "scan_enable_tree: no scan flop, clock gate or block pin found"
}
set is_sink [dict create]
foreach iterm [concat $sinks $gates] {
  dict set is_sink $iterm 1
}

# present buffering
# Everything from the port through buffers is taken out. A load that is not a sink, or a sink
# that the port does not reach, stops the step rather than be left off the tree.
set old_buffers {}
set old_nets {}
set reached {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend old_nets [$output getNet]
        lappend pending [$output getNet]
      }
    } elseif {[dict exists $is_sink $iterm]} {
      lappend reached $iterm
    } else {
      error "scan_enable_tree: $port_name reaches [$inst getName]/[[$iterm getMTerm] getName], which is no sink"
    }
  }
}
if {[llength $reached] != [dict size $is_sink]} {
  error "scan_enable_tree: $port_name reaches [llength $reached] of [dict size $is_sink] sinks"
}
foreach iterm [dict keys $is_sink] {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# depth
# Each level has the fewest buffers that SCAN_ENABLE_FANOUT allows, with the pins shared evenly
# among them. The depth is then the least that the fan-out allows, and the root drives only what
# is left, which keeps the top of the tree narrow.
set sink_count [llength $sinks]
set depth 1
while {pow($fanout_limit, $depth) < $sink_count} {
  incr depth
}
puts "scan_enable_tree: $sink_count SE pins and [llength $gates] clock gates, fan-out $fanout_limit, depth $depth,\
  $::env(SCAN_ENABLE_BUFFER)"

# Groups by recursive bisection across the wider side of their points, each {x y iterm}.
proc bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set lower [expr {$count / 2}]
  set cut [expr {[llength $points] * $lower / $count}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
    [bisect [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "scan_enable_tree: [[$iterm getInst] getName] has no placed pin"
  }
  return [list $x $y $iterm]
}

# levels, from the sinks up
# Level 1 is the root. Each buffer stands at the centroid of the pins it drives, and detailed
# placement finds it a site.
set core [$block getCoreArea]
set width [$buffer_master getWidth]
set height [$buffer_master getHeight]
set points [lmap iterm $sinks {pin_point $iterm}]
set tree_insts {}
set tree_nets {}
for {set level $depth} {$level >= 1} {incr level -1} {
  set count [expr {([llength $points] + $fanout_limit - 1) / $fanout_limit}]
  set groups [bisect $points $count]
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $fanout_limit} {
    set groups [bisect $points [incr count]]
  }
  set next {}
  set index 0
  foreach group $groups {
    set name ${port_name}_tree_${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [pin_point [$buffer findITerm A]]
    lappend tree_insts $buffer
    lappend tree_nets $net
    incr index
  }
  set sizes [lmap group $groups {llength $group}]
  puts [format "scan_enable_tree: level %d, %d buffers driving %d to %d pins each" $level [llength $groups] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
  set points $next
}
if {[llength $points] != 1} {
  error "scan_enable_tree: [llength $points] roots after $depth levels"
}
set root_input [lindex $points 0 2]

# Clock gates hang on the root. A gate's clock pin sits ahead of the register tree, in the tile
# 236 ps before the registers' mean arrival that the port budget counts from, and from a leaf
# its test enable missed setup in the flow's mode by 61 ps after CTS.
set root [lindex $tree_insts end]
set root_net [[$root findITerm Y] getNet]
foreach iterm $gates {
  $iterm connect $root_net
}
set root_loads [expr {[llength $groups] > 0 ? [llength [lindex $groups 0]] + [llength $gates] : 0}]
if {$root_loads > $fanout_limit} {
  error "scan_enable_tree: the root drives $root_loads pins with the clock gates, over $fanout_limit"
}
if {[llength $gates]} {
  puts "scan_enable_tree: [llength $gates] clock gates on the root, which drives $root_loads pins"
}

# root feed
# With SCAN_ENABLE_PORT_BUFFER set, a buffer of that cell stands 3 um inside the pin and drives
# the root, as port_buffers.tcl does for other long port nets, which leaves this one alone
# because it is dont_touch. Without it the port drives the root directly.
if {[info exists ::env(SCAN_ENABLE_PORT_BUFFER)] && $::env(SCAN_ENABLE_PORT_BUFFER) ne ""} {
  set port_master [$db findMaster $::env(SCAN_ENABLE_PORT_BUFFER)]
  set feed [odb::dbInst_create $block $port_master port_buffer_$port_name]
  set trunk [odb::dbNet_create $block ${port_name}_tree_trunk]
  [$feed findITerm A] connect $port_net
  [$feed findITerm Y] connect $trunk
  $root_input connect $trunk
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {3 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max($pin_x, [$core xMin] + $step), [$core xMax] - $step - [$port_master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin] + $step), [$core yMax] - $step - [$port_master getHeight])}]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  lappend tree_insts $feed
  lappend tree_nets $trunk
  puts "scan_enable_tree: $::env(SCAN_ENABLE_PORT_BUFFER) at the port drives the root"
} else {
  $root_input connect $port_net
}
lappend tree_nets $port_net

# Supplies go on before the tree is fixed, since global_connect skips dont_touch cells. The
# repairs after this step would otherwise buffer the wide nets again, and resize the cells.
global_connect
foreach inst $tree_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "scan_enable_tree: [llength $old_buffers] buffers removed, [llength $tree_insts] placed"
