set_routing_layers -signal M2-M7 -clock M2-M7

# M2 and M3 keep a quarter of their tracks for the cells' pin access, while M4 to M7 reach no cell
# pin and keep less, M6 and M7 with the widest pitch least
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
