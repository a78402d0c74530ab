source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2}]

# the README's picture, 900 pixels across the outline
if {[info exists ::env(PICTURE_SMALL)]} {
  lassign [ord::get_die_area] left bottom right top
  set resolution [expr {($right - $left) / 900.0}]
}
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE)
