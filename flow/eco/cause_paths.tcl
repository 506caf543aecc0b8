# The worst paths of the class that an RTL patch changes, from the notice ports into the epoch counters, for
# the record of its cause (make eco-cause). Sourced at the end of a flat timing session.
report_checks -path_delay max -from [get_ports {ntc_done_draw* ntc_done_valid}] \
    -to [get_pins -hierarchical u_epoch.count_q*/D] -group_path_count 3 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1 -format full_clock_expanded > $::env(CAUSE_FILE)
