source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

read_kit_lefs
read_db $build_dir/8_final.odb

# Every layer in use is closed over the die here, and the obstructions are then
# opened over the keep-out and the pins.
write_abstract_lef -bloat_occupied_layers $work_dir/mre_raw.lef
