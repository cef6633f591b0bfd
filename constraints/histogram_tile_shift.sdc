# Histogram tile, scan shift at 100 MHz

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set clk_period 10000
source [file join [file dirname [info script]] histogram_tile_common.sdc]
