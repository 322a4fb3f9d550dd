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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n clk_en in_valid sym_* theta off_* choice_* scan_en scan_in}]
set_load 10 [get_ports {err_* dm_*}]
set_load 20 [get_ports {pd_* distance scan_out}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west edge
set_input_delay {*}$outside -max 480 [get_ports sym_*]
set_input_delay {*}$outside -min 0 [get_ports sym_*]
set_output_delay {*}$outside -max 530 [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]

# east edge
set_output_delay {*}$outside -max 480 [get_ports dm_*]
set_output_delay {*}$outside -min 0 [get_ports dm_*]

# control edge
set control_inputs [get_ports {rst_n clk_en in_valid theta off_* choice_* scan_en scan_in}]
set control_outputs [get_ports {pd_* distance scan_out}]
set_input_delay {*}$outside -max 530 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 530 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
