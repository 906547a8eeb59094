source flow/handoff/views.tcl

set sdc $::env(HANDOFF_SDC)
set limit 0.005
set corners {slow fast}
set faults {}

# the file must stand alone: no sourced file and none of sign-off's SDC procedures
set source [open $sdc]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[^A-Za-z0-9_.-])source\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    lappend faults "line $number leans on sign-off's SDC procedures: $line"
  }
}
close $source

# a fresh session with the routed design, read as the project's constraints are
read_views $corners
read_db $::env(HANDOFF_DB)
read_parasitics $corners
read_sdc $sdc
read_parasitics $corners

# the project's figures from its own constraints
set expected {}
set figures [open $::env(HANDOFF_FIGURES)]
foreach line [split [string trim [read $figures]] "\n"] {
  if {[scan $line "%s %s %f" corner check value] != 3} {
    error "unparsed line in $::env(HANDOFF_FIGURES): $line"
  }
  dict set expected $corner,$check $value
}
close $figures
if {[dict size $expected] != 4} {
  error "$::env(HANDOFF_FIGURES) holds [dict size $expected] figures, not 4"
}

set report [open $::env(HANDOFF_REPORT) w]
puts $report "worst slack, project constraints against $sdc, limit [expr {1000 * $limit}] ps"
puts $report [format "%-6s %-6s %12s %12s %10s  %s" corner check "project ns" "hand-off ns" "diff ps" result]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set project [dict get $expected $corner,$check]
    set handoff [corner_slack $corner $side]
    set difference [expr {1000 * ($handoff - $project)}]
    set result [expr {abs($difference) <= 1000 * $limit ? "agrees" : "DIFFERS"}]
    if {$result ne "agrees"} {
      lappend faults "$corner $check: $handoff ns against $project ns"
    }
    puts $report [format "%-6s %-6s %12.4f %12.4f %10.1f  %s" $corner $check $project $handoff $difference $result]
  }
}
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
puts [exec cat $::env(HANDOFF_REPORT)]
if {[llength $faults]} {
  puts "handoff sdc check: FAIL [join $faults {; }]"
  exit 1
}
puts "handoff sdc check: PASS"
