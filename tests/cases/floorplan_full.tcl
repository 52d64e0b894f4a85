# Fills a floorplan DEF for the floorplan check: FULL_FROM=floorplan.def FULL_TO=full.def openroad -exit floorplan_full.tcl
#
# 7,000 unplaced SDFHx1 flops (2,551.5 um2) take the 1.2 netlist's start
# utilization from 56.8% to about 64.8%, past the limit of 63%, and
# check_floorplan must fail on utilization.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file normalize $::env(FULL_FROM)]
set block [ord::get_db_block]

set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
for {set index 0} {$index < 7000} {incr index} {
    odb::dbInst_create $block $master spoil_flop_$index
}

write_def [file normalize $::env(FULL_TO)]
