# ide_tx global routing

# Reserve M2 and M3 for pin access
# Run a0_r4 routed globally at the platform's flat 0.25, which left M2 and M3
# at 46% and 43% of their tracks against 10% on M5 to M7, and the detailed
# router met 13,622 violations after its first pass, most of them on M2.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
