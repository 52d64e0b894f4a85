# Picture of a layout: LAYOUT_DEF=x.def LAYOUT_PNG=x.png openroad -exit layout_picture.tcl

set def_file [file normalize $::env(LAYOUT_DEF)]
set png_file [file normalize $::env(LAYOUT_PNG)]
file delete $png_file
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set options {}
foreach {control value} {
    Nets/Power false
    Nets/Ground false
    Tracks/Pref false
    Tracks/Non\ Pref false
    Layers/M8 false
    Layers/M9 false
    Instances/Physical/*\ cell false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.1 {*}$options $png_file
if {![file exists $png_file]} {
    error "no picture written"
}
