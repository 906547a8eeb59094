# per-instance power of one final layout on the workload, then again with only the clock network and the clock
# gates' enables switching, for the generator flow/power_breakdown.py
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns

# port drivers and loads of the function constraints
set file [open $::env(POWER_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^(set_driving_cell|set_load) } $line]} {
    eval $line
  }
}
close $file

# workload activity, as toggles a second and duty, with a flag for the pins that keep it in the clock-only run
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name toggles duty keep
  dict set activity $name [list $toggles $duty $keep]
}
close $file

# pins by their plain name, as the activity names them
set pins {}
foreach inst [sta::network_leaf_instances] {
  set cell [string map {\\ {}} [get_full_name $inst]]
  foreach pin [get_pins -quiet -of_objects $inst] {
    set name "$cell.[get_property $pin lib_pin_name]"
    if {[dict exists $activity $name]} {
      lappend pins $pin [dict get $activity $name]
    }
  }
}
set ports {}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lappend ports $port [dict get $activity $name]
  }
}
puts "power: [expr {[llength $pins] / 2}] pins and [expr {[llength $ports] / 2}] input ports annotated"

proc write_instances {path} {
  set table [open $path w]
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $table [join [list $name [get_property $inst ref_name] $internal $switching $leakage] \t]
  }
  close $table
}

# workload
foreach {port values} $ports {
  lassign $values toggles duty
  set_power_activity -input_ports $port -density [expr {$toggles * 1e-9}] -duty $duty
}
foreach {pin values} $pins {
  lassign $values toggles duty
  set_power_activity -pins $pin -density [expr {$toggles * 1e-9}] -duty $duty
}
write_instances $::env(POWER_OUT)/workload.tsv
report_power

# clock only: every other pin holds its workload duty without switching, so a flop's internal power is then its
# clock pin's alone
foreach {port values} $ports {
  lassign $values toggles duty keep
  if {!$keep} {
    set_power_activity -input_ports $port -density 0 -duty $duty
  }
}
foreach {pin values} $pins {
  lassign $values toggles duty keep
  if {!$keep} {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
write_instances $::env(POWER_OUT)/clock.tsv
report_power
