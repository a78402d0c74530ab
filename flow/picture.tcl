source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 2 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE)
