# Hand-off settings of the routed block

set handoff_corners {SS TT FF}

# Abstract: every layer in use is blocked over the die, pins stay open
set abstract_options {-bloat_occupied_layers}

# Picture for the README
set picture_width_px 800
