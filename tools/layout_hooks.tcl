# Router steps of its own, which the layout scripts call through run_hook

# Trunk and H-tree nets keep to their layers in global and detailed routing
proc hook_trunk_layers {nets layers} {
    set_net_routing -layers [join $layers -] $nets
}
