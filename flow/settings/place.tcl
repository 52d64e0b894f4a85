# Placement settings

set place_density 0.70
set place_pad_left 1
set place_pad_right 1
set setup_margin_ps 0
set route_adjustment 0.25

# Scan chains
set scan_chains 16
set scan_column_um 4.0
set scan_out_buffer BUFx2_ASAP7_75t_R
