# dsc functional mode (ps, fF)

if {![info exists ::PERIOD]} {
    set ::PERIOD 1149.4
}
set core_period $::PERIOD
set fab_period 2500.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
# Rounded up to 0.1 ps so that the setup uncertainty never falls below 3% of the period.
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period * 10.0) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {lkp* ret* miss* fill*}]
set_load 8 [get_ports -filter "direction == output" {ntc* ahb* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# Lookup and return ports
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {lkp*_valid lkp*_req*}]
set_input_delay {*}$core -min 0 [get_ports {lkp*_valid lkp*_req*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {lkp*_ready ret*}]
set_output_delay {*}$core -min 0 [get_ports {lkp*_ready ret*}]

# Miss and fill link
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {miss_credit fill_valid fill_id* fill_err fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {miss_credit fill_valid fill_id* fill_err fill_data*}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {miss_valid miss_req* fill_ready}]
set_output_delay {*}$core -min 0 [get_ports {miss_valid miss_req* fill_ready}]

# Command and retire notices
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports {ntc_cmd_valid ntc_cmd_op* ntc_cmd_arg* ntc_done_valid ntc_done_draw*}]
set_input_delay {*}$core -min 0 [get_ports {ntc_cmd_valid ntc_cmd_op* ntc_cmd_arg* ntc_done_valid ntc_done_draw*}]
set_output_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports {ntc_cmd_ready ntc_done_ready}]
set_output_delay {*}$core -min 0 [get_ports {ntc_cmd_ready ntc_done_ready}]

# AHB-Lite slave
set_input_delay {*}$fab -max [expr {0.50 * $fab_period}] [get_ports -filter "direction == input" ahb*]
set_input_delay {*}$fab -min 0 [get_ports -filter "direction == input" ahb*]
set_output_delay {*}$fab -max [expr {0.50 * $fab_period}] [get_ports -filter "direction == output" ahb*]
set_output_delay {*}$fab -min 0 [get_ports -filter "direction == output" ahb*]

# Scan ports
# The flow leaves scan_en free so that hold is also repaired on the shift paths. Sign-off holds it low.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Crossings
# The two clocks are asynchronous and meet only in the register bridge's four-phase handshake,
# the reset synchronizers and the lockup latch of the fabric chain. Each crossing is bounded at one
# core period from the launching clock pin, and its hold check is dropped because a synchronizer resolves it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold across the asynchronous clocks has no meaning, and the bound above keeps setup timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Resets
# core_rst_n and fab_rst_n are asynchronous and each reaches only the first stage of its own domain's
# synchronizer, and the other domain takes the synchronized reset. The delay at the pin only gives their paths a
# start point.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n fab_rst_n}]
# The synchronizers resolve any arrival, so the resets keep no hold check.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
