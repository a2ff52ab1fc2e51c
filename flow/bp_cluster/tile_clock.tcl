# Tile clock distribution: a buffered trunk from the clock port, one buffer at each tile clock pin

source $::env(CLUSTER_FLOW)/clock_arrivals.tcl

# The flow sources hooks inside a procedure, so the names that the procedures below share are
# made global. The block is set in both scopes, because an earlier hook may hold a local of that name.
global dbu trunk_cell trunk_master trunk_insts trunk_nets spine_y tile_neighbours

set block [ord::get_db_block]
set ::block $block
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx12_ASAP7_75t_L
set pin_cell BUFx8_ASAP7_75t_L
set trunk_master [[ord::get_db] findMaster $trunk_cell]

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name cell input_net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  place_at $inst $x $y
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $output_net
  return $output_net
}

# A trunk buffer on a net that takes over the given loads of that net.
proc take_loads {name net loads x y} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output_net
  place_at $inst $x $y
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $output_net
  return $output_net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer that takes over every load of a net, once the spacing rule exists.
proc insert_buffer {name net x y} {
  set output_net [take_loads $name $net [input_loads $net] $x $y]
  assign_ndr -ndr tile_clock -net [$output_net getName]
  return $output_net
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# tile clock pins
# The tiles' clock pins are the register clock pins that sit on blocks.
set tile_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins [$inst findITerm [get_name [$pin port]]]
  }
}
if {[llength $tile_pins] == 0} {
  error "tile_clock: no clock pins on blocks"
}

# free the pins from the tree that CTS built
# CTS balanced the tile pins against their views' insertion delay from a node in the register
# tree. We take them off that tree and remove the buffers that then drive nothing.
set clock_net [[[$block findBTerm clk] getNet] getName]
set pending {}
foreach iterm $tile_pins {
  lappend pending [$iterm getNet]
  $iterm disconnect
}
set removed 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net getName] eq $clock_net} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend pending $input
}
puts "tile_clock: [llength $tile_pins] tile clock pins taken off the register tree, $removed buffers removed"

# spine centre line and columns
# Each column of tile pins (one above and one below the spine) is fed from one node on the
# centre line of the spine.
set spine_bottom 1e9
set spine_top -1e9
set columns {}
foreach iterm $tile_pins {
  lassign [iterm_centre $iterm] x y
  set tile_box [[$iterm getInst] getBBox]
  set tile_centre [expr {([$tile_box yMin] + [$tile_box yMax]) / 2.0 / $dbu}]
  if {$y > $tile_centre} {
    set spine_bottom [expr {min($spine_bottom, $y)}]
  } else {
    set spine_top [expr {max($spine_top, $y)}]
  }
  set column [expr {round($x)}]
  dict lappend columns $column $iterm
}
set spine_y [expr {($spine_bottom + $spine_top) / 2.0}]
set column_xs [lsort -integer [dict keys $columns]]

# trunk root at the clock port
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_insts {}
set trunk_nets {}
set root_net [add_buffer tile_clock_root $trunk_cell [$block findNet $clock_net] $port_x $port_y]

# register tree feed
# The port drives only the trunk's root and, beside it, a BUFx12 that takes over the wire to the
# register tree's root. Driven by the port itself, that wire reached 88.0 ps of slew at SS at its
# first repeater, 132 um along the spine (cluster-route-5), against the 80 ps limit. Delay
# buffers for the balance below go in behind this one.
set port_net [$block findNet $clock_net]
set register_loads {}
foreach iterm [input_loads $port_net] {
  if {[[$iterm getInst] getName] ne "tile_clock_root"} {
    lappend register_loads $iterm
  }
}
set register_feed_net [take_loads clock_register_feed $port_net $register_loads $port_x [expr {$port_y + 2.0}]]

# trunk along the spine
# The trunk runs from the port along the spine's centre line with a node at every column of tile
# pins and a repeater wherever a hop would exceed CLUSTER_TILE_CLOCK_REPEAT um. The far columns
# set the delay, and the near ones are padded to it below.
set net $root_net
set column_nets {}
set previous $port_x
foreach column $column_xs {
  set hops [expr {int(ceil(($column - $previous) / double($::env(CLUSTER_TILE_CLOCK_REPEAT))))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set x [expr {$previous + ($column - $previous) * $hop / double($hops)}]
    set net [add_buffer tile_clock_trunk_${column}_$hop $trunk_cell $net $x $spine_y]
  }
  set net [add_buffer tile_clock_trunk_$column $trunk_cell $net $column $spine_y]
  lappend column_nets $column $net
  set previous $column
}

# one buffer at each tile pin
# The buffer stands just outside the tile's halo, on the spine side, so the wire into the pin is a
# couple of microns and the pin sees the slew of the clock-pin budget.
set pin_buffers {}
foreach {column column_net} $column_nets {
  foreach iterm [dict get $columns $column] {
    lassign [iterm_centre $iterm] x y
    set offset [expr {$y < $spine_y ? 2.0 : -2.5}]
    set tile [[$iterm getInst] getName]
    set net [add_buffer tile_clock_pin_$tile $pin_cell $column_net $x [expr {$y + $offset}]]
    $iterm connect $net
    dict set pin_buffers $tile [lindex $trunk_insts end]
  }
}

# spacing rule on the trunk
# Double spacing halves the coupling from the signals beside the trunk. Its wires keep the layers'
# own width: double-width M5 left RECTONLY markers at the vias that the router could not clear
# (cluster-route-2), and M6 and M7 may not be an even multiple of their minimum width (M6.W.3,
# M7.W.3 in cluster-route-3).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [expr {[$tech_layer getWidth] / double($dbu)}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name tile_clock -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr tile_clock -net [$net getName]
}

# legal sites for the new buffers
# The balance below estimates clock wires on M6, where 72% of the trunk's length ran in
# release-1 (M5 24%). Re-estimating that run's clock-tree database so, the offsets came within
# 14.6 ps of the routed ones, and the far tiles' within 3.8 ps; on M5 they missed by up to
# 18.2 ps, the far tile's trunk about 30 ps slow. The timing repair after this script keeps M5.
detailed_placement
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# balance per tile
# Each tile pin should see the mean clock arrival at the spine registers that exchange data with
# that tile, less the tile's own insertion delay to its port registers (from its views). The
# offset of a tile is its pin's arrival less that target, averaged over SS and FF.
proc spine_neighbours {tile} {
  set pins {}
  foreach path_end [find_timing_paths -to [get_pins $tile/*] -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path_end startpoint]]
  }
  foreach path_end [find_timing_paths -through [get_pins $tile/*] -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_full_name [get_cells -of_objects $start]] eq $tile} {
      lappend pins [get_full_name [get_property $path_end endpoint_clock_pin]]
    }
  }
  set registers {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin is_register_clock] && [get_full_name [get_cells -of_objects $pin]] ne $tile} {
      lappend registers $pin
    }
  }
  return $registers
}

proc tile_clock_errors {tiles} {
  sta::worst_slack_cmd max
  set errors {}
  foreach tile $tiles {
    set total 0.0
    foreach {scene corner} {slow ss fast ff} {
      set sum 0.0
      set neighbours $::tile_neighbours($tile)
      foreach pin $neighbours {
        set sum [expr {$sum + [clock_pin_arrival $pin $scene]}]
      }
      set target [expr {$sum / [llength $neighbours] - [port_register_delay $corner]}]
      set arrival [clock_pin_arrival [get_pins $tile/clk] $scene]
      if {$arrival eq ""} {
        error "tile_clock: no clock arrival at $tile/clk"
      }
      set total [expr {$total + $arrival - $target}]
    }
    dict set errors $tile [expr {$total / 2.0}]
  }
  return $errors
}

sta::worst_slack_cmd max
set tiles [lsort [dict keys $pin_buffers]]
foreach tile $tiles {
  set tile_neighbours($tile) [spine_neighbours $tile]
  if {[llength $tile_neighbours($tile)] == 0} {
    error "tile_clock: no spine registers exchange data with $tile"
  }
}

# register tree delay
# Should the latest tile come out late, the spine is clocked later: buffers go in behind the
# register tree's feed until the latest tile is within 8 ps. In cluster-clock-1 to cluster-route-5
# the far u_tile_4 came out 68 ps late at the clock-tree stage (52.4 ps at SS once routed), since
# the tree builder balanced the register tree against its own tree to the tile pins, and this
# trunk is slower over the 484 um to the far column.
set register_delays 0
while {1} {
  set errors [tile_clock_errors $tiles]
  set latest [tcl::mathfunc::max {*}[dict values $errors]]
  puts [format "tile_clock: %d delay buffers in the register tree's feed, latest tile offset %+.1f ps" \
    $register_delays [expr {$latest * 1e12}]]
  if {$latest < 8e-12 || $register_delays >= 8} break
  set register_feed_net [take_loads clock_register_delay_$register_delays $register_feed_net \
    [input_loads $register_feed_net] [expr {$port_x + 2.0 * ($register_delays + 1)}] [expr {$port_y + 2.0}]]
  assign_ndr -ndr tile_clock -net [$register_feed_net getName]
  incr register_delays
  detailed_placement
  estimate_parasitics -placement
}

# common delay
# Should even the latest tile come out early, buffers go in at the root until it is within half
# a buffer's delay.
set delays 0
while {1} {
  set errors [tile_clock_errors $tiles]
  set latest [tcl::mathfunc::max {*}[dict values $errors]]
  puts [format "tile_clock: %d delay buffers at the root, latest tile offset %+.1f ps" $delays [expr {$latest * 1e12}]]
  if {$latest > -15e-12 || $delays >= 12} break
  insert_buffer tile_clock_delay_$delays $root_net [expr {$port_x + 2.0 * ($delays + 1)}] $port_y
  incr delays
  detailed_placement
  estimate_parasitics -placement
}

# column padding
# A column whose tiles come out early by more than 10 ps gets a chain of buffers between its trunk
# node and its pin buffers, one buffer at a time. A BUFx12 pad adds about 15 ps, so the column then
# ends within about 10 ps of its target on either side (at 15 ps, u_tile_6 stayed 14.1 ps early in
# cluster-clock-2).
proc pad_column {name net pin_buffers x y} {
  set inputs {}
  foreach buffer $pin_buffers {
    lappend inputs [$buffer findITerm A]
  }
  assign_ndr -ndr tile_clock -net [[take_loads $name $net $inputs $x $y] getName]
}

foreach {column column_net} $column_nets {
  set column_tiles {}
  set column_buffers {}
  foreach iterm [dict get $columns $column] {
    set tile [[$iterm getInst] getName]
    lappend column_tiles $tile
    lappend column_buffers [dict get $pin_buffers $tile]
  }
  for {set pad 0} {$pad < 12} {incr pad} {
    set sum 0.0
    foreach tile $column_tiles {
      set sum [expr {$sum + [dict get $errors $tile]}]
    }
    if {$sum / [llength $column_tiles] > -10e-12} break
    set input [[[lindex $column_buffers 0] findITerm A] getNet]
    pad_column tile_clock_pad_${column}_$pad $input $column_buffers [expr {$column + 1.0}] \
      [expr {$spine_y + 1.0 + $pad * 0.3}]
    detailed_placement
    estimate_parasitics -placement
    set errors [tile_clock_errors $tiles]
  }
}

# pin buffer sizes
# BUFx4 is left out: into a tile pin it comes within a few ps of the 40 ps budget at SS.
set sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach tile $tiles {
  set error [dict get $errors $tile]
  set buffer [dict get $pin_buffers $tile]
  set size [lsearch $sizes [[$buffer getMaster] getName]]
  if {$error < -4e-12 && $size > 0} {
    incr size -1
  } elseif {$error > 4e-12 && $size < [llength $sizes] - 1} {
    incr size
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
}
detailed_placement
estimate_parasitics -placement
set errors [tile_clock_errors $tiles]
foreach tile $tiles {
  puts [format "tile_clock: %-8s pin buffer %-18s %3d spine registers, offset %+.1f ps" $tile \
    [[[dict get $pin_buffers $tile] getMaster] getName] [llength $tile_neighbours($tile)] \
    [expr {[dict get $errors $tile] * 1e12}]]
}
# Supplies are connected before the trunk is fixed, since global_connect skips cells that are
# marked dont_touch.
global_connect
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
