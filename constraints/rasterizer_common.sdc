# Column rasterizer top: clocks, derates, port budgets and crossings shared by
# every mode. Expects clk_period, acq_period and tck_period (ps).

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name acq_clk -period $acq_period [get_ports acq_clk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Acquisition stream from the adjacent decimator
set acq_outside [at_mean_arrival acq_clk]
set acq_inputs [get_ports {acq_tdata* acq_tuser acq_tlast acq_tvalid}]
set_input_delay {*}$acq_outside -max 510 $acq_inputs
set_input_delay {*}$acq_outside -min 0 $acq_inputs
set_output_delay {*}$acq_outside -max 510 [get_ports acq_tready]
set_output_delay {*}$acq_outside -min 0 [get_ports acq_tready]

# Histogram stream to the display memory controller across the die
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 470 [get_ports hist_tready]
set_input_delay {*}$core_outside -min 0 [get_ports hist_tready]
set hist_outputs [get_ports {hist_tdata* hist_tlast hist_tvalid}]
set_output_delay {*}$core_outside -max 470 $hist_outputs
set_output_delay {*}$core_outside -min 0 $hist_outputs

# Test access port: 4 ns of its 10 ns period each way
set tck_outside [at_mean_arrival jtag_tck]
set_input_delay {*}$tck_outside -max 4000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_outside -max 4000 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports jtag_tdo]

# Scan: chains 0 to 14 shift on clk, chain 15 on acq_clk. Scan ports get 40%
# of their clock's period outside, which is 4 ns in shift.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$acq_outside -max [expr {0.4 * $acq_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$acq_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$acq_outside -max [expr {0.4 * $acq_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$acq_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# The reset pins are asynchronous to every clock and pass through reset
# synchronizers (jtag_trst_n clears the test access port directly), so they
# keep only a bound on their wire, below one core period, and no hold check.
# The bound counts from the pin, so their input delays name the clock alone and
# carry none of the tree's latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock acq_clk 0 [get_ports acq_rst_n]
set_input_delay -clock jtag_tck 0 [get_ports jtag_trst_n]
set reset_ports [get_ports {rst_n acq_rst_n jtag_trst_n}]
set_max_delay 900 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings
# acq_clk and clk are asynchronous. Data crosses in the Gray-coded FIFO and
# through two-flop synchronizers, so each path keeps a bound below one core
# period, to hold the Gray code's one-bit steps apart, and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks acq_clk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks acq_clk]
set_false_path -hold -from [get_clocks acq_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks acq_clk]

# jtag_tck and clk are asynchronous. Every bit between them passes through a
# two-flop synchronizer of its own: the MBIST start and Gray-coded state, the
# fail bits, the status request, acknowledge, valid and snapshot. The core
# changes a guarded word two core edges or more away from a change of its
# qualifier, so each path keeps the same bound, below one core period, and no
# hold check. The clear qualifier is the one word read without a synchronizer:
# the core reads it at the take, two core cycles or more after it changes, and
# the bound keeps its path well inside that.
set_max_delay 900 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
