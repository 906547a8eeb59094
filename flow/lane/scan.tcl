source flow/lane/settings.tcl

read_views
read_db $build/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en drives no net"
}

# swap every flop for its scan twin, keeping its name and connections
# the scan input stays open until the chains are stitched by location after global placement
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $name]} continue
  set twin [$db findMaster [dict get $scan_pairs $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

set left [lmap inst [$block getInsts] {
  expr {[dict exists $scan_pairs [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
  error "scan: flops left without a scan twin: [lrange $left 0 9]"
}

write_db $build/2_scan.odb
