# Cone of the metal revision, between registers of the frozen netlist on core_clk

create_clock -name core_clk -period $::PERIOD
set registers [lsearch -all -inline -not -glob [all_inputs] *_next_old]

# Inputs leave a register's QN; the old data inputs arrive late, at the end of the read mux
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_L -pin QN $registers
set_input_delay 100 -clock core_clk $registers
set_input_delay [expr {0.75 * $::PERIOD}] -clock core_clk [get_ports *_next_old]

# Outputs reach a register's data pin: its setup time and the clock uncertainty
set_output_delay 85 -clock core_clk [all_outputs]
set_load 1.0 [all_outputs]
