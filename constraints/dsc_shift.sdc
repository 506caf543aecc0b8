# dsc scan shift mode (ps, fF)

set shift_period 10000.0

# Clocks
# The tester drives both clock pins in phase at 100 MHz, so they are timed together here.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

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
# The hub's 4 fF holds in functional mode only; the tester loads every pin alike.
set_load 8 [all_outputs]

# Shift
# Every scan flop selects its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds them during shift. They still reach the SRAM pins and the outputs, so they keep delays.
set functional_inputs [get_ports -filter "direction == input" {lkp* miss* fill* ntc* ahb*}]
set functional_outputs [get_ports -filter "direction == output" {lkp* ret* miss* fill* ntc* ahb*}]
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# Resets
# core_rst_n and fab_rst_n are asynchronous and reach only the first stages of their synchronizers.
# The delay at the pin only gives their paths a start point.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency [expr {0.50 * $shift_period}] -from [get_ports {core_rst_n fab_rst_n}]
# The synchronizers resolve any arrival, so the resets keep no hold check.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
