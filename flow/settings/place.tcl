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
# a leaf buffer for each run of pins. A pin takes 5 fF. The flow's timing
# gives a constant net no slew, but the sign-off does: a BUFx8 leaf with 16
# pins read 155 ps at SS. A BUFx16f leaf with 8 pins (41 fF) and a BUFx8 root
# driving the leaves keep under half the 80 ps limit.
set macro_tie_root BUFx8_ASAP7_75t_R
set macro_tie_leaf BUFx16f_ASAP7_75t_R
set macro_tie_leaf_pins 8
