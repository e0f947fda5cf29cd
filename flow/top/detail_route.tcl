# Top detailed routing

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/global_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_wiring

write_db $out/route.odb
write_def $out/route.def
