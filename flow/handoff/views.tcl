set_thread_count $::env(THREADS)

# technology, cells and macros, and the Liberty of each corner named; two corners get a scene each
proc read_views {corners} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  set scene {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    set upper [string toupper $corner]
    read_liberty {*}$scene $::env(LIB_$upper)
    foreach lib $::env(MACRO_LIB_$upper) {
      read_liberty {*}$scene $lib
    }
  }
}

# the hand-off parasitics of each corner
proc read_parasitics {corners} {
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scene $::env(HANDOFF_SPEF_[string toupper $corner])
  }
}

# worst slack at one corner, setup (max) or hold (min)
proc corner_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path at $corner ($side)"
  }
  return [sta::time_sta_ui [$path slack]]
}
