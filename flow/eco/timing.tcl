# Timing of TIMING_ODB on TIMING_SPEF under TIMING_SDC in MODE, and clock arrivals of the ECO's flops (TIMING_FLOPS)

# The mode's own constraints only, as sign-off reads them, and not the flow's SDC in the database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
# Parasitics before constraints, since the port budgets count from the register that the SDC picks
# by its clock arrival when it is read (flow/common/eco.tcl).
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set ::report_stage $::env(TIMING_STAGE)
source $::env(COMMON_FLOW)/timing_report.tcl

# clock arrivals
# Each new flop is set against the base flops of its own register (subimages[15:0] for the new
# counter bits), at the slow and the fast corner.
if {![info exists ::env(TIMING_FLOPS)] || $::env(TIMING_FLOPS) eq ""} {
  exit
}
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ } [$path tag] -> corner] && $corner eq $scene} {
      set time [$path arrival]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

set channel [open $::env(TIMING_FLOPS)]
set new_flops [lmap name [split [string trim [read $channel]] \n] {string map {\\ {}} $name}]
close $channel
set families {}
set pins {}
foreach pin [sta::all_registers -clock_pins] {
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  if {![regexp {^(.+)\[\d+\]} $name -> family]} continue
  dict set pins $name $pin
  dict lappend families $family $name
}
set out [open $::env(REPORTS_DIR)/$::env(TIMING_STAGE)_clock_arrivals.rpt w]
puts $out [format "%-42s %-8s %9s %9s %9s %9s %9s %9s" flop corner arrival base_min base_max base_mean offset base_flops]
foreach corner $::env(CORNERS) {
  foreach name $new_flops {
    if {![dict exists $pins $name]} {
      puts $out "$name: no clock pin in the timing graph"
      continue
    }
    regexp {^(.+)\[\d+\]} $name -> family
    set base {}
    foreach other [dict get $families $family] {
      if {$other ni $new_flops} {
        set arrival [clock_arrival [dict get $pins $other] $corner]
        if {$arrival ne ""} {
          lappend base [sta::time_sta_ui $arrival]
        }
      }
    }
    set arrival [clock_arrival [dict get $pins $name] $corner]
    if {$arrival eq "" || [llength $base] == 0} {
      puts $out [format "%-42s %-8s no arrival or no base flop of its register" $name $corner]
      continue
    }
    set arrival [sta::time_sta_ui $arrival]
    set mean [expr {[tcl::mathop::+ {*}$base] / [llength $base]}]
    puts $out [format "%-42s %-8s %9.1f %9.1f %9.1f %9.1f %+9.1f %9d" $name $corner $arrival \
      [tcl::mathfunc::min {*}$base] [tcl::mathfunc::max {*}$base] $mean [expr {$arrival - $mean}] [llength $base]]
  }
}
close $out
puts "timing: clock arrivals in $::env(REPORTS_DIR)/$::env(TIMING_STAGE)_clock_arrivals.rpt"
