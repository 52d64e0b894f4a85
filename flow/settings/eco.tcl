# ECO settings

# Repair on extracted wires starts where a corner misses by more than these
set eco_setup_margin_ps 0
set eco_hold_margin_ps 0
set eco_slew_margin_pct 0
set eco_hold_buffer_percent 2

# Detailed routing of the changed nets
set eco_drc_iterations 64
