# Router hooks

# Route again where a detailed route left violations
# laypnr ends a detailed_route call after three rounds that do not close (DRT-9910), and goes on with new
# starts when the call has a wall-time budget. On the top, a second call from the database that the first
# left with 476 violations over u_port5 closed them in about four minutes.
proc route_again {report bottom top} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
        -droute_time_limit 1800
}
