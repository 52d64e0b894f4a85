# Platform views and cells

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $platform_dir/lef/fakeram_256x64.lef]
set site_name asap7sc7p5t
# The platform bars every xp cell to ease congestion. That concerns the
# small multi-input cells with crowded pins, and at this block's 72% the router
# left no violation with them, while they take about a fifth less area than
# the x1 cells for the same logic (run g12). The xp inverters have the area
# of INVx1 and less drive, and the HB delay cells serve hold repair alone
# (flow/corners.tcl), so both stay barred.
set dont_use_cells {*x1p*_ASAP7* INVxp*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Signals up to M7, M8 and M9 carry the grid alone. Clock nets below the
# trunk take M4 and M5, the wire that the clock tree stage sizes them on; on
# M2 to M5 some routed gate outputs and SRAM buffer inputs came out at 46 ps
# against 45. The trunk goes to M6 and M7 by the clock tree stage.
set signal_layers {M2 M7}
set clock_layers {M4 M5}
