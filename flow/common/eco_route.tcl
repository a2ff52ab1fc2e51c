# Detailed route of an ECO on a routed database, shared by the timing ECO and the functional ECO

# Nets that the router's markers name in a DRC report
proc marker_nets {report} {
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:[^\s]+} [read $channel]]]
  close $channel
  return [lmap name $names {string range $name 4 end}]
}

# Nets of the pins that an earlier attempt found without access point, from ACCESS_FILE (one
# INSTANCE/PIN a line); none if the file is absent
proc access_nets {access_file} {
  set nets {}
  if {![file exists $access_file]} {
    return $nets
  }
  set block [ord::get_db_block]
  set channel [open $access_file]
  foreach name [lsort -unique [split [string trim [read $channel]] \n]] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$split < 0 || $inst eq "NULL"} {
      close $channel
      error "eco_route: no instance for pin $name of $access_file"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $channel
      error "eco_route: pin $name of $access_file has no net"
    }
    puts "eco_route: $name had no access point in an earlier attempt"
    lappend nets [$iterm getNet]
  }
  close $channel
  return $nets
}

# A pin that the router finds without access point (DRT-1231) stops it, also on a net that the ECO
# did not touch. Such pins are added to ACCESS_FILE and the step stops; make runs it again in a new
# session, which routes their nets again as well (access_nets). A second detailed_route in the same
# session, after the first had stopped, went from 218 to 5,942 violations in its first pass.
proc route_with_access {drc_report access_file} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins {}
  foreach {text name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    lappend pins $name
  }
  if {[llength $pins]} {
    set channel [open $access_file a]
    puts $channel [join $pins \n]
    close $channel
  }
  error "eco_route: detailed route stopped: $message"
}

# Detailed route of the nets whose wires the ECO removed, then up to two rounds on the nets that
# markers name, their wires removed and routed again. Returns the names of the nets of those rounds.
# On the release run's cluster the router left one M2 spacing marker between sino_data[32] and the
# notch's obstructions, on a net that the repair had not touched, where the flow's own route was clean.
proc eco_detailed_route {drc_report access_file prefix} {
  set block [ord::get_db_block]
  file delete $drc_report
  route_with_access $drc_report $access_file
  set again {}
  for {set round 1} {$round <= 2} {incr round} {
    set names [marker_nets $drc_report]
    if {[llength $names] == 0} break
    puts "$prefix: round $round, routing again [llength $names] nets named by markers: [join $names]"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend again $name
      }
    }
    global_route -end_incremental
    route_with_access $drc_report $access_file
  }
  return $again
}
