# Nets that the router's markers name in a DRC report
proc marker_nets {report} {
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:[^\s]+} [read $channel]]]
  close $channel
  return [lmap name $names {string range $name 4 end}]
}
