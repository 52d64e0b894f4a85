# gatesyn script for busselton_vbs: gatesyn tools/synth.tcl LIB_LIST SDC OUT_DIR THREADS RTL..

if {[llength $argv] < 5} {
    error "usage: gatesyn tools/synth.tcl LIB_LIST SDC OUT_DIR THREADS RTL.."
}
lassign $argv lib_list sdc out_dir threads
set rtl_files [lrange $argv 4 end]
set top busselton_vbs

set_thread_count $threads

# Libraries, cells before macros since the first sets the units
set list_file [open $lib_list]
set libs [split [string trim [read $list_file]] "\n"]
close $list_file
if {[llength $libs] == 0} {
    error "$lib_list names no library"
}
read_liberty $libs

# Cells
# The small xp logic cells are free, as in the layout's settings. With them
# and nothing else changed, the logic gates (buffers, inverters and registers
# aside) took 3,573 um2 where the x1 and larger cells had taken 4,232. The xp
# inverters have the area of INVx1 and less drive, and the HB delay cells are
# for hold repair alone, so both stay barred, as do the x1p5 sizes. Only
# DFFHQNx1 and DFFHQNx2 may hold registers, because each has a scan twin
# (SDFHx1, SDFHx2). Clock gates, the asynchronous flop and tie cells appear
# only where the RTL places them.
set_dont_use {
    *x1p*_ASAP7* INVxp*_ASAP7* HB*_ASAP7*
    SDF* DFFHQx4* DFFHQNx3* DFFLQ* DHL* DLL* DFFASRHQN*
    ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers keep the RTL's names and polarity, for the RTL checks. Registers
# that hold a constant from reset on, or equal another, go (129 of 22,091,
# most of them in u_compactor). With set_keep_registers, which kept them too,
# the synthesized area was 347 um2 larger.
set_register_policy keep
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Always-enabled gates of the RTL stay too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# High effort: it rated 1.4% better than medium here. The synthesis also
# builds at medium and keeps whichever rates better.
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v.partial
file rename -force $out_dir/$top.v.partial $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/checks.txt
report_self_check > $out_dir/self_check.txt
