# Column rasterizer, memory self-test at speed

# MBIST runs on the functional clocks with scan off, so this mode times the
# same paths as the functional one; its own paths into the macros and out of
# their comparators are timed in both.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set clk_period 941.176
set acq_period 1280
set tck_period 10000
source [file join [file dirname [info script]] rasterizer_common.sdc]
