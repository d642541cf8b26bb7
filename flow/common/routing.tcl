# Routing layers and global-route capacity

# Reserve part of each layer for detailed routing; Metal2 carries most cell
# pin access, so it gives up the most
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
