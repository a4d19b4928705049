# Layer adjustments for the global router, set here so that placement is not
# affected. The global router counts no net whose pins share one routing cell,
# and the spine's register clusters are made of such nets (scan hops, their
# hold buffers, register-to-shadow copies). With the platform's flat 0.25 the
# router kept through-nets on M2 to M4 above those clusters and the detailed
# router's first pass left most of its markers there on M2 to M4. Reserving
# more of M2 and M3 and some of M4 pushes the through-nets up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
