# Routing settings

# Setup is repaired at SS and hold at FF, in one session with both corners
set timing_corners {SS FF}
set setup_corner SS
set hold_corner FF

# The SRAM inputs carry 50 ps of hold in their views. The margin covers the
# difference between global-route estimates and extraction at FF.
set hold_margin_ps 5
# Setup is repaired on global-route estimates to 10 ps in hand: the xp cells'
# netlist read 6 ps worse once extracted, where the earlier one read 3 ps
# better (run g12)
set route_setup_margin_ps 10
set hold_buffer_percent 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Scan shift hold, from the scan inputs and along the chains. The scan inputs
# are timed from the mean clock arrival, which moved 9 ps at FF from placement
# estimates to extraction, so their paths get a wider margin of their own.
set shift_hold_margin_ps 5
set shift_port_hold_margin_ps 20

# Slew repair of the scan-enable tree keeps this share of the 80 ps cap in
# hand: repaired to the cap on placement estimates, five of its pins came
# out at 86.5 ps once routed (run r05).
set shift_slew_margin_pct 15

# Global routing capacity held back on every signal layer
set route_adjustment 0.25

# Detailed routing
set drc_iterations 64

# Fill, by the platform's filler cells, in the three flavours
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
