# Clock latency by segment: the path to the latest cluster register and to each tile's registers

# clock pin arrivals at the driver of every stage up from a pin, port first
proc clock_stages {pin scene} {
  set stages {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      set stages [linsert $stages 0 [list [[lindex [$net getBTerms] 0] getName] port 0.0]]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock_latency: no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] [clock_pin_arrival $output $scene]]]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      error "clock_latency: [$inst getName] is not a buffer"
    }
  }
  return $stages
}

# Stages are grouped by name: the register tree's feed and its delay buffers (tile_clock.tcl),
# repair buffers on the port wire, the tree builder's delay buffers, its register tree, and the
# tile trunk with its pin buffers.
proc stage_segment {name} {
  foreach {pattern segment} {
    clock_register_* {register feed}
    tile_clock_pin_* {tile pin buffer}
    tile_clock_* {tile trunk}
    delaybuf_* {tree delay buffers}
    clkbuf_* {register tree}
  } {
    if {[string match $pattern $name]} {
      return $segment
    }
  }
  return {port to root}
}

proc write_segments {out title stages inside} {
  set segments {}
  set previous 0.0
  set segment ""
  foreach stage $stages {
    lassign $stage name cell arrival
    # the wire into the sink belongs to the stage that drives it
    if {$name ne ""} {
      set segment [stage_segment $name]
    }
    if {![dict exists $segments $segment]} {
      dict set segments $segment [list 0.0 0]
    }
    lassign [dict get $segments $segment] time count
    if {$cell ni {port sink}} {
      incr count
    }
    dict set segments $segment [list [expr {$time + $arrival - $previous}] $count]
    set previous $arrival
  }
  set line "  $title:"
  dict for {segment entry} $segments {
    lassign $entry time count
    if {$count == 0 && $time == 0.0} continue
    append line [format " %s %.1f (%d)," $segment [expr {$time * 1e12}] $count]
  }
  if {$inside ne ""} {
    append line [format " inside tile %.1f," [expr {$inside * 1e12}]]
    set previous [expr {$previous + $inside}]
  }
  puts $out [format "%s total %.1f ps" $line [expr {$previous * 1e12}]]
}

set latency_file $::env(REPORTS_DIR)/$::report_stage\_clock_latency.rpt
set out [open $latency_file w]
puts $out "Clock latency by segment in ps, each with its number of stages"
sta::worst_slack_cmd max
foreach {scene corner} {slow ss fast ff} {
  set latest ""
  set latest_time ""
  foreach pin [cluster_register_clock_pins] {
    set arrival [clock_pin_arrival $pin $scene]
    if {$arrival ne "" && ($latest_time eq "" || $arrival > $latest_time)} {
      set latest $pin
      set latest_time $arrival
    }
  }
  puts $out "$scene:"
  set stages [clock_stages $latest $scene]
  lappend stages [list "" sink $latest_time]
  write_segments $out "latest register [get_full_name $latest]" $stages ""
  foreach tile [get_cells -filter "ref_name == bp_tile" *] {
    set pin [get_pins [get_full_name $tile]/clk]
    set stages [clock_stages $pin $scene]
    lappend stages [list "" sink [clock_pin_arrival $pin $scene]]
    write_segments $out "[get_full_name $tile] port registers" $stages [port_register_delay $corner]
  }
}
close $out
puts [read [set channel [open $latency_file]]]
close $channel
