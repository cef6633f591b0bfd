# Simulator command lines for the project's own checks (scripts/checks.mk).
# Each ends in the option that takes the file list, which the check appends.

XCHECK_SIM = poppy sim --seed 1 --threads 4 --top rasterizer_xcheck_tb -f

# The cell models carry timing checks with zero limits, so the netlist runs without them
XCHECK_SIM_NETLIST = poppy sim --seed 1 --threads 4 --top rasterizer_xcheck_tb -nospecify -f

# Hold cell classification (scripts/hold_cells.tcl) only reports: its session
# turns the place-and-route tool's end checks off
HOLD_HOOK = tools/hold_cells_hook.tcl
