# Hand-off settings of the routed block

# Abstract: every layer in use is blocked over the die, pins stay open
set abstract_options {-bloat_occupied_layers}
