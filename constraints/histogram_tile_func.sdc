# Histogram tile, functional mode

# Scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set clk_period 941.176
source [file join [file dirname [info script]] histogram_tile_common.sdc]
