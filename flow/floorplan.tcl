# Floorplan stage: outline, macros, channels, taps, pins, power grid and scan flops

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design busselton_vbs
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    set units [[$master getLib] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Area with scan flops, taps and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set name [string map [list $plain $scan] $name]
            set master [$db findMaster $name]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $db_units}]
set site_width [expr {double([$site getWidth]) / $db_units}]
set tap_area [master_area [$db findMaster $tap_master]]

# The die is exactly twice as wide as tall. With a core margin m that is a whole
# number of rows, a core of n rows is n * row_height tall and
# 2 * n * row_height + 2 * m wide, which lies on the site grid.
if {$core_height_um eq {}} {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set m $core_margin_um
        set die_height [expr {(6.0 * $m + sqrt(36.0 * $m * $m - 8.0 * (4.0 * $m * $m - $core_area))) / 4.0}]
        set rows [expr {int(ceil(($die_height - 2.0 * $m) / $row_height))}]
        set height [expr {$rows * $row_height}]
        set width [expr {$core_aspect * ($height + 2.0 * $m) - 2.0 * $m}]
        set taps [expr {$rows * (int($width / (2.0 * $tap_distance_um)) + 3)}]
        set core_area [expr {($cell_area + $taps * $tap_area + $macro_area) / $core_utilization}]
    }
    set core_height_um $height
    set core_width_um $width
}
set die_width [expr {$core_width_um + 2.0 * $core_margin_um}]
set die_height [expr {$core_height_um + 2.0 * $core_margin_um}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
                    [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set sizing [open $layout_dir/reports/floorplan_size.rpt w]
puts $sizing [format "cell area with scan flops  %10.1f um2" $cell_area]
puts $sizing [format "macro area                 %10.1f um2" $macro_area]
puts $sizing [format "core                       %10.3f x %.3f um" $core_width_um $core_height_um]
puts $sizing [format "die                        %10.3f x %.3f um" $die_width $die_height]
puts $sizing [format "starting utilization       %10.1f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width_um * $core_height_um)}]]
close $sizing

source $flow_dir/scan_swap.tcl
source $flow_dir/macros.tcl

tapcell \
    -distance $tap_distance_um \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_um \
    -halo_width_y $macro_halo_um \
    -row_min_width $row_min_width_um

source $flow_dir/pins.tcl
source $flow_dir/clock_root.tcl
source $flow_dir/grid.tcl

report_design_area
write_stage floorplan
