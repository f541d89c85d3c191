# Routing layers of the small cases

set_routing_layers -signal $signal_layers -clock $clock_layers
