# Column rasterizer, scan shift at 100 MHz on every clock

# Scan enable is high while the chains shift, and test mode takes the resets
# straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set clk_period 10000
set acq_period 10000
set tck_period 10000
source [file join [file dirname [info script]] rasterizer_common.sdc]
