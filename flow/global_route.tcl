# Global route settings

# Ease the reserve on M4 and M6
# Over the window banks M6 is the only free horizontal layer, and its power
# straps already take a share of its tracks. The last gcells before the
# banks' pin edges are cut short by the macros and overflowed on M4 and M6.
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M6 0.05
