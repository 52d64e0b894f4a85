# ECO settings

# Repair on extracted wires starts where a corner misses by more than these
set eco_setup_margin_ps 0
set eco_hold_margin_ps 0
# Slew repair aims at the cap itself. With a tenth in hand it also buffered
# data nets between 72 and 80 ps, one of which read 109 ps short once routed.
set eco_slew_margin_pct 0
set eco_hold_buffer_percent 2
set eco_rounds 2

# Detailed routing of the changed nets
set eco_drc_iterations 64
