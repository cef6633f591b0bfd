# Column rasterizer, functional mode

# Scan shift and scan test are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set clk_period 941.176
set acq_period 1280
set tck_period 10000
source [file join [file dirname [info script]] rasterizer_common.sdc]
