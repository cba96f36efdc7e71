# Top detailed route

set checkpoint $::env(RESULTS_DIR)/6_1_grt.odb
source [file dirname [info script]]/../common/read_corners.tcl
source [file dirname [info script]]/../common/read_design.tcl
source [file dirname [info script]]/clock_nodes.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally again for the detailed router's guides
global_route -allow_congestion

# Route in detail on M2 to M7
# M8 and M9 carry the supply mesh alone. The router's own choices follow a fixed seed, so that
# two runs give the same wires.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1

# Write the routed database before any extraction
write_db $::env(RESULTS_DIR)/6_2_route.odb
