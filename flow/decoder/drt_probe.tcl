# violation probe: the router's first pass alone on the global route
# database, with its markers written for the congestion picture of a record
read_db $::env(PROBE_DB)
set out $::env(PROBE_OUT)
file mkdir $out
read_guides $::env(PROBE_GUIDES)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/drc.rpt -droute_end_iter 0 -verbose 1
exit
