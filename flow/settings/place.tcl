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

# Constant macro pins: one tie and a root buffer for each macro and value, and
# a leaf buffer for each run of pins. A pin takes 5 fF, so a BUFx8 leaf drives
# 16 of them within the 80 ps slew limit at SS.
set macro_tie_root BUFx4_ASAP7_75t_R
set macro_tie_leaf BUFx8_ASAP7_75t_R
set macro_tie_leaf_pins 16
