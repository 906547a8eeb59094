source flow/top/settings.tcl

read_corner_views
read_db $build/10_eco.odb
set ::clock_tree_built 1
read_sdc constraints/cid_top_func.sdc
set_propagated_clock [all_clocks]

# the parasitics are extracted from this DEF in a session of their own
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
