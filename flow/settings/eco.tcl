# ECO settings

# Repair on extracted wires starts where a corner has less in hand than these
set eco_setup_margin_ps 5
set eco_hold_margin_ps 0
# Slew repair reads the nets that a round changes on estimates, and those of
# the xp cells read up to 3% slower once routed, so it keeps a tenth in hand.
# On an earlier netlist a tenth also buffered data nets between 72 and 80 ps,
# one of which then read 109 ps short of setup; a miss left after the last
# round fails the stage.
set eco_slew_margin_pct 10
# The sign-off extracts the wires itself, and read a routed slew 2% over this
# stage's (80.5 against 78.9 ps on a 176 um net, run r21), so data pins count
# as misses from 78 ps on.
set eco_slew_limit_ps 78
set eco_hold_buffer_percent 2
set eco_rounds 2

# Every input port meets a buffer first. The place stage's repair removed the
# buffer of out_ready in run r21, and no later stage puts one back. scan_en and
# test_mode are held by case analysis and keep their loads.
set eco_port_buffer_cell BUFx3_ASAP7_75t_SL
set eco_ports_held {scan_en test_mode}

# Detailed routing of the changed nets
set eco_drc_iterations 64

# Leakage recovery on the routed block: rounds of slack over which a cell goes
# one flavour slower, each with the output slew under which it may (the limit
# is 80 ps), and the margins to which paths are then restored
set vt_recover_rounds {120 50 90 50 70 45 55 45 45 40}
set vt_setup_margin_ps 15
set vt_hold_margin_ps 6
set vt_restore_rounds 20
set vt_slew_limit_ps 72
