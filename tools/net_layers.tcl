# Nets named in net_layer_nets are routed on the layers of net_layer_range alone. The database keeps the
# setting, so the route and ECO stages follow it.
set_net_routing -layers $::net_layer_range [get_nets $::net_layer_nets]
