# Layout settings, one file a stage

foreach stage {platform floorplan place cts} {
    source [file join [file dirname [file normalize [info script]]] settings $stage.tcl]
}
