# A layout script that calls two of the router's own steps directly: the check of the layout scripts' commands
# must fail on it (make test-router-commands-check).
set_effort high
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_checks -path_delay max
