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

# LAYOUT_ROUTING=0 leaves out wires and blockages. Blockages are drawn as stray
# grey squares at low resolution, so they go too.
if {[info exists ::env(LAYOUT_ROUTING)] && !$::env(LAYOUT_ROUTING)} {
    foreach control {Shape\ Types/Routing/* Blockages/*} {
        lappend options -display_option [list $control false]
    }
}

# Microns a pixel, 0.1 unless a width in pixels is asked for
set resolution 0.1
if {[info exists ::env(LAYOUT_WIDTH_PX)]} {
    set die [[ord::get_db_block] getDieArea]
    set die_um [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set resolution [expr {$die_um / $::env(LAYOUT_WIDTH_PX)}]
}
save_image -resolution $resolution {*}$options $png_file
if {![file exists $png_file]} {
    error "no picture written"
}
