# Picture of a layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width $::env(PNG_WIDTH) $::env(PNG_FILE)
