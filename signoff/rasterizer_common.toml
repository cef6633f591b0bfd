# Column rasterizer, top level: sign-off configuration shared by the workload and the
# self-test runs
include = ["signoff/rasterizer.limits.toml", "signoff/rasterizer_bumps.toml"]
design = "designs/rasterizer.json"
patience = 3

[files]
synth = "build/rasterizer/1_synth.v"
def = "build/rasterizer/final.def"
gds = "build/rasterizer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rasterizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rasterizer_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rasterizer_mbist.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "histogram_tile"
lef = "build/histogram_tile/histogram_tile.lef"
gds = "build/histogram_tile/final.gds"
lib = { slow = "build/histogram_tile/histogram_tile_ss.lib", typical = "build/histogram_tile/histogram_tile_tt.lib", fast = "build/histogram_tile/histogram_tile_ff.lib" }

# Test access port: 4 ns of its 10 ns period outside the block in each direction
[[timing.port]]
name = "jtag_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in shift: 4 ns of the 10 ns period outside the block
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports outside shift: 40% of the capturing clock's period outside, acq_clk
# for chain 15 and clk for the others
[[timing.port]]
name = "scan_in[15]"
modes = ["func", "mbist"]
input_ns = [0.0, 0.512]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out[15]"
modes = ["func", "mbist"]
output_ns = [0.0, 0.512]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3765]
output_ns = [0.0, 0.3765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Stream ports in shift keep their functional budgets
[[timing.port]]
name = "acq_t*"
modes = ["shift"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hist_t*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and the remaining test pins: driver and load only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "histogram_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the tiles' scan inputs, tied low in the RTL, then join the chains"

# Synthesis renames the registers of unpacked arrays and joins equal registers across these units,
# so the register-by-register proof can't pair them. The equivalence checker proves the placed
# netlist equal to the RTL (make equiv), and the random runs cover what they feed.
[[retimed]]
registers = ["u_broadcast.*", "u_corner_buffer.*", "u_read_sequencer.*", "u_drain_merge.*"]
reason = "synthesis renames unpacked-array registers and joins equal registers across units"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_jtag_tap.start", "u_jtag_tap.status_request", "u_mbist.state", "u_corner_buffer.mbist_fail", "u_status_counters.status_acknowledge", "u_status_counters.snapshot_valid", "u_status_counters.status_snapshot"]
reason = "Gray pointers of the input FIFO; the self-test start, its Gray-coded state and the fail bits, and the STATUS handshake with its valid and snapshot, each bit through a sync_bit; the core keeps a word's changes two core edges or more away from its qualifier's, which the unit bench tap_crossing_tb tests with random path skew and metastability"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.link_delay_n[4]"]
reason = "the read side's running flag, brought back to acq_clk through a sync_bit so that acq_tready waits for it"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.storage"]
to = ["u_input_fifo.read_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.status_clear"]
to = ["u_status_counters.clear_decision"]
reason = "the clear qualifier changes with the request toggle and is read only at the take, when the synchronized request differs from the acknowledge, two core cycles or more later"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_jtag_tap.instruction", "u_jtag_tap.start", "u_jtag_tap.state", "u_jtag_tap.status_clear", "u_jtag_tap.status_request", "u_jtag_tap.tdo"]
reason = "IEEE 1149.1 asynchronous clear of the test access port; TMS is held high around its release, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "reset"
from = ["acq_rst_n", "rst_n"]
reason = "each reset pin enters a reset_sync in each functional domain"
