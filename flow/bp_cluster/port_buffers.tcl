# Cluster buffers at the ports with long nets, after the clock tree and before timing repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set long_um $::env(LONG_NET_UM)

# A port whose net runs further than LONG_NET_UM gets a buffer a few microns inside its pin, so
# the long part of the wire is the buffer's, and long_nets.tcl moves it to M5 to M7 after global
# routing (it leaves nets with a port alone). In release-1 the pix_ready input drove 142 um of
# low-metal wire to its first buffer itself, 77 ps at SS, and its paths into pix_data missed
# setup by 29.5 ps. Clock ports keep their trees.
set port_cell BUFx12f_ASAP7_75t_L
set port_master [[ord::get_db] findMaster $port_cell]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[$bterm getName] in $clock_ports || [$bterm getIoType] ni {INPUT OUTPUT}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$farthest <= $long_um * $dbu} continue
  # M4 pins stand on a vertical edge and M5 pins on a horizontal one: the buffer goes 3 um
  # from the pin towards the die's centre, and the legalizer then finds it a site.
  set step [expr {3 * $dbu}]
  if {[[[lindex [$pin getBoxes] 0] getTechLayer] getName] eq "M4"} {
    set x [expr {$pin_x + ($pin_x < $centre_x ? $step : -$step - [$port_master getWidth])}]
    set y $pin_y
  } else {
    set x $pin_x
    set y [expr {$pin_y + ($pin_y < $centre_y ? $step : -$step - [$port_master getHeight])}]
  }
  set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    # The port net keeps the port and the buffer's input; the loads move to the buffer's output.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    # The driver moves to the buffer's input, and the buffer drives the port.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
puts "port_buffers: $port_buffers buffers at ports whose nets run over $long_um um"
global_connect
detailed_placement
estimate_parasitics -placement

