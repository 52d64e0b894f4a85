# Spoils a placed DEF for the floorplan check: BAD_FROM=place.def BAD_TO=bad.def openroad -exit floorplan_bad.tcl
#
# One record macro faces away from its partner, one cell sits in a channel, in_valid moves to the
# north edge and chain 3 loses a flop. check_floorplan must fail on macros,
# keep_outs, pins and scan_chains.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file normalize $::env(BAD_FROM)]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_records\W+bank\W+2\W+u_lo\W} [$inst getName]]} {
        set turned $inst
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
    }
}
set box [$turned getBBox]
set macro_x [$box xMax]
set macro_y [$box yMin]
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation {*}$location
$turned setPlacementStatus FIRM

$flop setPlacementStatus PLACED
$flop setLocation [expr {$macro_x + 4000}] [expr {$macro_y + 5000}]

set die [$block getDieArea]
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 100}] 100100 [$die yMax]

set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

write_def [file normalize $::env(BAD_TO)]
