# Timing repair of the functional ECO's own cells and nets, after their placement and before the
# incremental route, sourced by function_eco.tcl
#
# Every base cell and every base net that the ECO does not route again is dont_touch for the
# repair, so that the resizer sizes and swaps only new cells and buffers only nets whose wires are
# removed anyway. The repair meets sign-off's func mode at the slow corner with
# FUNCTION_ECO_SETUP_MARGIN, which covers the gap between the placement estimates that it reads and
# the extracted route. Its cells join the ECO's new cells and their nets the ECO's route.
# Reads: $block, $db, $added, ::is_added, ::touched and the procs touch, odb_name and legalize_new_cells. Writes ECO_REPORTS/8_function_eco_repair.rpt.

set repair_lines {}
proc repair_note {line} {
  lappend ::repair_lines $line
  puts "function_repair: $line"
}

# constraints of sign-off's func mode, on placement estimates
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slack of the paths through new cells only: base paths read on estimates may miss where the
# extracted route meets, and no repair here may touch them.
proc eco_pins {} {
  set pins {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [concat {*}$pins]
}
# find_timing_paths gives the worst path of each path group (clk, reg_clk, the max delays): the
# least slack of them counts.
proc eco_slack {delay corner} {
  set paths [find_timing_paths -through [eco_pins] -path_delay $delay -group_path_count 1 -scenes $corner]
  if {[llength $paths] == 0} {
    error "function_repair: no $delay path through the new cells at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
}
proc eco_state {} {
  sta::find_timing_cmd 0
  return [list [eco_slack max [lindex $::env(CORNERS) 0]] [eco_slack min [lindex $::env(CORNERS) end]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc eco_summary {label state} {
  lassign $state setup hold slews caps
  return [format "%s: through new cells, setup %.1f ps at %s, hold %.1f ps at %s; %d slew and %d capacitance violations in the level" \
    $label $setup [lindex $::env(CORNERS) 0] $hold [lindex $::env(CORNERS) end] $slews $caps]
}

set margin $::env(FUNCTION_ECO_SETUP_MARGIN)
set state [eco_state]
repair_note [eco_summary "placed, estimated" $state]

# base frozen
set frozen_insts {}
set frozen_nets {}
set eco_clock_nets {}
foreach inst $added {
  foreach pin {CLK SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set eco_clock_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[info exists ::is_added([$inst getName])] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend frozen_insts $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  if {[dict exists $::touched [$net getName]] && [$net getSigType] ne "CLOCK" \
      && ![dict exists $eco_clock_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend frozen_nets $net
}
repair_note "[llength $frozen_insts] base cells and [llength $frozen_nets] nets set dont_touch for the repair"

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slew, capacitance and wire length on the ECO's nets, then setup and hold
repair_design -verbose
set state [eco_state]
repair_note [eco_summary "after repair_design" $state]
if {[lindex $state 0] < $margin} {
  repair_timing -setup -setup_margin $margin -skip_gate_cloning -skip_buffer_removal -verbose
  set state [eco_state]
  repair_note [eco_summary "after setup repair to a margin of $margin ps" $state]
}
if {[lindex $state 1] < 0} {
  repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
  set state [eco_state]
  repair_note [eco_summary "after hold repair" $state]
}

# The base's marks are dropped again.
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# cells of the repair
# A base cell that changed or went is an error. New cells and the nets of every added or resized
# cell join the ECO.
set repair_added {}
set repair_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend repair_added $inst
    continue
  }
  if {[[$inst getMaster] getName] eq [dict get $masters $name]} continue
  if {![info exists ::is_added($name)]} {
    error "function_repair: base cell $name changed from [dict get $masters $name] to [[$inst getMaster] getName]"
  }
  lappend repair_resized $inst
}
dict for {name master} $masters {
  if {[$block findInst [odb_name $name]] eq "NULL" && [$block findInst $name] eq "NULL"} {
    error "function_repair: cell $name ($master) was removed"
  }
}
foreach inst [concat $repair_added $repair_resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
foreach inst $repair_added {
  lappend added $inst
  set ::is_added([$inst getName]) 1
}
repair_note "[llength $repair_added] cells added, [llength $repair_resized] new cells resized or swapped"
foreach inst $repair_added {
  repair_note "  added   [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $repair_resized {
  repair_note "  changed [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
}

# the repair's cells legalized, every base cell locked
if {[llength $repair_added] || [llength $repair_resized]} {
  legalize_new_cells
  estimate_parasitics -placement
  repair_note [eco_summary "legalized, estimated" [eco_state]]
}

set channel [open $::env(ECO_REPORTS)/8_function_eco_repair.rpt w]
puts $channel [join $repair_lines \n]
close $channel
