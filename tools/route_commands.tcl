# Routing commands of the place-and-route tool for the spare stage

# Detailed route that reports the cells whose pins it found no way into (DRT-0073) instead of stopping; an empty
# list means the route ran to its end
proc route_or_blocked_cells {args} {
  set output ""
  if {![catch {tee -variable output [list detailed_route {*}$args]} message]} { return {} }
  set cells [lsort -unique [lmap {match cell pin} [regexp -all -inline {No access point for (\S+)/(\S+) \(} $output] { set cell }]]
  if {![llength $cells]} { error $message }
  return $cells
}

# Violations that the router left in its report: the sources of each (inst:NAME or net:NAME) and its box in microns
proc route_violations {report} {
  if {![file exists $report]} { return {} }
  set file [open $report]
  set text [read $file]
  close $file
  set violations {}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend violations [list [string trim $sources] $x1 $y1 $x2 $y2]
  }
  if {[regexp -all {violation type:} $text] != [llength $violations]} { error "eco: unread violations in $report" }
  return $violations
}
