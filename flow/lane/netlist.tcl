source flow/lane/settings.tcl

read_views
read_db $build/4_global_place.odb

# the equivalence copy leaves out the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build/equiv/in/net.v
