# Functional ECO on the routed base database: ECO_PATCH's cones copied in, dead gates swept, new flops
# clocked and stitched, placed in free sites and routed incrementally, written to ECO_RESULTS

source $::env(SCRIPTS_DIR)/load.tcl
set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname $::env(ECO_BASE)]
load_design [file tail $::env(ECO_BASE)].odb [file tail $::env(ECO_BASE)].sdc
set ::env(RESULTS_DIR) $results_dir
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_RESULTS) $::env(ECO_REPORTS)

# The router follows every edit from here on, so fillers and decaps go first.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# nets whose wires go, and the report's lists
set ::touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# patch
set new_nets {}
set new_cells {}
set register_changes {}
set port_changes {}
proc eco_net {name} {
  dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
}
proc eco_cell {name master clock pins} {
  lappend ::new_cells [list $name $master $clock $pins]
}
proc eco_register {name reference} {
  lappend ::register_changes [list $name $reference]
}
proc eco_port {name reference} {
  lappend ::port_changes [list $name $reference]
}
source $::env(ECO_PATCH)

proc resolve {reference} {
  lassign $reference kind name
  switch $kind {
    new {
      return [dict get $::new_nets $name]
    }
    net {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [odb_name $name]]
      }
    }
    port {
      set term [[ord::get_db_block] findBTerm $name]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
  }
  if {$net eq "NULL"} {
    error "function_eco: no base net for $reference"
  }
  return $net
}

# new cells
set added {}
set new_flops {}
foreach cell $new_cells {
  lassign $cell name master_name clock pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "function_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  if {$inst eq "NULL"} {
    error "function_eco: cannot create $name"
  }
  foreach pin $pins {
    lassign $pin pin_name reference
    set net [resolve $reference]
    [$inst findITerm $pin_name] connect $net
    touch $net
  }
  lappend added $inst
  set ::is_added([$inst getName]) 1
  if {$clock ne ""} {
    lappend new_flops [list $inst $clock]
  }
}
puts "function_eco: [llength $added] cells added, [llength $new_flops] of them flops"

# changed registers
set sweep_nets {}
foreach change $register_changes {
  lassign $change name reference
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "function_eco: no register $name in the base"
  }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [resolve $reference]
  touch $old
  touch [$pin getNet]
  lappend sweep_nets $old
}

# changed output ports
# A port buffer stays and takes the new net at its input. A port driven straight by a gate or a tie
# keeps its net, which the new cone's last cell then drives.
foreach change $port_changes {
  lassign $change name reference
  set term [$block findBTerm $name]
  set port_net [$term getNet]
  set target [resolve $reference]
  set driver [driver_of $port_net]
  touch $port_net
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] \
      && [load_count $port_net] == 1} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $target
    touch $old
    touch $target
    lappend sweep_nets $old
    continue
  }
  if {$driver ne "NULL"} {
    $driver disconnect
    lappend sweep_nets [odb::dbNet_create $block "eco_dead_[$port_net getId]"]
    $driver connect [lindex $sweep_nets end]
  }
  if {[dict exists $new_nets [lindex $reference 1]] && [lindex $reference 0] eq "new"} {
    foreach iterm [$target getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    dict set new_nets [lindex $reference 1] $port_net
    dict unset ::touched [$target getName]
    odb::dbNet_destroy $target
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_port_buffer_[$term getId]"]
    [$buffer findITerm A] connect $target
    [$buffer findITerm Y] connect $port_net
    lappend added $buffer
    set ::is_added([$buffer getName]) 1
    touch $target
  }
}

# sweep
# A base gate none of whose outputs has a load goes, and so, in turn, may the gates that fed it.
set removed {}
set pending {}
foreach net $sweep_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend pending [[$driver getInst] getName]
  }
}
# Cells are queued by name, since one may be queued twice and destroyed in between.
while {[llength $pending]} {
  set inst [$block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL"} continue
  if {[info exists ::is_added([$inst getName])] || [[$inst getMaster] getType] eq "BLOCK"} continue
  set outputs 0
  set dead 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [load_count $net] > 0} {
      set dead 0
    }
  }
  if {!$outputs || !$dead} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  lassign [$inst getLocation] x y
  lappend removed [$inst getName] [list [[$inst getMaster] getName] $x $y]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend pending [[$driver getInst] getName]
    }
  }
}
puts "function_eco: [expr {[llength $removed] / 2}] base cells swept"

# buffers on shared base nets
# A base net that feeds more than one new cell drives them through one new buffer, so that its
# base driver sees a single added load. Loaded directly, the address decode _25656_ went from 14 to
# 30 loads on its OR3x1, and setup missed by 263 ps at SS with a 612 ps slew.
set shared {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $new_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict lappend shared [$net getName] $iterm
  }
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
dict for {name iterms} $shared {
  if {[llength $iterms] < 2} continue
  set net [$block findNet $name]
  set buffered [odb::dbNet_create $block "eco_buffered_[$net getId]"]
  set buffer [odb::dbInst_create $block $buffer_master "eco_buffer_[$net getId]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend added $buffer
  set ::is_added([$buffer getName]) 1
  touch $buffered
}
puts "function_eco: [expr {[llength $added] - [llength $new_cells]}] buffers on shared base nets and ports"

# first places
# Each new cell goes to the centroid of the nets it joins, each net at the centroid of its other
# pins; cells that join only new cells follow them over a few passes. Clock, scan enable and scan
# input are left out, since they are joined later from the neighbours.
set skip_pins {CLK SE SI}
foreach inst $added {
  set ::place($inst) {}
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in $skip_pins} continue
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set other_inst [$other getInst]
        if {[info exists ::place($other_inst)]} {
          if {$::place($other_inst) eq ""} continue
          lassign $::place($other_inst) x y
        } else {
          lassign [location $other] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
      foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {!$found} continue
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
      if {$pins == 0} continue
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr nets
    }
    if {$nets} {
      set ::place($inst) [list [expr {int($sum_x / $nets)}] [expr {int($sum_y / $nets)}]]
    }
  }
}
foreach inst $added {
  if {$::place($inst) eq ""} {
    error "function_eco: [$inst getName] joins no placed pin"
  }
}

# base flops by clock root
# Only flops on a tree of buffers and inverters from the clock port are taken as neighbours, so
# that a new flop never lands behind a clock gate.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set roots {}
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [info exists ::is_added([$inst getName])]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set name [$clock_net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_root $clock_net]
  }
  dict lappend flops_by_clock [dict get $roots $name] $inst
}

proc nearest {insts point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# clock and scan enable
# Each new flop takes the clock leaf and the scan enable net of the nearest base flop on the same
# clock port.
set neighbours {}
foreach entry $new_flops {
  lassign $entry inst clock
  if {![dict exists $flops_by_clock $clock]} {
    error "function_eco: no base flop on clock $clock"
  }
  set neighbour [nearest [dict get $flops_by_clock $clock] $::place($inst)]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    # The scan enable tree's nets are dont_touch, which odb enforces on connect too.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    touch $net
  }
  dict set neighbours [$inst getName] [$neighbour getName]
}

# scan chains
# Every chain is traced from its scan_in port, through buffers and inverters, from SI to QN.
proc scan_successor {net} {
  set pending [list $net]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found $term
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set seen {}
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      error "function_eco: chain of $port forks or ends after [llength $flops] flops"
    }
    set next [lindex $next 0]
    if {[string match *BTerm* $next]} {
      return [list $flops [$next getName]]
    }
    set inst [$next getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "function_eco: chain of $port loops"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc cluster_chains {} {
  set chains {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![regexp {^scan_in\[(\d+)\]$} $name -> bit]} continue
    set successor [scan_successor [$term getNet]]
    if {[llength $successor] != 1 || [string match *BTerm* [lindex $successor 0]]} continue
    lassign [trace_chain $name] flops out
    set clock [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
    dict set chains $bit [list $clock $flops $out]
  }
  return $chains
}

set chains [cluster_chains]
dict for {bit chain} $chains {
  puts "function_eco: base chain $bit ([lindex $chain 0]) has [llength [lindex $chain 1]] flops"
}

# New flops of one clock go into the chain of that clock nearest to them, each after the chain's
# flop nearest to it. SDFHx1 has only QN, so each insertion adds one inversion to the chain.
set stitched {}
foreach clock [lsort -unique [lmap entry $new_flops {lindex $entry 1}]] {
  set members {}
  foreach entry $new_flops {
    if {[lindex $entry 1] eq $clock} {
      lappend members [lindex $entry 0]
    }
  }
  set best ""
  set best_distance 0
  dict for {bit chain} $chains {
    if {[lindex $chain 0] ne $clock} continue
    set distance 0
    foreach inst $members {
      set neighbour [nearest [lrange [lindex $chain 1] 0 end-1] $::place($inst)]
      lassign [$neighbour getLocation] x y
      lassign $::place($inst) inst_x inst_y
      set distance [expr {$distance + abs($x - $inst_x) + abs($y - $inst_y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $bit
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "function_eco: no chain on clock $clock"
  }
  set candidates [lrange [lindex [dict get $chains $best] 1] 0 end-1]
  foreach inst $members {
    set previous [nearest $candidates $::place($inst)]
    set successor [scan_successor [[$previous findITerm QN] getNet]]
    if {[llength $successor] != 1 || [string match *BTerm* [lindex $successor 0]]} {
      error "function_eco: [$previous getName] has no single successor on chain $best"
    }
    set successor [lindex $successor 0]
    set shift_net [$successor getNet]
    [$inst findITerm SI] connect $shift_net
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    touch $shift_net
    touch [[$inst findITerm QN] getNet]
    lappend stitched [list [$inst getName] $best [$previous getName] [[$successor getInst] getName]]
  }
}

# placement in free sites
# Every base cell is locked, and only the new cells are legalized.
foreach inst $added {
  lassign $::place($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::is_added([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
legalize_new_cells

# chains after the ECO, in the place log's form
set chain_lines {}
dict for {bit chain} [cluster_chains] {
  lappend chain_lines "scan: chain $bit ([lindex $chain 0]) has [llength [lindex $chain 1]] flops"
}
set channel [open $::env(ECO_REPORTS)/scan_chains.txt w]
puts $channel [join $chain_lines \n]
close $channel
puts [join $chain_lines \n]

# The result's constraints are the base's, as loaded: the repair below reads the func mode's on top.
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc

# timing repair of the ECO's own cells and nets, before they are routed
source $::env(ECO_SCRIPTS)/function_repair.tcl

# incremental route
# Nets of pins that an earlier attempt found without access point are routed again too.
source $::env(COMMON_FLOW)/eco_route.tcl
foreach net [access_nets $::env(ECO_ACCESS)] {
  touch $net
}
set ::rerouted {}
dict for {name net} $::touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "function_eco: [llength $rerouted] nets to route"
global_route -end_incremental

set drc_report $::env(ECO_REPORTS)/8_function_eco_drc.rpt
lappend rerouted {*}[eco_detailed_route $drc_report $::env(ECO_ACCESS) function_eco]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set ::env(DRC_REPORT) $drc_report
source $::env(COMMON_FLOW)/drc_markers.tcl

# reports
set channel [open $::env(ECO_REPORTS)/8_function_eco_cells.rpt w]
puts $channel "new cells: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "  %-44s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel "removed cells: [expr {[llength $removed] / 2}]"
foreach {name entry} $removed {
  lassign $entry master x y
  puts $channel [format "  %-44s %-22s %9.3f %9.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel "new flops: clock and scan enable from the nearest base flop"
foreach entry $new_flops {
  set inst [lindex $entry 0]
  puts $channel [format "  %-44s %-8s %-28s CLK %s SE %s" [$inst getName] [lindex $entry 1] \
    [dict get $neighbours [$inst getName]] [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm SE] getNet] getName]]
}
puts $channel "scan insertions: flop, chain, after, before"
foreach entry $stitched {
  puts $channel "  [join $entry {  }]"
}
set rerouted [lsort -unique $rerouted]
puts $channel "rerouted nets: [llength $rerouted]"
foreach name $rerouted {
  puts $channel "  $name"
}
close $channel
puts "function_eco: [llength $added] cells added, [expr {[llength $removed] / 2}] removed, [llength $rerouted] nets rerouted"

write_db $::env(ECO_RESULTS)/6_1_fill.odb
