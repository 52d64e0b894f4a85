# Clock root at the southwest corner, beside the gpu_clk pin

set root_mux {}
foreach iterm [[[$block findBTerm gpu_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_mux [$iterm getInst]
    }
}
if {[llength $root_mux] != 1} {
    error "gpu_clk should reach exactly one clock mux, found [llength $root_mux]"
}
set root_mux [lindex $root_mux 0]

# Third row from the bottom, on the site grid, in the row's own orientation
set root_y [expr {$core_ly + 2 * $row_height}]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {abs([lindex $origin 1] - round($root_y * $db_units)) <= 1 && [lindex $origin 0] == [$core xMin]} {
        set root_orient [$row getOrient]
    }
}
set root_x [expr {$core_lx + 20 * $site_width}]
place_inst -name [$root_mux getName] -location [list $root_x $root_y] \
    -orientation $root_orient -status FIRM
