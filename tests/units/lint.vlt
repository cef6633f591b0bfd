`verilator_config
// Waivers for the unit lint runs

// The package serves every unit, and each uses part of it
lint_off -rule UNUSEDPARAM -file "*rtl/rasterizer_pkg.sv"

// The behavioural clock gate carries the kit cell's name
lint_off -rule DECLFILENAME -file "*tests/units/icg_model.sv"

// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/histogram_tile.sv" -match "*scan_in*"

// The span decode of bin 0 and of the top bin at BINS = 256 compares against a range end
lint_off -rule CMPCONST -file "*rtl/histogram_tile.sv"
lint_off -rule UNSIGNED -file "*rtl/histogram_tile.sv"
