# Settings of the mixed-quad ECO

# Cells that the patch itself places
set eco_inverter INVx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
# one size above the release's table for eight registers: ICGx2 read 47.7 ps at
# the eight mixed flags of the group register once routed
set eco_gate_cell ICGx3_ASAP7_75t_SL

# Start places from the connected cells; nets wider than the limit, such as
# selects and enables, say little about where a cell belongs
set placement_passes 8
set placement_net_limit 24
set placement_max_displacement {200 40}

# Scan chains as the release layout has them
set scan_chains 16

# Repair on the extracted wires, with margins above the ECO's targets of +10 ps
# setup and +5 ps hold, because extraction read up to 6 ps worse than the
# estimates on the release layout; misses count against the targets
set eco1_setup_target_ps 10
set eco1_setup_margin_ps 16
set eco1_hold_margin_ps 5
set eco1_slew_margin_pct 10
set eco1_hold_buffer_percent 2
set eco1_rounds 3
set eco1_drc_iterations 64
set eco1_global_passes 2
set eco1_extraction_loss_ps 6

# Clock tree limits of the release: gate and buffer load tables and the gate span
source flow/settings/cts.tcl
# an ungated register joins the buffer of registers whose names share this
# much of its own, those of its wrapper or unit
set best_prefix_floor 12
# a new register joins only a clock net whose loads see at most this slew on
# the release's extracted wires, 5 ps under the 45 ps limit
set eco_clock_slew_ps 40.0
# and only from a driver this close; else it gets a gate copy or register
# buffer of its own on the nearest leaf net that meets both conditions
set eco_clock_join_um 12.0

# Setup repair leaves the clock tree alone, which its last gasp would touch.
# Held to the cells of failing paths (-few_cells), to start cells in place, or
# without rebuilding logic (-skip_remap), it left the change's paths hundreds
# of picoseconds short (run e1).
set eco1_setup_options {-skip_buffer_removal -skip_last_gasp}
