`verilator_config
// Lint waiver for the corner buffer: the kit's stub of the macro has ports only
lint_off -file "*fakeram7_256x256.sv"
