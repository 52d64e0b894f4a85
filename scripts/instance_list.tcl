# Instance names, masters and areas of one layout database: INSTANCE_DB=x.odb INSTANCE_LIST=x.txt

read_db $::env(INSTANCE_DB)
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set list_file [open $::env(INSTANCE_LIST) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
    puts $list_file [format "%s %s %s %.5f" [$inst getName] [$master getName] [$master getType] $area]
}
close $list_file
