source [file join [file dirname [info script]] settings.tcl]

set def_file [setting_from_env PICTURE_DEF [file join $results_dir place.def]]
set image_file [file normalize [setting_from_env PICTURE_PNG [file join $results_dir layout.png]]]
set image_width [setting_from_env PICTURE_WIDTH 800]

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

# The supply straps and the reserved-track obstructions would cover the cells, so they are left out of the
# picture (only this session's copy of the layout loses them).
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

save_image -width $image_width -display_option {Layers/* false} \
    -display_option {{Heat Maps/Placement Density} true} $image_file
