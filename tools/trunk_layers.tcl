# Layers of the clock trunk, by the router's own command

# Keep the root and spine nets on the upper layers, where a millimetre of wire costs least delay
set_net_routing -layers $::env(CTS_TRUNK_LAYERS) $trunk_nets
