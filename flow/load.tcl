# Libraries and settings shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

foreach name {LIB_LIST LAYOUT_DIR} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

proc read_lib_list {path args} {
    set list_file [open $path]
    set lib_files [split [string trim [read $list_file]] "\n"]
    close $list_file
    if {[llength $lib_files] == 0} {
        error "$path names no library"
    }
    foreach lib $lib_files {
        read_liberty {*}$args $lib
    }
}

# A session that sets load_corners first gets one library set a corner, from
# the lists beside LIB_LIST
if {[info exists load_corners]} {
    define_corners {*}$load_corners
    set lib_dir [file dirname $::env(LIB_LIST)]
    foreach corner $load_corners {
        read_lib_list $lib_dir/$corner.list -corner $corner
    }
} else {
    read_lib_list $::env(LIB_LIST)
}

# Steps of the router's own, where the make include names a hook file
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc run_hook {name args} {
    if {[info procs hook_$name] ne ""} {
        hook_$name {*}$args
    }
}

proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
}

proc set_layout_rc {} {
    source $::platform_dir/setRC.tcl
}

proc write_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}
