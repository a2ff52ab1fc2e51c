# Cluster pins, by interface

set block [ord::get_db_block]
set pin_length 0.384
set pin_pitch 0.144

proc bus_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} {
      error "no cluster pin matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# M4 pins run up a vertical edge from (x, y), M5 pins rightward along a
# horizontal one.
proc place_row {names layer x y step length} {
  foreach name $names {
    if {$layer eq "M4"} {
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $length 0.024]
      set y [expr {$y + $step}]
    } else {
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $length]
      set x [expr {$x + $step}]
    }
  }
}

# Snap to the M4 and M5 tracks (offset 0.012 um, pitch 0.048 um).
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

set die [$block getDieArea]
set dbu [$block getDefUnits]
set notch_x [expr {0.60 * [$die dx] / $dbu}]
set notch_y [expr {0.55 * [$die dy] / $dbu}]

# Sinogram input, at the foot of the notch's vertical edge

# These pins stand at twice the pitch of the others. At 0.144 um their vias down from M4 took
# every M3 track beside them, and the router ended with a VIA23 on the last track before the
# notch, whose M2 enclosure came 13 nm from the notch's obstruction (release-1, the one marker
# of the flow's detailed route and of sign-off's routing check).
set sino_pins [bus_pins {sino_valid sino_ready sino_tile* sino_view* sino_beat* sino_data*}]
set sino_pitch [expr {2 * $pin_pitch}]
place_row $sino_pins M4 [expr {$notch_x - $pin_length / 2}] [on_track [expr {$notch_y + 1.0}]] $sino_pitch $pin_length

# Pixel output, on the bottom edge below the channel between u_tile_2 and u_tile_3

set pix_pins [bus_pins {pix_valid pix_ready pix_tile* pix_y* pix_x* pix_data*}]
set pix_step 0.096
set channel_middle [expr {([lindex [tile_box u_tile_2] 2] + [lindex [tile_box u_tile_3] 0]) / 2}]
set pix_x [on_track [expr {$channel_middle - $pix_step * ([llength $pix_pins] - 1) / 2}]]
place_row $pix_pins M5 $pix_x [expr {$pin_length / 2}] $pix_step $pin_length

# Register port, clocks, resets and scan, on the left edge at spine height

set left_pins [bus_pins {scan_en scan_in* scan_out* clk rst_n reg_clk reg_rst_n reg_req reg_ack reg_we reg_addr* reg_wdata* reg_rdata*}]
set spine_middle [expr {([lindex [tile_box u_tile_0] 3] + [lindex [tile_box u_tile_5] 1]) / 2}]
set left_y [on_track [expr {$spine_middle - $pin_pitch * ([llength $left_pins] - 1) / 2}]]
place_row $left_pins M4 [expr {$pin_length / 2}] $left_y $pin_pitch $pin_length

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {PLACED FIRM FIXED LOCKED}} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "cluster pins left unplaced: $unplaced"
}
