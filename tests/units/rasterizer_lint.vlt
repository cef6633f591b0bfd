`verilator_config
// Lint waivers for the top level

// Scan chains are stitched after synthesis, so the scan inputs and the tiles' scan outputs stay open
lint_off -rule UNUSEDSIGNAL -file "*rtl/rasterizer.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rasterizer.sv" -match "*tile_scan_out*"
