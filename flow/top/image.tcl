set build $::env(TOP_BUILD)
set stage $::env(IMAGE_STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $build/$stage.def

save_image -width 1600 $build/$stage.png
