source flow/handoff/views.tcl

set source_sdc $::env(HANDOFF_SOURCE_SDC)
set out $::env(HANDOFF_SDC)
set corners {slow fast}

# the routed design with its hand-off parasitics, read before the constraints so that the mean clock arrivals
# count the wires, and again after them, because a load set later is timed wrongly until then
read_views $corners
read_db $::env(HANDOFF_DB)
read_parasitics $corners
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_parasitics $corners

# the project's figures, which the hand-off file must give again
set figures [open $::env(HANDOFF_FIGURES) w]
foreach corner $corners {
  puts $figures [format "%s setup %.4f" $corner [corner_slack $corner max]]
  puts $figures [format "%s hold %.4f" $corner [corner_slack $corner min]]
}
close $figures

# plain commands, as the timer holds them once sign-off's procedures have set the budgets
write_sdc -digits 6 $out.raw
set raw [open $out.raw]
set body [split [string trimright [read $raw]] "\n"]
close $raw
file delete $out.raw

# write_sdc names the slow library on each driving cell, which the project's constraints leave open, so the name is
# dropped to let the file read with the Liberty of any corner
set body [lmap line $body { regsub { -library \S+} $line {} }]
set body [lsearch -all -inline -not -regexp $body {^# (generated-by|libraries):}]

# reference pins, with the mean arrival of their tree and their own
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}
set references {}
foreach line $body {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
set level [current_design]
set file [open $out w]
puts $file "# $level, [file tail $source_sdc] evaluated on the routed design and written as plain commands"
puts $file "# written by flow/handoff/sdc.tcl (make handoff) from $::env(HANDOFF_DB)"
puts $file "# with parasitics $::env(HANDOFF_SPEF_SLOW) and $::env(HANDOFF_SPEF_FAST)"
puts $file "# port budgets count from a register clock pin whose arrival lies next to the mean arrival of its tree"
puts $file [format "# %-10s %-44s %20s %20s" clock "reference pin" "mean slow / fast ns" "pin slow / fast ns"]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has [dict size $pins] reference pins"
  }
  set pin [lindex [dict keys $pins] 0]
  set means [lmap corner $corners { format %.3f [mean_clock_arrival $clock $corner] }]
  set arrivals [lmap corner $corners { format %.3f [rise_arrival [get_pins $pin] $clock $corner] }]
  puts $file [format "# %-10s %-44s %20s %20s" $clock $pin [join $means " / "] [join $arrivals " / "]]
}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  if {![dict exists $references $clock]} {
    puts $file [format "# %-10s %s" $clock "none, no register of this level on the tree, so its budgets count from the edge at the port"]
  }
}
puts $file [join $body "\n"]
close $file
puts "handoff sdc: $out, reference pins for [dict keys $references]"
