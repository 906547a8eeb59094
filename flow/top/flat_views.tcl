set level $::env(FLAT_LEVEL)
set out $::env(TOP_BUILD)/flat
set_thread_count $::env(THREADS)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# placement estimates, for a level that has no extracted parasitics yet
estimate_parasitics -placement -spef_file $out/$level.spef
write_verilog $out/$level.v
