# 16.0 GBd grade, mission mode. It differs from the 15.0 GBd grade's constraints in the clock alone:
# core_clk runs at 1.0 GHz (16.0 GBd over 16 slots). The port budgets stay in ps, because the
# neighbours' logic does not shrink with the clock; the shift mode's constraints serve both grades.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mission mode
# scan_en is held low outside test, so every scan flop captures its functional data pin
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west edge, equalizer
set_input_delay {*}$outside -max 430 [get_ports eq_*]
set_input_delay {*}$outside -min 0 [get_ports eq_*]
set_output_delay {*}$outside -max 480 [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]

# east edge, demapper
set_output_delay {*}$outside -max 430 [get_ports dm_*]
set_output_delay {*}$outside -min 0 [get_ports dm_*]

# control, configuration chain and scan
set other_inputs [get_ports {rst_n cfg_in_valid cfg_in_data sync_in cfg_id scan_en scan_in}]
set other_outputs [get_ports {cfg_out_valid cfg_out_data sync_out scan_out}]
set_input_delay {*}$outside -max 530 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 530 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
