# Histogram tile: clock, derates and port budgets shared by every mode
# Expects clk_period (ps) from the mode file.

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_load 4 [all_outputs]

# Port budgets
# The tile registers every input at its pins and drives registered outputs,
# scan chains included, so 55% of the period is left to the top for its wires
# and repeaters.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.55 * $clk_period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
