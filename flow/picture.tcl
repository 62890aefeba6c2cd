#==============================================================================
# picture.tcl    Picture of the placed layout from its DEF
#==============================================================================

# Run in OpenROAD with QT_QPA_PLATFORM=offscreen, since the router draws none.
source [file join [file dirname [info script]] settings.tcl]

set def_file   [file normalize [setting_from_env PICTURE_DEF [file join $project_dir build/place/$design.def]]]
set image_file [file normalize [setting_from_env PICTURE_PNG [file join $project_dir build/place/$design.png]]]
if {![file exists $def_file]} {
    error "picture: missing $def_file"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Supply wires, tracks and the lowest metals hide the cells, so they stay off.
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref Layers/M1 Layers/M2 Layers/M3}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1000 {*}$options $image_file
if {![file exists $image_file]} {
    error "picture: no image written"
}
puts "picture: $image_file"
