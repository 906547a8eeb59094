set top [lindex $argv 0]
set file_list [lindex $argv 1]
set sdc [lindex $argv 2]
set netlist [lindex $argv 3]
set stages [lindex $argv 4]

set_thread_count $::env(THREADS)

# libraries
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIB_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# scan twins, latches and the spare clock gates stay out of the mapped logic, so that every flop can be swapped later
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers keep the names and count of the text
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set fh [open $file_list]
set sources [split [string trim [read $fh]] "\n"]
close $fh
set boxes {}
if {[info exists ::env(BLACKBOX)]} {
  foreach module $::env(BLACKBOX) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $stages
write_netlist -noattr $netlist
report_cell_usage
report_wns
report_tns
