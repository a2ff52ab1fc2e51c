# Tile clock balance on the routed cluster: Vt swaps of the tile clock trunk and the register
# tree's feed, on extracted parasitics, for the ECO stage (flow/common/eco.tcl)
#
# tile_clock.tcl balances the tile pins at the clock-tree stage on estimated wires. In release-1
# the routed trunk then reached u_tile_4 about 30 ps sooner than estimated, and its port
# registers ran 29.9 ps early at SS against the 10 ps of review item R5. The buffers that this
# project put in the clock (tile_clock_*, clock_register_*) keep their footprint and pin shapes
# across the kit's LVT, RVT and SLVT flavours, so swapping them moves a tile's clock, or the
# whole spine's, by a few ps without touching a wire. The pin buffers take LVT or SLVT only, so
# that the tile pins keep the slew of their budget.
#
# Sets ::clock_swaps to the number of cells swapped.

source $::env(CLUSTER_FLOW)/clock_arrivals.tcl

set ::clock_swaps 0
set block [ord::get_db_block]
set db [ord::get_db]

# tiles and the spine registers facing each
set clock_pins {}
foreach pin [cluster_register_clock_pins] {
  dict set clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
set balance_tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == bp_tile" *] {get_full_name $tile}]]
if {[llength $balance_tiles] == 0} {
  error "clock_balance: no bp_tile instances"
}
foreach tile $balance_tiles {
  set balance_facing($tile) [facing_registers [$block findInst $tile] $clock_pins]
}
set balance_scenes {}
foreach scene $::env(CORNERS) {
  set corner [dict get {slow ss fast ff} $scene]
  lappend balance_scenes $scene
  set balance_port_delay($scene) [port_register_delay $corner]
}

proc balance_spine_means {} {
  sta::find_timing_cmd 0
  foreach tile $::balance_tiles {
    foreach scene $::balance_scenes {
      set ::balance_mean($tile,$scene) [lindex [mean_arrival $::balance_facing($tile) $scene] 1]
    }
  }
}

# offsets in ps of every tile at every corner, from the spine means last computed
proc balance_offsets {} {
  set offsets {}
  foreach tile $::balance_tiles {
    foreach scene $::balance_scenes {
      set arrival [clock_pin_arrival [get_pins $tile/clk] $scene]
      if {$arrival eq ""} {
        error "clock_balance: no clock arrival at $tile/clk"
      }
      lappend offsets [expr {($arrival + $::balance_port_delay($scene) - $::balance_mean($tile,$scene)) * 1e12}]
    }
  }
  return $offsets
}

# worst offset, then the sum of squares
proc balance_cost {offsets} {
  set worst 0.0
  set squares 0.0
  foreach offset $offsets {
    set worst [expr {max($worst, abs($offset))}]
    set squares [expr {$squares + $offset * $offset}]
  }
  return [list $worst $squares]
}

proc balance_report {title offsets} {
  set line [format "clock_balance: %-7s" $title]
  set index 0
  foreach tile $::balance_tiles {
    foreach scene $::balance_scenes {
      append line [format " %s/%s %+.1f" [string map {u_tile_ t} $tile] $scene [lindex $offsets $index]]
      incr index
    }
  }
  puts $line
}

# The trunk is dont_touch for the repairs, and a dont_touch cell keeps its master: the mark is
# lifted for the swaps and put back at the end.
proc balance_swap {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# candidates and their flavours
set balance_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(tile_clock_|clock_register_)} $name]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem flavour]} continue
  set flavours [expr {[regexp {^tile_clock_pin_} $name] ? {L SL} : {L R SL}}]
  set masters {}
  foreach other $flavours {
    set master [$db findMaster $stem$other]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  lappend balance_cells [list $inst $masters [regexp {^clock_register_} $name]]
}
puts "clock_balance: [llength $balance_cells] clock cells may be swapped"

balance_spine_means
set offsets [balance_offsets]
balance_report before $offsets
lassign [balance_cost $offsets] worst squares
set initial_worst $worst

# rounds of swaps
# Each round measures what every swap alone does to the sixteen offsets, picks swaps greedily on
# those sums, one a cell, while the worst offset and then the sum of squares fall, makes them,
# and measures again. A round that makes nothing better is undone and ends the search.
proc balance_measure {} {
  sta::find_timing_cmd 0
  return [balance_offsets]
}
proc balance_add {offsets delta} {
  return [lmap offset $offsets change $delta {expr {$offset + $change}}]
}
proc balance_better {cost than} {
  lassign $cost worst squares
  lassign $than than_worst than_squares
  return [expr {$worst < $than_worst - 0.1 || ($worst < $than_worst + 0.05 && $squares < $than_squares - 1.0)}]
}

for {set round 1} {$round <= 3 && $worst > 3.0} {incr round} {
  set base $offsets
  set effects {}
  foreach cell $balance_cells {
    lassign $cell inst masters spine
    set current [$inst getMaster]
    foreach master $masters {
      if {[$master getName] eq [$current getName]} continue
      balance_swap $inst $master
      if {$spine} {
        balance_spine_means
      }
      set changed [balance_measure]
      balance_swap $inst $current
      if {$spine} {
        balance_spine_means
      }
      lappend effects [list $inst $master [lmap after $changed before $base {expr {$after - $before}}]]
    }
  }
  sta::find_timing_cmd 0
  # greedy on the sums
  set model $base
  set model_cost [balance_cost $model]
  set chosen {}
  set used {}
  while {1} {
    set best ""
    foreach effect $effects {
      lassign $effect inst master delta
      if {[dict exists $used [$inst getName]]} continue
      set cost [balance_cost [balance_add $model $delta]]
      if {[balance_better $cost $model_cost] && ($best eq "" || [balance_better $cost $best_cost])} {
        set best $effect
        set best_cost $cost
      }
    }
    if {$best eq ""} break
    lassign $best inst master delta
    set model [balance_add $model $delta]
    set model_cost $best_cost
    dict set used [$inst getName] 1
    lappend chosen [list $inst [$inst getMaster] $master]
  }
  if {![llength $chosen]} break
  foreach swap $chosen {
    lassign $swap inst old new
    balance_swap $inst $new
  }
  balance_spine_means
  set offsets [balance_measure]
  set cost [balance_cost $offsets]
  if {![balance_better $cost [list $worst $squares]]} {
    # The sums promised more than the swaps gave together: the round is undone.
    foreach swap $chosen {
      lassign $swap inst old new
      balance_swap $inst $old
    }
    balance_spine_means
    set offsets [balance_measure]
    puts [format "clock_balance: round %d undone, its %d swaps gave a worst offset of %.1f ps" $round \
      [llength $chosen] [lindex $cost 0]]
    break
  }
  foreach swap $chosen {
    lassign $swap inst old new
    puts [format "clock_balance: round %d, %s %s -> %s" $round [$inst getName] [$old getName] [$new getName]]
    incr ::clock_swaps
  }
  lassign $cost worst squares
  puts [format "clock_balance: round %d, model %.1f ps, measured %.1f ps" $round [lindex $model_cost 0] $worst]
}
balance_report after $offsets
puts [format "clock_balance: %d swaps, worst tile offset %.1f ps, before %.1f ps" $::clock_swaps $worst $initial_worst]
