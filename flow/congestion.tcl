# Congestion estimate after placement

read_db $::env(PME_DB)
set_thread_count 4
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally and report the overflow by layer
global_route -allow_congestion -congestion_report_file $::env(PME_CONGESTION)
puts "Congestion report in $::env(PME_CONGESTION)"
